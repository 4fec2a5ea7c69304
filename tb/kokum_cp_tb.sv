`timescale 1ns/1ps

package kokum_stimulus;
  import kokum_model::*;

  localparam real SYS_PERIOD_NS = 20.0;
  localparam real DRIVE_NS = 6.0;

  localparam int ITEM_SINGLE = 0;
  localparam int ITEM_PACKET = 1;
  localparam int ITEM_PARTIAL = 2;
  localparam int ITEM_IDLE = 3;

  typedef struct {
    bit          valid;
    logic [15:0] data;
    int          single;
    bit          first;
    bit          last;
  } beat_t;

  typedef struct {
    int      kind;
    int      single;
    packet_t packet;
    int      beats;
  } item_t;

  // singles and packets staged per port, then turned into beats for the drivers
  class kokum_traffic;
    kokum_predictor model;
    real     core_period_ns;
    int      next_id;
    longint  clock_ticks;
    single_t burst [$];
    single_t staged [int];
    single_t all_singles [int];
    item_t   items [2][$];
    beat_t   port_beats [2][$];
    bit      packets_quiet;
    int      packet_group;
    int      group_next;
    real     change_settled_ns;

    function new(kokum_predictor predictor, real period);
      model = predictor;
      core_period_ns = period;
      next_id = 0;
      clock_ticks = 64'd1000;
      packets_quiet = 1'b1;
      packet_group = 0;
      group_next = 1;
      change_settled_ns = 0.0;
    endfunction

    // Quiet interval Q: the last single before it may wait SORT_TIMEOUT in its sorting queue,
    // MERGE_HOLDOFF at the merge and IDLE_TIMEOUT for its window to close, and the stages from the
    // receiver to the pair FIFO write add at most 80 clk_core.
    function real quiet_ns();
      return real'(model.setup.sort_timeout + model.setup.merge_holdoff + model.setup.idle_timeout + 80) * core_period_ns;
    endfunction

    // singles
    function logic [14:0] crystal_in(int module_number);
      return {7'(module_number), 8'($urandom_range(255))};
    endfunction

    function int add_single(longint raw, logic [14:0] crystal, logic [8:0] energy, int port = -1, bit maybe = 1'b0);
      single_t s;
      s.id = next_id;
      next_id++;
      s.port = port;
      s.raw = raw;
      s.crystal = crystal;
      s.energy = energy;
      s.phase = 0;
      s.maybe = maybe;
      s.late = 1'b0;
      burst.push_back(s);
      return s.id;
    endfunction

    // the single reaches the merge after the rest of its burst has left it
    function void mark_late(int id);
      foreach (burst[i])
        if (burst[i].id == id)
          burst[i].late = 1'b1;
    endfunction

    // corrected times for a group: first at clock_ticks, then random steps; clock then moves on
    function void add_group(int n, int step_low, int step_high, int modules [$], int energy_low, int energy_high,
                                      int gap, bit maybe = 1'b0);
      longint t = clock_ticks;
      for (int i = 0; i < n; i++) begin
        int module_number = modules[$urandom_range(modules.size() - 1)];
        logic [14:0] crystal = crystal_in(module_number);
        void'(add_single(t - model.setup.offset(crystal), crystal, 9'($urandom_range(energy_high, energy_low)), -1, maybe));
        t += $urandom_range(step_high, step_low);
      end
      clock_ticks = t + gap;
    endfunction

    // raw order per port, ports balanced so that both run at line rate in step
    function void launch();
      single_t ordered [$];
      int      load [2];
      foreach (burst[i]) begin
        int position = ordered.size();
        while (position > 0 && burst[i].raw < ordered[position - 1].raw)
          position--;
        ordered.insert(position, burst[i]);
      end
      for (int p = 0; p < 2; p++) begin
        load[p] = 0;
        foreach (items[p][k])
          load[p] += item_beats(items[p][k]);
      end
      foreach (ordered[i]) begin
        item_t item;
        int p = ordered[i].port;
        if (p < 0) begin
          if (load[0] == load[1])
            p = $urandom_range(1);
          else
            p = load[0] < load[1] ? 0 : 1;
        end
        ordered[i].port = p;
        staged[ordered[i].id] = ordered[i];
        item.kind = ITEM_SINGLE;
        item.single = ordered[i].id;
        item.beats = 3;
        items[p].push_back(item);
        load[p] += 3;
      end
      burst.delete();
    endfunction

    function int item_beats(item_t item);
      case (item.kind)
        ITEM_SINGLE: return 3;
        ITEM_PACKET: return 3;
        ITEM_PARTIAL: return item.beats + 1;
        default: return item.beats;
      endcase
    endfunction

    function item_t packet_item(bit write, logic [5:0] address, logic [31:0] data);
      item_t item;
      item.kind = ITEM_PACKET;
      item.single = -1;
      item.packet.write = write;
      item.packet.address = address;
      item.packet.data = data;
      item.beats = 3;
      return item;
    endfunction

    function item_t gap_item(int kind, int beats);
      item_t item;
      item.kind = kind;
      item.single = -1;
      item.beats = beats;
      item.packet.write = 1'b0;
      item.packet.address = '0;
      item.packet.data = '0;
      return item;
    endfunction

    function void add_packet(bit write, logic [5:0] address, logic [31:0] data);
      items[0].push_back(packet_item(write, address, data));
    endfunction

    // Hands the staged items to the drivers, both ports starting in the same cycle. With classify set,
    // the packets change the setup in mid-traffic: singles sent more than a quiet interval before the
    // first packet are judged by the old setup, those sent more than a quiet interval after the last
    // packet by the new one, and the rest by either.
    function void commit(bit classify, bit predict_singles);
      kokum_setup old_setup;
      kokum_setup new_setup;
      single_t    list [$];
      int         position;
      int         first_change = -1;
      int         last_change = -1;
      int         quiet_beats;
      response_t  expected;

      old_setup = model.setup.clone();
      quiet_beats = int'(quiet_ns() / SYS_PERIOD_NS) + 1;

      position = 0;
      foreach (items[0][k]) begin
        if (items[0][k].kind == ITEM_PACKET) begin
          if (first_change < 0)
            first_change = position;
          last_change = position + 3;
          if (model.access(items[0][k].packet, packet_group, packets_quiet, expected))
            model.expect_response(expected);
        end
        position += item_beats(items[0][k]);
      end
      new_setup = model.setup.clone();

      for (int p = 0; p < 2; p++) begin
        position = 0;
        foreach (items[p][k]) begin
          if (items[p][k].kind == ITEM_SINGLE) begin
            single_t s = staged[items[p][k].single];
            s.port = p;
            if (classify && first_change >= 0) begin
              if (position + 3 + quiet_beats < first_change)
                s.phase = 0;
              else if (position > last_change + quiet_beats)
                s.phase = 1;
              else
                s.phase = 2;
            end
            list.push_back(s);
            all_singles[s.id] = s;
          end
          position += item_beats(items[p][k]);
        end
      end
      if (predict_singles)
        model.predict(list, old_setup, new_setup);
      if (classify && last_change >= 0)
        change_settled_ns = $realtime + DRIVE_NS + real'(last_change + quiet_beats) * SYS_PERIOD_NS;

      for (int p = 0; p < 2; p++) begin
        foreach (items[p][k])
          push_item(p, items[p][k]);
        items[p].delete();
      end
      staged.delete();
    endfunction

    function void push_item(int p, item_t item);
      beat_t beat;
      logic [47:0] word;
      beat.single = -1;
      beat.first = 1'b0;
      beat.last = 1'b0;
      case (item.kind)
        ITEM_SINGLE: begin
          single_t s = staged[item.single];
          word = single_word(24'(s.raw), s.crystal, s.energy);
          for (int b = 0; b < 3; b++) begin
            beat.valid = 1'b1;
            beat.data = word[47 - 16 * b -: 16];
            beat.single = s.id;
            beat.first = b == 0;
            beat.last = b == 2;
            port_beats[p].push_back(beat);
          end
        end
        ITEM_PACKET: begin
          word = packet_word(item.packet);
          for (int b = 0; b < 3; b++) begin
            beat.valid = 1'b1;
            beat.data = word[47 - 16 * b -: 16];
            port_beats[p].push_back(beat);
          end
        end
        ITEM_PARTIAL: begin
          word = (item.packet.address != 0) ? packet_word(item.packet) : {$urandom(), 16'($urandom())};
          for (int b = 0; b < item.beats; b++) begin
            beat.valid = 1'b1;
            beat.data = word[47 - 16 * b -: 16];
            port_beats[p].push_back(beat);
          end
          beat.valid = 1'b0;
          beat.data = 16'($urandom());
          port_beats[p].push_back(beat);
        end
        default: begin
          for (int b = 0; b < item.beats; b++) begin
            beat.valid = 1'b0;
            beat.data = '0;
            port_beats[p].push_back(beat);
          end
        end
      endcase
    endfunction
  endclass

endpackage

module kokum_cp_tb;
  import kokum_model::*;
  import kokum_stimulus::*;

  localparam real SAMPLE_NS = 15.0;

  // pins
  logic        clk_core = 1'b0;
  logic        clk_sys = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] rx_data [2];
  logic        rx_valid [2];
  logic        pair_stall = 1'b0;
  wire  [15:0] pair_data;
  wire         pair_valid;

  kokum_cp dut (
    .rx0_data   (rx_data[0]),
    .rx0_valid  (rx_valid[0]),
    .rx1_data   (rx_data[1]),
    .rx1_valid  (rx_valid[1]),
    .pair_data  (pair_data),
    .pair_valid (pair_valid),
    .pair_stall (pair_stall),
    .clk_core   (clk_core),
    .clk_sys    (clk_sys),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // clocks, asynchronous to each other
  real core_period_ns = 7.142;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #(SYS_PERIOD_NS / 2.0) clk_sys = ~clk_sys;
  end

  longint core_cycles = 0;
  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  // bench state
  kokum_predictor model;
  string   test_name = "workload";
  bit      started = 1'b0;
  bit      verbose = 1'b0;
  int      errors = 0;
  real     start_ns [int];
  real     sent_ns [int];
  int      records_at_send [int];
  real     last_single_ns = 0.0;
  bit      check_pin_latency = 1'b0;
  real     pin_latency_worst_ns = 0.0;
  logic [31:0] response_value [64];
  real     response_ns [64];
  bit      response_seen [64];

  int    hold_low [2];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %.1f ns: %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // port drivers, pair port monitor and stall, once per clk_sys cycle
  logic [15:0] record_beats [3];
  int          record_beat_count = 0;
  int          records_received = 0;
  bit          stall_request = 1'b0;
  real         stall_chance = 0.0;
  logic [7:0]  stall_history = '0;
  int          reset_low_cycles = 0;

  initial begin
    rx_data[0] = '0;
    rx_data[1] = '0;
    rx_valid[0] = 1'b0;
    rx_valid[1] = 1'b0;
    hold_low[0] = 0;
    hold_low[1] = 0;
    forever begin
      @(posedge clk_sys);
      #(DRIVE_NS);
      for (int p = 0; p < 2; p++)
        drive_port(p);
      if (stall_chance > 0.0)
        pair_stall = ($urandom_range(999) < int'(stall_chance * 1000.0));
      else
        pair_stall = stall_request;
      stall_history = {stall_history[6:0], pair_stall};
      #(SAMPLE_NS - DRIVE_NS);
      sample_pair_port();
    end
  end

  task automatic drive_port(int p);
    beat_t beat;
    if (hold_low[p] > 0 || traffic.port_beats[p].size() == 0) begin
      if (hold_low[p] > 0)
        hold_low[p]--;
      rx_valid[p] = 1'b0;
      return;
    end
    beat = traffic.port_beats[p].pop_front();
    rx_valid[p] = beat.valid;
    rx_data[p] = beat.data;
    if (beat.single >= 0) begin
      last_single_ns = $realtime;
      if (beat.first)
        start_ns[beat.single] = $realtime;
      if (beat.last) begin
        sent_ns[beat.single] = $realtime;
        records_at_send[beat.single] = records_received;
      end
    end
  endtask

  task automatic sample_pair_port();
    logic [15:0] visible = test_mode ? 16'hFF00 : 16'hFFFF;
    if (!rst_n) begin
      record_beat_count = 0;
      reset_low_cycles++;
      if (reset_low_cycles > 1 && pair_valid !== 1'b0)
        fail("pair_valid is not low during rst_n");
      return;
    end
    reset_low_cycles = 0;
    // the transmitter registers pair_stall, so a start seen now was decided on the value driven two cycles ago
    if (pair_valid === 1'b1) begin
      if (record_beat_count == 0 && stall_history[2])
        fail("a record started while pair_stall was high");
      record_beats[record_beat_count] = pair_data & visible;
      record_beat_count++;
      if (record_beat_count == 3) begin
        record_beat_count = 0;
        take_record({record_beats[0], record_beats[1], record_beats[2]});
      end
    end
    else begin
      if (pair_valid !== 1'b0)
        fail("pair_valid is unknown");
      else if ((pair_data & visible) !== 16'd0)
        fail($sformatf("pair_data is %04h while pair_valid is low", pair_data));
      if (record_beat_count != 0)
        fail($sformatf("record cut after %0d beats", record_beat_count));
      record_beat_count = 0;
    end
  endtask

  task automatic take_record(logic [47:0] record);
    records_received++;
    if (verbose)
      $display("note: %.1f ns record %012h", $realtime, record);
    if (record[47]) begin
      if (!model.check_response(record))
        fail(model.last_error);
      else begin
        response_value[record[45:40]] = record[39:8];
        response_ns[record[45:40]] = $realtime;
        response_seen[record[45:40]] = 1'b1;
      end
      return;
    end
    if (!model.check_pair(record)) begin
      fail(model.last_error);
      describe_crystal(record[46:32]);
      describe_crystal(record[31:17]);
      return;
    end
    if (check_pin_latency && model.last_owner.window >= 0)
      check_two_single_delay(model.last_owner.window);
  endtask

  // where a crystal of an unexpected record was sent
  function automatic void describe_crystal(logic [14:0] crystal);
    foreach (traffic.all_singles[id]) begin
      single_t single = traffic.all_singles[id];
      if (single.crystal == crystal)
        $display("  single %0d crystal %05h port %0d raw %0d corrected %0d energy %0d sent %.1f ns%s", id, crystal,
                 single.port, single.raw, single.raw + model.setup.offset(crystal), single.energy,
                 sent_ns.exists(id) ? sent_ns[id] : -1.0, single.maybe ? " (may be lost)" : "");
    end
  endfunction

  // Pin bound for a two-single record, from the last beat of the single that closes its window.
  // In: receiver to FIFO write (3 clk_sys), then FIFO crossing, calibration, sorting queue, merge
  // and window former (18 clk_core). At line rate the closing single may wait up to one single
  // interval in its sorting queue for the next single of its port and one at the merge for the
  // other port (6 clk_sys). Then the 12 clk_core limit itself. Out: pair FIFO crossing, transmitter
  // and its output register (4 clk_sys), the two later beats (2 clk_sys), margin (2 clk_sys and
  // 2 clk_core), and 3 clk_sys for every record sent in between.
  task automatic check_two_single_delay(int window);
    int  closer;
    real delay_ns;
    real bound_ns;
    int  between;
    if (model.window_size[window] != 2 || model.window_closer[window] < 0)
      return;
    closer = model.window_closer[window];
    if (!sent_ns.exists(closer))
      return;
    delay_ns = $realtime - sent_ns[closer];
    between = records_received - 1 - records_at_send[closer];
    if (between < 0)
      between = 0;
    bound_ns = 17.0 * SYS_PERIOD_NS + 32.0 * core_period_ns + 3.0 * SYS_PERIOD_NS * between;
    if (delay_ns - 3.0 * SYS_PERIOD_NS * between > pin_latency_worst_ns)
      pin_latency_worst_ns = delay_ns - 3.0 * SYS_PERIOD_NS * between;
    if (delay_ns > bound_ns)
      fail($sformatf("two-single record took %.1f ns from its closing single, bound %.1f ns", delay_ns, bound_ns));
  endtask

  // waiting
  task automatic sys_cycles(int count);
    repeat (count) @(posedge clk_sys);
  endtask

  task automatic wait_ns(real delay);
    if (delay > 0.0)
      #(delay);
  endtask

  task automatic wait_ports_idle();
    while (traffic.port_beats[0].size() != 0 || traffic.port_beats[1].size() != 0)
      @(posedge clk_sys);
  endtask

  kokum_traffic traffic;

  function automatic real quiet_ns();
    return traffic.quiet_ns();
  endfunction

  task automatic commit(bit classify = 1'b0, bit predict_singles = 1'b1);
    wait_ports_idle();
    traffic.commit(classify, predict_singles);
  endtask

  // the limit counts from the last beat sent
  task automatic wait_outstanding(real limit_ns, string what);
    real deadline;
    wait_ports_idle();
    deadline = $realtime + limit_ns;
    while ((model.required_total != 0 || model.responses_required() != 0) && $realtime < deadline)
      @(posedge clk_sys);
    if (model.required_total != 0) begin
      fail($sformatf("%s: %0d pair records missing:%s", what, model.required_total, model.describe_missing(6)));
      foreach (model.required[record]) begin
        if (model.required[record] > 0) begin
          describe_crystal(record[46:32]);
          describe_crystal(record[31:17]);
        end
      end
    end
    if (model.responses_required() != 0)
      fail($sformatf("%s: %0d responses missing, first for address %02h", what, model.responses_required(),
                     model.responses[0].address));
  endtask

  // every burst is done and every record out; the 16-record pair FIFO drains in 1 us
  task automatic settle(string what);
    wait_ports_idle();
    wait_ns(quiet_ns());
    wait_outstanding(2000.0, what);
    sys_cycles(20);
    model.forget_optional();
    model.forget_skippable();
  endtask

  task automatic give_up_missing_records();
    int missing = model.give_up_missing();
    model.count(COUNT_PAIRS, -missing, -missing);
    model.count(COUNT_RECORD_DROPS, missing, missing);
    $display("note: %0d records dropped at the pair FIFO", missing);
  endtask


  // configuration access helpers
  task automatic write_register(logic [5:0] address, logic [31:0] data);
    traffic.add_packet(1'b1, address, data);
    commit();
  endtask

  task automatic read_register(logic [5:0] address);
    traffic.add_packet(1'b0, address, '0);
    commit();
  endtask

  // read whose data the bench judges itself
  task automatic read_value(logic [5:0] address, output logic [31:0] value);
    response_seen[address] = 1'b0;
    traffic.packets_quiet = 1'b0;
    read_register(address);
    traffic.packets_quiet = 1'b1;
    wait_outstanding(5000.0, "register read");
    if (!response_seen[address])
      fail($sformatf("no response to the read of %02h", address));
    value = response_value[address];
  endtask

  task automatic check_counters(string what);
    for (int address = REG_SINGLES0; address <= REG_RECORD_DROPS; address++)
      traffic.add_packet(1'b0, 6'(address), '0);
    commit();
    wait_outstanding(5000.0, what);
  endtask

  task automatic clear_counters();
    for (int address = REG_SINGLES0; address <= REG_RECORD_DROPS; address++)
      traffic.add_packet(1'b1, 6'(address), '0);
    commit();
    wait_outstanding(5000.0, "counter clear");
  endtask

  function automatic logic [31:0] table_entry(int offset, int energy_low, int energy_high);
    return {9'(energy_high), 9'(energy_low), 14'(offset)};
  endfunction

  // fills are answered when done; a MAP_FILL makes 512 writes that each wait for a lane slot
  task automatic fill_wait();
    real started;
    wait_ports_idle();
    started = $realtime;
    wait_outstanding(20000.0, "fill");
    $display("note: fill answered after %.0f ns", $realtime - started);
  endtask

  task automatic program_basic(int policy, int width, int time_limit);
    traffic.add_packet(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500));
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF);
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'(width));
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'(time_limit));
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd160);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd96);
    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd0);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'd32);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(policy));
    commit();
    fill_wait();
  endtask

  task automatic set_policy(int policy);
    write_register(REG_CONTROL, (model.setup.control & ~32'h3) | 32'(policy));
    wait_outstanding(5000.0, "policy");
  endtask

  // rst_n falls after time 0 so that flops with an asynchronous reset see an edge
  task automatic apply_reset();
    #(2.0);
    rst_n = 1'b0;
    model.hard_reset();
    sys_cycles(8);
    @(posedge clk_sys);
    #(12.0);
    rst_n = 1'b1;
    sys_cycles(4);
  endtask

  // a mix of window sizes at line rate
  task automatic mixed_burst(int windows, int size_low, int size_high, int modules [$], bit maybe = 1'b0);
    for (int w = 0; w < windows; w++)
      traffic.add_group($urandom_range(size_high, size_low), 2, 6, modules, 120, 380, 500, maybe);
    traffic.launch();
    commit();
  endtask

  int all_modules [$];
  initial begin
    for (int m = 0; m < 128; m++)
      all_modules.push_back(m);
  end

  // workload: the virus load and the throughput figure, R3 and R4 at line rate
  task automatic test_workload();
    int  warm = 8;
    int  measured = 120;
    int  tail = 8;
    int  first_measured = -1;
    int  first_tail = -1;
    int  measured_ids [$];
    int  scored = 0;
    real interval_ns;
    real throughput;

    // small offsets on every half-module, all energies in window
    traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'd0);
    for (int h = 0; h < 256; h++)
      traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry($urandom_range(2) - 1, $urandom_range(70, 50), $urandom_range(460, 440)));
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF);
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'd40);
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd100);
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd160);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd96);
    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd1);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'd32);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(POLICY_SPLIT));
    commit();
    fill_wait();

    // eight singles 3 ticks apart, ports alternating, every single on its own crystal
    for (int w = 0; w < warm + measured + tail; w++) begin
      for (int i = 0; i < 8; i++) begin
        logic [14:0] crystal = 15'($urandom());
        int id = traffic.add_single(traffic.clock_ticks + 3 * i, crystal, 9'($urandom_range(400, 100)), i % 2);
        if (w == warm && i == 0)
          first_measured = id;
        if (w == warm + measured && i == 0)
          first_tail = id;
        if (w >= warm && w < warm + measured)
          measured_ids.push_back(id);
      end
      traffic.clock_ticks += 1000;
    end
    traffic.launch();
    commit();
    settle("workload");

    interval_ns = start_ns[first_tail] - start_ns[first_measured];
    foreach (measured_ids[k])
      if (model.scored.exists(measured_ids[k]))
        scored++;
    throughput = real'(scored) / (interval_ns / 1000.0);
    $display("FIGURE throughput_msps %.2f", throughput);
    $display("FIGURE lost_singles %0d", measured_ids.size() - scored);
    $display("FIGURE measure_start_ns %.1f", start_ns[first_measured]);
    $display("FIGURE measure_end_ns %.1f", start_ns[first_tail]);
    check_counters("workload counters");
  endtask

  // latency: R2
  task automatic test_latency();
    logic [31:0] value;
    int worst = 0;
    int two [$];
    two.push_back(3);
    two.push_back(77);
    program_basic(POLICY_SPLIT, 50, 50);
    check_pin_latency = 1'b1;

    // two-single windows alone, closed by the next window's first single
    for (int w = 0; w < 40; w++) begin
      void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in(two[0]), 9'd200, 0));
      void'(traffic.add_single(traffic.clock_ticks + 4, traffic.crystal_in(two[1]), 9'd210, 1));
      traffic.clock_ticks += 500;
    end
    traffic.launch();
    commit();
    settle("two-single windows");
    read_value(REG_PAIR_LATENCY_MAX, value);
    $display("note: PAIR_LATENCY_MAX %0d after two-single windows alone", value[7:0]);
    if (value[7:0] > worst)
      worst = value[7:0];
    if (value == 0)
      fail("PAIR_LATENCY_MAX is 0 after two-single windows");
    write_register(REG_PAIR_LATENCY_MAX, 0);
    wait_outstanding(5000.0, "latency clear");

    // right after eight-single windows, under each policy
    for (int policy = 0; policy < 3; policy++) begin
      set_policy(policy);
      for (int w = 0; w < 30; w++) begin
        for (int i = 0; i < 8; i++)
          void'(traffic.add_single(traffic.clock_ticks + 3 * i, traffic.crystal_in($urandom_range(127)), 9'($urandom_range(380, 120)), i % 2));
        traffic.clock_ticks += 500;
        void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in($urandom_range(127)), 9'd200, 0));
        void'(traffic.add_single(traffic.clock_ticks + 2, traffic.crystal_in($urandom_range(127)), 9'd220, 1));
        traffic.clock_ticks += 500;
      end
      traffic.launch();
      for (int k = 1; k <= 6; k++) begin
        traffic.items[0].insert(k * 22, traffic.packet_item(1'b0, REG_ID, '0));
        traffic.items[1].insert(k * 22, traffic.gap_item(ITEM_IDLE, 3));
      end
      commit();
      settle($sformatf("two-single windows after eight, policy %0d", policy));
      read_value(REG_PAIR_LATENCY_MAX, value);
      $display("note: PAIR_LATENCY_MAX %0d after eight-single windows, policy %0d", value[7:0], policy);
      if (value[7:0] > worst)
        worst = value[7:0];
      if (value == 0)
        fail("PAIR_LATENCY_MAX is 0 after two-single windows");
      write_register(REG_PAIR_LATENCY_MAX, 0);
      wait_outstanding(5000.0, "latency clear");
      read_value(REG_PAIR_LATENCY_MAX, value);
      if (value != 0)
        fail($sformatf("PAIR_LATENCY_MAX reads %0d after its clear", value));
    end
    check_pin_latency = 1'b0;
    $display("note: worst two-single delay at the pins %.1f ns", pin_latency_worst_ns);
    $display("FIGURE two_single_latency_cycles %0d", worst);
    check_counters("latency counters");
  endtask

  // policies: R3 (back-to-back windows under split), R4 (stall phase), R7 (long runs of dropped
  // and oversize groups)
  task automatic test_policies();
    int few [$];
    int pair_modules [$];
    for (int m = 0; m < 8; m++)
      few.push_back(m);
    program_basic(POLICY_KEEP, 100, 40);

    // narrower energy windows on some half-modules, half the module pairs out of view
    for (int h = 0; h < 16; h += 3) begin
      traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'(h));
      traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(0, 180, 320));
    end
    for (int m = 0; m < 8; m++) begin
      traffic.add_packet(1'b1, REG_MAP_POINTER, 32'(2 * {m[6:0], 1'b0}));
      traffic.add_packet(1'b1, REG_MAP_DATA, $urandom() | 32'h0000_0001);
    end
    commit();
    wait_outstanding(5000.0, "policy setup");

    // several accepted pairs a window, under each policy, windows back to back
    for (int policy = 0; policy < 3; policy++) begin
      set_policy(policy);
      for (int w = 0; w < 50; w++)
        traffic.add_group($urandom_range(8, 3), 1, 14, few, 60, 440, 300);
      traffic.launch();
      commit();
      settle($sformatf("policy %0d", policy));
      check_counters($sformatf("policy %0d counters", policy));
    end

    // split on eight-single windows with every pair in view
    set_policy(POLICY_SPLIT);
    mixed_burst(60, 8, 8, all_modules);
    settle("split back to back");

    // ties between the ports leave port 0 first
    for (int w = 0; w < 20; w++) begin
      void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in($urandom_range(20, 10)), 9'd200, 1));
      void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in($urandom_range(20, 10)), 9'd210, 0));
      void'(traffic.add_single(traffic.clock_ticks + 5, traffic.crystal_in($urandom_range(20, 10)), 9'd220, 1));
      traffic.clock_ticks += 500;
    end
    traffic.launch();
    commit();
    settle("ties");
    check_counters("tie counters");

    // window width, time limit and energy bounds, each at the limit and one past it
    write_register(REG_TIME_LIMIT, 100);
    wait_outstanding(5000.0, "limit");
    for (int w = 0; w < 8; w++) begin
      void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in(40), 9'd200));
      void'(traffic.add_single(traffic.clock_ticks + 100 + (w % 2), traffic.crystal_in(41), 9'd200));
      traffic.clock_ticks += 500;
    end
    traffic.launch();
    commit();
    settle("width bound");
    write_register(REG_TIME_LIMIT, 40);
    wait_outstanding(5000.0, "limit");
    for (int w = 0; w < 8; w++) begin
      void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in(40), 9'd200));
      void'(traffic.add_single(traffic.clock_ticks + 40 + (w % 2), traffic.crystal_in(41), 9'd200));
      traffic.clock_ticks += 500;
    end
    for (int w = 0; w < 8; w++) begin
      int energy [4] = '{179, 180, 320, 321};
      void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in(40), 9'd200));
      void'(traffic.add_single(traffic.clock_ticks + 5, {7'd0, 1'b0, 7'($urandom())}, 9'(energy[w % 4])));
      traffic.clock_ticks += 500;
    end
    traffic.launch();
    commit();
    settle("limit and energy bounds");

    // time stamps wrapping at 2^24
    traffic.clock_ticks = 64'h100_0000 - 5000;
    mixed_burst(30, 2, 8, all_modules);
    settle("time wrap");

    // wide window: time differences near the 14-bit limit
    write_register(REG_WINDOW_WIDTH, 8000);
    write_register(REG_TIME_LIMIT, 8191);
    wait_outstanding(5000.0, "wide window");
    for (int w = 0; w < 10; w++) begin
      void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in(30), 9'd200));
      void'(traffic.add_single(traffic.clock_ticks + 3000, traffic.crystal_in(31), 9'd200));
      void'(traffic.add_single(traffic.clock_ticks + 7990, traffic.crystal_in(32), 9'd200));
      traffic.clock_ticks += 20000;
    end
    traffic.launch();
    commit();
    settle("wide window");
    write_register(REG_WINDOW_WIDTH, 100);
    write_register(REG_TIME_LIMIT, 40);
    clear_counters();

    // windows of one single and groups of nine or more, more than the ring holds
    for (int w = 0; w < 640; w++)
      traffic.add_group(1, 1, 1, all_modules, 120, 380, 300);
    for (int w = 0; w < 50; w++)
      traffic.add_group(9 + (w % 4 == 0 ? $urandom_range(8) : 0), 1, 5, all_modules, 120, 380, 300);
    traffic.launch();
    commit();
    settle("dropped and oversize groups");
    check_counters("dropped and oversize counters");

    // normal windows still work after them
    mixed_burst(30, 2, 8, all_modules);
    settle("after oversize");
    check_counters("final counters");

    stall_phase();
  endtask

  // reorder: R1
  task automatic test_reorder();
    int halves [$];
    int low_a;
    int low_b;
    real deadline;
    program_basic(POLICY_SPLIT, 30, 100);

    // Offsets on sixteen half-modules, largest magnitude 40. Raw time moves only a few ticks a
    // single inside a window, so a single may wait several single intervals for its port's raw
    // time to pass it by SORT_SPAN, and SORT_TIMEOUT must outlast that wait.
    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd40);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'd80);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd160);
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd240);
    for (int h = 0; h < 16; h++) begin
      int offset = (h == 2) ? 40 : (h == 3) ? -40 : (h < 2) ? 0 : $urandom_range(80) - 40;
      traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'(h));
      traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(offset, 16, 500));
    end
    commit();
    wait_outstanding(5000.0, "offsets");

    // the case from the review: port 0 sends 1000 (+40) then 1030 (-40)
    void'(traffic.add_single(traffic.clock_ticks + 1000, {7'd1, 1'b0, 7'($urandom())}, 9'd200, 0));
    void'(traffic.add_single(traffic.clock_ticks + 1030, {7'd1, 1'b1, 7'($urandom())}, 9'd200, 0));
    void'(traffic.add_single(traffic.clock_ticks + 995, {7'd0, 1'b0, 7'($urandom())}, 9'd200, 1));
    void'(traffic.add_single(traffic.clock_ticks + 1050, {7'd0, 1'b1, 7'($urandom())}, 9'd200, 1));
    traffic.clock_ticks += 3000;
    traffic.launch();
    commit();

    // windows of corrected time whose raw order differs on a port
    for (int w = 0; w < 80; w++) begin
      int n = $urandom_range(8, 2);
      longint t = traffic.clock_ticks;
      for (int i = 0; i < n; i++) begin
        logic [14:0] crystal = {7'($urandom_range(7)), 1'($urandom()), 7'($urandom())};
        void'(traffic.add_single(t - model.setup.offset(crystal), crystal, 9'($urandom_range(400, 100))));
        t += $urandom_range(4, 1);
      end
      traffic.clock_ticks += 1000;
    end
    traffic.launch();
    commit();
    settle("reordered ports");
    check_counters("reorder counters");

    // port 1 reaches the chip 15 clk_sys cycles late, within MERGE_HOLDOFF less SORT_TIMEOUT
    for (int w = 0; w < 40; w++)
      traffic.add_group($urandom_range(8, 2), 1, 4, all_modules, 100, 400, 1000);
    traffic.launch();
    traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, 15));
    commit();
    settle("port skew");

    // low rate: A on port 0 at 1,000, B on port 1 at 1,005, nothing after them for a long time
    write_register(REG_SORT_TIMEOUT, 40);
    write_register(REG_MERGE_HOLDOFF, 60);
    write_register(REG_IDLE_TIMEOUT, 100);
    wait_outstanding(5000.0, "low-rate setup");
    traffic.clock_ticks += 100000;
    low_a = traffic.add_single(traffic.clock_ticks + 1000, {7'd0, 1'b0, 7'($urandom())}, 9'd200, 0);
    low_b = traffic.add_single(traffic.clock_ticks + 1005, {7'd0, 1'b1, 7'($urandom())}, 9'd200, 1);
    traffic.launch();
    commit();
    wait_ports_idle();
    deadline = $realtime + quiet_ns() + 1000.0;
    while (model.required_total != 0 && $realtime < deadline)
      @(posedge clk_sys);
    if (model.required_total != 0)
      fail("low-rate pair A-B not reported before the next singles");
    sys_cycles(100);
    traffic.clock_ticks += 100000;
    mixed_burst(10, 2, 6, all_modules);
    settle("after low rate");
    check_counters("low-rate counters");

    sort_expiry_phase();
    lone_burst_phase();
    late_single_phase();
    half_range_phase();
    check_counters("late single counters");
  endtask

  // Port 0 sends seven singles alone at line rate, and the merge holds the first (offset -40) for
  // MERGE_HOLDOFF, so the sorting queue cannot release. The second (offset +40) has the latest
  // corrected time and times out before the seventh is inserted below it. It must leave with the
  // others once the merge moves, which puts all seven in one window.
  task automatic sort_expiry_phase();
    write_register(REG_WINDOW_WIDTH, 100);
    write_register(REG_SORT_TIMEOUT, 24);
    write_register(REG_MERGE_HOLDOFF, 200);
    write_register(REG_IDLE_TIMEOUT, 300);
    wait_outstanding(5000.0, "expiry setup");
    for (int w = 0; w < 3; w++) begin
      longint raw = traffic.clock_ticks;
      void'(traffic.add_single(raw, {7'd1, 1'b1, 7'($urandom())}, 9'd200, 0));
      void'(traffic.add_single(raw + 1, {7'd1, 1'b0, 7'($urandom())}, 9'd210, 0));
      for (int i = 2; i < 7; i++)
        void'(traffic.add_single(raw + i, {7'd0, 1'($urandom()), 7'($urandom())}, 9'(200 + 10 * i), 0));
      traffic.clock_ticks += 100000;
      traffic.launch();
      commit();
      settle("sort timeout while the merge holds");
    end
  endtask

  // Lone bursts of n + 1 singles 100 ticks apart on port 0 at line rate, and on port 1 one single 5
  // ticks before the burst's last. Port 1 sends at the lone burst bound of Kokum-CP Interface, where
  // its single must open the window that the last burst single joins, and 9 core cycles past it,
  // where it must be merged behind that single and join its window with a negative time difference.
  task automatic lone_burst_phase();
    int  sizes [2] = '{2, 8};
    real interval = 3.0 * SYS_PERIOD_NS / core_period_ns;
    write_register(REG_WINDOW_WIDTH, 30);
    write_register(REG_SORT_TIMEOUT, 12);
    write_register(REG_MERGE_HOLDOFF, 120);
    write_register(REG_IDLE_TIMEOUT, 300);
    wait_outstanding(5000.0, "lone burst setup");
    foreach (sizes[k]) begin
      int  n = sizes[k];
      real bound = lone_burst_bound(n, interval);
      for (int past = 0; past < 2; past++) begin
        int delay = past ? int'($ceil((bound + 9.0) * core_period_ns / SYS_PERIOD_NS))
                         : int'($floor(bound * core_period_ns / SYS_PERIOD_NS));
        $display("note: lone burst of %0d, port 1 at %0d clk_sys, bound %.1f clk_core", n + 1, delay, bound);
        for (int w = 0; w < 2; w++) begin
          longint raw = traffic.clock_ticks;
          int late;
          for (int i = 0; i <= n; i++)
            void'(traffic.add_single(raw + 100 * i, traffic.crystal_in($urandom_range(127, 8)), 9'd200, 0));
          late = traffic.add_single(raw + 100 * n - 5, traffic.crystal_in($urandom_range(127, 8)), 9'd220, 1);
          if (past)
            traffic.mark_late(late);
          traffic.clock_ticks += 100000;
          traffic.launch();
          traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, delay));
          commit();
          settle(past ? "past the lone burst bound" : "at the lone burst bound");
        end
      end
    end
  endtask

  // Latest last beat of a single, in clk_core cycles after the last beat of the first single of a
  // lone burst on the other port, that keeps time order. n singles of the burst are earlier than it,
  // and the burst's second single releases the first from its sorting queue after the interval.
  function automatic real lone_burst_bound(int n, real interval);
    real timeout = real'(model.setup.sort_timeout);
    real wait_first = (interval + 4.0 < timeout + 2.0) ? interval + 4.0 : timeout + 2.0;
    return real'(model.setup.merge_holdoff) - timeout + 2.0 * n + wait_first - 7.0;
  endfunction

  // A single that reaches the merge after MERGE_HOLDOFF has passed the other port's lone burst is
  // merged behind it although its time is earlier. It joins the open window by the signed rule, and
  // its pairs carry negative time differences, the closest of them on lane 0, 1 or 2 by window size.
  task automatic late_single_phase();
    write_register(REG_WINDOW_WIDTH, 30);
    write_register(REG_SORT_TIMEOUT, 24);
    write_register(REG_MERGE_HOLDOFF, 60);
    write_register(REG_IDLE_TIMEOUT, 400);
    wait_outstanding(5000.0, "late single setup");
    for (int n = 1; n <= 3; n++) begin
      longint raw = traffic.clock_ticks;
      int late;
      for (int i = 0; i < n; i++)
        void'(traffic.add_single(raw + 10 * i, traffic.crystal_in($urandom_range(127, 8)), 9'd200, 0));
      late = traffic.add_single(raw - 2, traffic.crystal_in($urandom_range(127, 8)), 9'd220, 1);
      traffic.mark_late(late);
      traffic.clock_ticks += 100000;
      traffic.launch();
      // 70 clk_sys put it about 200 clk_core behind, between MERGE_HOLDOFF and IDLE_TIMEOUT
      traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, 70));
      commit();
      settle("late single");
    end
  endtask

  // A single half the time range after the opener of an open window reads as earlier under the
  // signed rule, so it joins that window although the window's second single lies between them.
  // The first pair then leaves as a record of a three-single window.
  task automatic half_range_phase();
    for (int w = 0; w < 2; w++) begin
      longint raw = traffic.clock_ticks;
      void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127, 8)), 9'd200, 0));
      void'(traffic.add_single(raw + 5, traffic.crystal_in($urandom_range(127, 8)), 9'd210, 0));
      void'(traffic.add_single(raw + 64'h80_0002, traffic.crystal_in($urandom_range(127, 8)), 9'd220, 0));
      traffic.clock_ticks = raw + 64'h80_0002 + 100000;
      traffic.launch();
      // 40 clk_sys put the third single about 110 clk_core behind, well inside IDLE_TIMEOUT
      traffic.items[0].insert(2, traffic.gap_item(ITEM_IDLE, 40));
      commit();
      settle("half range");
    end
  endtask

  // resets: R6 and R8, each reset alone in mid-traffic with the FIFOs part full, an access and a
  // single in the first cycle after it
  task automatic test_reset(int kind);
    int     stream_addresses [$];
    int     stream_group;
    real    fill_ns;
    int     burst_slots = 30;
    int     soft_bits [$];

    program_basic(POLICY_SPLIT, 50, 50);
    mixed_burst(40, 2, 8, all_modules);
    settle("before reset");
    check_counters("before reset");

    // addresses without side effects, every one different, for the access stream after a reset
    for (int a = 0; a <= 8; a++)
      stream_addresses.push_back(a);
    stream_addresses.push_back(REG_TABLE_FILL);
    stream_addresses.push_back(REG_MAP_POINTER);
    stream_addresses.push_back(REG_SINGLES0);
    stream_addresses.push_back(REG_DROPS0);
    for (int a = REG_WINDOWS; a <= REG_PAIR_LATENCY_MAX; a++)
      stream_addresses.push_back(a);
    for (int a = 6'h1A; a <= 6'h3F; a++)
      stream_addresses.push_back(a);

    // Records pile up behind a stall while line-rate traffic runs that the reset may cut. A table
    // fill with the words already there holds the calibration port, so the receive FIFOs fill.
    stall_request = 1'b1;
    for (int w = 0; w < (kind == 0 ? 18 : 10); w++)
      traffic.add_group(8, 2, 6, all_modules, 120, 380, 500, 1'b1);
    traffic.launch();
    begin
      item_t head [$];
      for (int k = 0; k < burst_slots && traffic.items[0].size() > 0; k++)
        head.push_back(traffic.items[0].pop_front());
      head.push_back(traffic.packet_item(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500)));
      if (kind != 0)
        head.push_back(traffic.packet_item(1'b1, REG_SOFT_RESET, kind == 1 ? 32'd1 : 32'd2));
      while (traffic.items[0].size() > 0)
        head.push_back(traffic.items[0].pop_front());
      traffic.items[0] = head;
    end
    commit();
    fill_ns = $realtime + DRIVE_NS + real'(3 * burst_slots) * SYS_PERIOD_NS;
    foreach (model.responses[k]) begin
      model.responses[k].may_skip = 1'b1;
      model.responses[k].group = 100000 + k;
    end
    if (kind == 1)
      model.core_reset();

    if (kind == 0) begin
      // rst_n in the middle of the fill, with the transmitter busy
      wait_ns(fill_ns + 800.0 - $realtime);
      stall_request = 1'b0;
      wait_ns(200.0);
      rst_n = 1'b0;
      model.hard_reset();
      foreach (model.responses[k])
        model.responses[k].may_skip = 1'b1;
      sys_cycles(10);
      @(posedge clk_sys);
      #(12.0);
      rst_n = 1'b1;
      // the concentrators drop what they had and hold valid low at the first four edges
      traffic.port_beats[0].delete();
      traffic.port_beats[1].delete();
      rx_valid[0] = 1'b0;
      rx_valid[1] = 1'b0;
      hold_low[0] = 3;
      hold_low[1] = 3;
    end

    // Reads on port 0 and lone singles on port 1 from the first allowed cycle on. After rst_n the
    // first beat is sampled at the fifth edge and must be taken. After a soft reset the stream
    // starts while the fill still holds the port, so its head meets the flush and may be lost, but
    // only as a prefix. Counters survive a sys reset and counted what the flush dropped, so they
    // are not judged there.
    stream_group = traffic.group_next++;
    traffic.packet_group = kind == 0 ? 0 : stream_group;
    traffic.packets_quiet = kind != 2;
    foreach (stream_addresses[k])
      traffic.add_packet(1'b0, 6'(stream_addresses[k]), '0);
    for (int k = 0; k < stream_addresses.size(); k++) begin
      void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in($urandom_range(127)), 9'd200, 1, kind != 0));
      traffic.clock_ticks += 1000;
    end
    traffic.launch();
    commit();
    traffic.packet_group = 0;
    traffic.packets_quiet = 1'b1;
    if (kind != 0) begin
      wait_ns(fill_ns + 1500.0 - $realtime);
      stall_request = 1'b0;
    end
    wait_ports_idle();
    wait_ns(3000.0);
    if (kind != 0) begin
      if (!model.group_answered.exists(stream_group))
        fail("no access after the reset was answered");
      else
        $display("note: %0d of %0d accesses after the reset answered", model.group_answered[stream_group],
                 stream_addresses.size());
    end
    if (model.responses_required() != 0)
      fail($sformatf("%0d accesses after the reset lost", model.responses_required()));
    model.forget_skippable();
    model.forget_optional();
    wait_ns(3000.0);
    if (kind == 0)
      program_basic(POLICY_SPLIT, 50, 50);

    // a soft reset in plain line-rate traffic: what starts 48 cycles after the packet is taken
    if (kind == 1)
      soft_bits.push_back(1);
    if (kind == 2) begin
      soft_bits.push_back(2);
      soft_bits.push_back(3);
    end
    foreach (soft_bits[b]) begin
      int k = 0;
      settle("before soft reset");
      mixed_burst(10, 2, 8, all_modules);
      settle("before soft reset");
      for (int w = 0; w < 6; w++)
        traffic.add_group(8, 2, 6, all_modules, 120, 380, 500, 1'b1);
      traffic.launch();
      while (traffic.items[1].size() > 24)
        void'(traffic.items[1].pop_back());
      while (traffic.items[0].size() > 24)
        void'(traffic.items[0].pop_back());
      traffic.add_packet(1'b1, REG_SOFT_RESET, 32'(soft_bits[b]));
      stream_group = traffic.group_next++;
      traffic.packet_group = stream_group;
      traffic.packets_quiet = soft_bits[b] != 2;
      if (soft_bits[b] != 2)
        model.core_reset();
      foreach (stream_addresses[j])
        traffic.add_packet(1'b0, 6'(stream_addresses[j]), '0);
      for (int j = 0; j < stream_addresses.size() + 1; j++) begin
        void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in($urandom_range(127)), 9'd200, 1, 1'b1));
        traffic.clock_ticks += 1000;
      end
      traffic.launch();
      commit();
      traffic.packet_group = 0;
      traffic.packets_quiet = 1'b1;
      // the stream's packet j starts 3j + 1 cycles after the last beat of SOFT_RESET
      foreach (model.responses[r]) begin
        if (model.responses[r].group == stream_group) begin
          model.responses[r].may_skip = 3 * k + 1 <= 48;
          k++;
        end
      end
      wait_ports_idle();
      wait_ns(3000.0);
      if (model.responses_required() != 0)
        fail($sformatf("soft reset %0d: %0d accesses lost more than 48 cycles after it", soft_bits[b],
                       model.responses_required()));
      if (model.group_answered.exists(stream_group))
        $display("note: soft reset %0d, %0d of %0d accesses answered", soft_bits[b], model.group_answered[stream_group],
                 stream_addresses.size());
      model.forget_skippable();
      model.forget_optional();
      wait_ns(quiet_ns());
    end

    // configuration survives a soft reset, rst_n restores reset values
    for (int a = REG_CONTROL; a <= REG_SORT_TIMEOUT; a++)
      traffic.add_packet(1'b0, 6'(a), '0);
    traffic.add_packet(1'b0, REG_ID, '0);
    traffic.add_packet(1'b0, REG_TABLE_POINTER, '0);
    traffic.add_packet(1'b0, REG_MAP_POINTER, '0);
    commit();
    wait_outstanding(5000.0, "registers after reset");

    // exact again after the reset
    clear_counters();
    mixed_burst(40, 2, 8, all_modules);
    settle("after reset");
    check_counters("after reset");
  endtask

  // framing: R6
  task automatic test_framing();
    logic [31:0] taken [2];
    logic [31:0] dropped [2];
    int          sent [2];
    program_basic(POLICY_SPLIT, 50, 50);

    // valid gaps inside singles, a cut configuration packet, zero-energy words on port 1
    for (int w = 0; w < 40; w++)
      traffic.add_group($urandom_range(6, 4), 2, 6, all_modules, 120, 380, 500);
    traffic.launch();
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 6; k++) begin
        int at = 6 + 10 * k;
        traffic.items[p].insert(at, traffic.gap_item(ITEM_PARTIAL, 1 + k % 2));
        if (k == 2)
          traffic.items[p].insert(at + 1, traffic.gap_item(ITEM_IDLE, 4));
      end
      traffic.items[p].insert(80, traffic.gap_item(ITEM_IDLE, 1));
    end
    begin
      item_t cut = traffic.packet_item(1'b0, REG_CONTROL, '0);
      cut.kind = ITEM_PARTIAL;
      cut.beats = 2;
      traffic.items[0].insert(40, cut);
      for (int k = 0; k < 3; k++) begin
        item_t zero = traffic.packet_item(1'b0, REG_ID, '0);
        zero.packet.data = $urandom();
        zero.packet.write = k[0];
        traffic.items[1].insert(30 + 15 * k, zero);
        traffic.items[0].insert(31 + 15 * k, traffic.gap_item(ITEM_IDLE, 3));
      end
    end
    model.count(COUNT_DROPS0, 7, 7);
    model.count(COUNT_DROPS1, 6, 6);
    commit();
    settle("valid gaps");
    check_counters("valid gap counters");

    // random stall while records stream, keep one pair a window
    set_policy(POLICY_KEEP);
    stall_chance = 0.25;
    mixed_burst(60, 4, 8, all_modules);
    settle("random stall");
    stall_chance = 0.0;
    check_counters("random stall counters");

    // A table fill in line-rate traffic holds the calibration port, so both receive FIFOs fill.
    // Which singles are dropped is open, but every single is either taken or dropped.
    set_policy(POLICY_SPLIT);
    clear_counters();
    for (int w = 0; w < 16; w++)
      traffic.add_group(8, 2, 6, all_modules, 120, 380, 500, 1'b1);
    traffic.launch();
    traffic.items[0].insert(10, traffic.packet_item(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500)));
    traffic.items[1].insert(10, traffic.gap_item(ITEM_IDLE, 3));
    for (int p = 0; p < 2; p++) begin
      sent[p] = 0;
      foreach (traffic.items[p][k])
        if (traffic.items[p][k].kind == ITEM_SINGLE)
          sent[p]++;
    end
    commit();
    settle("full receive FIFOs");
    for (int p = 0; p < 2; p++) begin
      read_value(p == 0 ? REG_SINGLES0 : REG_SINGLES1, taken[p]);
      read_value(p == 0 ? REG_DROPS0 : REG_DROPS1, dropped[p]);
      $display("note: port %0d took %0d and dropped %0d of %0d singles during the fill", p, taken[p], dropped[p], sent[p]);
      if (taken[p] + dropped[p] != sent[p])
        fail($sformatf("port %0d: %0d taken and %0d dropped of %0d singles sent", p, taken[p], dropped[p], sent[p]));
      if (dropped[p] == 0)
        fail($sformatf("port %0d dropped nothing while the fill held the calibration port", p));
    end

    // exact again afterwards
    clear_counters();
    mixed_burst(30, 2, 8, all_modules);
    settle("after full FIFOs");
    check_counters("framing counters");
  endtask

  // long stall at the virus load, records beyond the pair FIFO dropped and counted: R4
  task automatic stall_phase();
    set_policy(POLICY_SPLIT);
    clear_counters();
    stall_request = 1'b1;
    for (int w = 0; w < 30; w++)
      traffic.add_group(8, 2, 4, all_modules, 120, 380, 500);
    traffic.launch();
    traffic.add_packet(1'b0, REG_ID, '0);
    traffic.add_packet(1'b0, REG_WINDOW_WIDTH, '0);
    commit();
    wait_ports_idle();
    wait_ns(4000.0);
    if (model.responses_required() < 2)
      fail("a response came while pair_stall was high");
    stall_request = 1'b0;
    settle_lossy("long stall");

    // responses on a full pair port at line rate: they pass, records give way, no single is lost
    for (int w = 0; w < 60; w++)
      traffic.add_group(8, 2, 4, all_modules, 120, 380, 500);
    traffic.launch();
    for (int k = 1; k <= 24; k++) begin
      traffic.items[0].insert(k * 9, traffic.packet_item(1'b0, REG_ID, '0));
      traffic.items[1].insert(k * 9, traffic.gap_item(ITEM_IDLE, 3));
    end
    commit();
    settle_lossy("responses at line rate");
  endtask

  task automatic settle_lossy(string what);
    wait_ports_idle();
    wait_ns(quiet_ns() + 2000.0);
    if (model.responses_required() != 0)
      fail($sformatf("%s: %0d responses missing", what, model.responses_required()));
    give_up_missing_records();
    model.forget_optional();
    check_counters(what);
  endtask

  // configuration: R5
  task automatic test_config();
    logic [31:0] value;
    logic [31:0] words [$];
    int          map_modules [$];

    // reset values of every address without side effects
    for (int a = 0; a < 64; a++)
      if (a != REG_TABLE_DATA && a != REG_MAP_DATA && a != REG_MBIST)
        traffic.add_packet(1'b0, 6'(a), '0);
    commit();
    wait_outstanding(10000.0, "reset values");
    read_value(REG_MBIST, value);
    if (value[17:16] != 2'b00)
      fail($sformatf("MBIST reads %08h after reset", value));

    // every register written with ones, a pattern and zeros
    for (int round = 0; round < 3; round++) begin
      for (int a = 0; a < 64; a++) begin
        logic [31:0] data = round == 0 ? 32'hFFFF_FFFF : round == 1 ? $urandom() : 32'd0;
        if (a == REG_TABLE_DATA || a == REG_TABLE_FILL || a == REG_MAP_DATA || a == REG_MAP_FILL
            || a == REG_SOFT_RESET || a == REG_MBIST)
          continue;
        if (a == REG_CONTROL)
          data = data & ~32'h4;
        traffic.add_packet(1'b1, 6'(a), data);
        traffic.add_packet(1'b0, 6'(a), '0);
      end
      commit();
      wait_outstanding(10000.0, "register patterns");
    end

    // table through its pointer, with the pointer wrapping
    traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'd0);
    for (int h = 0; h < 256; h++)
      traffic.add_packet(1'b1, REG_TABLE_DATA, $urandom());
    traffic.add_packet(1'b0, REG_TABLE_POINTER, '0);
    for (int h = 0; h < 256; h++)
      traffic.add_packet(1'b0, REG_TABLE_DATA, '0);
    traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'd250);
    for (int h = 0; h < 10; h++)
      traffic.add_packet(1'b1, REG_TABLE_DATA, $urandom());
    traffic.add_packet(1'b0, REG_TABLE_POINTER, '0);
    traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'd248);
    for (int h = 0; h < 16; h++)
      traffic.add_packet(1'b0, REG_TABLE_DATA, '0);
    commit();
    wait_outstanding(40000.0, "table access");
    traffic.add_packet(1'b1, REG_TABLE_FILL, 32'h1234_5678);
    commit();
    fill_wait();
    for (int k = 0; k < 8; k++) begin
      traffic.add_packet(1'b1, REG_TABLE_POINTER, $urandom_range(255));
      traffic.add_packet(1'b0, REG_TABLE_DATA, '0);
    end
    commit();
    wait_outstanding(5000.0, "table fill");

    // map through its pointer, both halves, with the pointer wrapping
    traffic.add_packet(1'b1, REG_MAP_POINTER, 32'd0);
    for (int h = 0; h < 512; h++)
      traffic.add_packet(1'b1, REG_MAP_DATA, $urandom());
    traffic.add_packet(1'b0, REG_MAP_POINTER, '0);
    for (int h = 0; h < 512; h++)
      traffic.add_packet(1'b0, REG_MAP_DATA, '0);
    traffic.add_packet(1'b1, REG_MAP_POINTER, 32'd508);
    for (int h = 0; h < 8; h++)
      traffic.add_packet(1'b1, REG_MAP_DATA, $urandom());
    traffic.add_packet(1'b0, REG_MAP_POINTER, '0);
    traffic.add_packet(1'b1, REG_MAP_POINTER, 32'd506);
    for (int h = 0; h < 10; h++)
      traffic.add_packet(1'b0, REG_MAP_DATA, '0);
    commit();
    wait_outstanding(80000.0, "map access");
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hA5C3_0F96);
    commit();
    fill_wait();
    for (int k = 0; k < 8; k++) begin
      traffic.add_packet(1'b1, REG_MAP_POINTER, $urandom_range(511));
      traffic.add_packet(1'b0, REG_MAP_DATA, '0);
    end
    commit();
    wait_outstanding(5000.0, "map fill");

    // counters count and clear on a write
    program_basic(POLICY_SPLIT, 50, 50);
    mixed_burst(20, 2, 8, all_modules);
    settle("counting");
    check_counters("counting");
    clear_counters();
    check_counters("cleared");

    // map write in mid-traffic on port 0 while port 1 carries singles: (5,9) goes out of view
    map_modules.push_back(5);
    map_modules.push_back(9);
    map_modules.push_back(20);
    for (int w = 0; w < 45; w++)
      traffic.add_group(6, 2, 6, map_modules, 120, 380, 500);
    traffic.launch();
    traffic.items[0].insert(70, traffic.packet_item(1'b1, REG_MAP_POINTER, 32'({7'd5, 1'b0, 1'b0})));
    traffic.items[0].insert(71, traffic.packet_item(1'b1, REG_MAP_DATA, ~(32'd1 << 9)));
    traffic.items[0].insert(72, traffic.packet_item(1'b1, REG_MAP_POINTER, 32'({7'd9, 1'b0, 1'b0})));
    traffic.items[0].insert(73, traffic.packet_item(1'b1, REG_MAP_DATA, ~(32'd1 << 5)));
    traffic.items[1].insert(90, traffic.gap_item(ITEM_IDLE, 12));
    commit(1'b1);
    settle("map write in traffic");
    if (response_ns[REG_MAP_DATA] > traffic.change_settled_ns)
      fail("map write answered after singles judged by the new map were sent");
    traffic.add_packet(1'b1, REG_MAP_POINTER, 32'({7'd5, 1'b0, 1'b0}));
    traffic.add_packet(1'b0, REG_MAP_DATA, '0);
    traffic.add_packet(1'b0, REG_MAP_DATA, '0);
    traffic.add_packet(1'b1, REG_MAP_POINTER, 32'({7'd9, 1'b0, 1'b0}));
    traffic.add_packet(1'b0, REG_MAP_DATA, '0);
    commit();
    wait_outstanding(5000.0, "map read back");

    // every lane must now refuse (5,9) and (9,5)
    map_modules.pop_back();
    mixed_burst(40, 8, 8, map_modules);
    settle("after map write");

    // table write in mid-traffic: half-module 10 gets an energy window that its singles miss
    for (int w = 0; w < 45; w++)
      traffic.add_group(6, 2, 6, map_modules, 250, 300, 500);
    for (int w = 0; w < 45; w++) begin
      void'(traffic.add_single(traffic.clock_ticks, {7'd5, 1'b0, 7'($urandom())}, 9'd280));
      void'(traffic.add_single(traffic.clock_ticks + 3, {7'd20, 1'b0, 7'($urandom())}, 9'd290));
      void'(traffic.add_single(traffic.clock_ticks + 6, {7'd5, 1'b0, 7'($urandom())}, 9'd270));
      traffic.clock_ticks += 500;
    end
    traffic.launch();
    traffic.items[0].insert(60, traffic.packet_item(1'b1, REG_TABLE_POINTER, 32'd10));
    traffic.items[0].insert(61, traffic.packet_item(1'b1, REG_TABLE_DATA, table_entry(0, 16, 200)));
    traffic.items[1].insert(80, traffic.gap_item(ITEM_IDLE, 6));
    commit(1'b1);
    settle("table write in traffic");
    if (response_ns[REG_TABLE_DATA] > traffic.change_settled_ns)
      fail("table write answered after singles judged by the new table were sent");
    traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'd10);
    traffic.add_packet(1'b0, REG_TABLE_DATA, '0);
    commit();
    wait_outstanding(5000.0, "table read back");
    for (int w = 0; w < 20; w++) begin
      void'(traffic.add_single(traffic.clock_ticks, {7'd5, 1'b0, 7'($urandom())}, 9'd280));
      void'(traffic.add_single(traffic.clock_ticks + 3, {7'd20, 1'b0, 7'($urandom())}, 9'd290));
      void'(traffic.add_single(traffic.clock_ticks + 6, {7'd5, 1'b1, 7'($urandom())}, 9'd270));
      traffic.clock_ticks += 500;
    end
    traffic.launch();
    commit();
    settle("after table write");
    check_counters("config counters");
  endtask

  // mbist: receivers discard singles while the engine owns the SRAMs
  task automatic test_mbist();
    logic [31:0] value;
    program_basic(POLICY_SPLIT, 50, 50);
    mixed_burst(20, 2, 8, all_modules);
    settle("before mbist");
    check_counters("before mbist");

    // a start without MBIST_SELECT does nothing
    write_register(REG_MBIST, 32'd1);
    wait_outstanding(5000.0, "start without select");
    read_value(REG_MBIST, value);
    if (value[17] !== 1'b0)
      fail($sformatf("MBIST busy without MBIST_SELECT (%08h)", value));

    select_mbist(1'b1);

    // singles are discarded, configuration packets still answered
    for (int k = 0; k < 200; k++) begin
      void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in($urandom_range(127)), 9'($urandom_range(380, 120))));
      traffic.clock_ticks += 3;
      if (k % 8 == 7)
        traffic.clock_ticks += 500;
    end
    traffic.launch();
    traffic.items[0].insert(10, traffic.packet_item(1'b1, REG_MBIST, 32'd1));
    traffic.items[0].insert(40, traffic.packet_item(1'b0, REG_ID, '0));
    commit(1'b0, 1'b0);
    wait_ports_idle();
    mbist_wait(value);
    if (value[8:0] != 0)
      fail($sformatf("MBIST fail bits %03h", value[8:0]));

    wait_ns(quiet_ns());
    select_mbist(1'b0);
    check_counters("singles discarded during mbist");

    // memory contents are lost: rewrite and run again
    program_basic(POLICY_SPLIT, 50, 50);
    mixed_burst(30, 2, 8, all_modules);
    settle("after mbist");
    check_counters("after mbist");
  endtask

  // poll until done, about 20,500 core cycles for the eight macros
  task automatic mbist_wait(output logic [31:0] value);
    real deadline = $realtime + 400000.0;
    real polled_from = $realtime;
    real length;
    value = '0;
    while (!value[16] && $realtime < deadline) begin
      wait_ns(5000.0);
      read_value(REG_MBIST, value);
      if (!value[16] && !value[17])
        fail($sformatf("MBIST neither busy nor done (%08h)", value));
    end
    length = ($realtime - polled_from) / core_period_ns;
    $display("note: MBIST reads %08h after about %0d core cycles", value, int'(length));
    if (length < 15000.0 || length > 32000.0)
      fail($sformatf("MBIST took about %0d core cycles", int'(length)));
    if (!value[16])
      fail("MBIST not done");
    if (value[17])
      fail("MBIST still busy when done");
  endtask

  // mbist_fault: the macro model named by +sram_fault reads one data bit as 0, and the fail
  // bits read through packets must name that macro alone (+mbist_fail, hex)
  task automatic test_mbist_fault();
    logic [31:0] value;
    logic [31:0] expected = 32'd0;
    if (!$value$plusargs("mbist_fail=%h", expected) || expected == 0)
      fail("no fail bits given with +mbist_fail");
    program_basic(POLICY_SPLIT, 50, 50);
    mixed_burst(10, 2, 8, all_modules);
    settle("before mbist");
    select_mbist(1'b1);

    write_register(REG_MBIST, 32'd1);
    wait_outstanding(5000.0, "MBIST start");
    if (response_value[REG_MBIST][17] !== 1'b1)
      fail($sformatf("MBIST not busy in the response to its start (%08h)", response_value[REG_MBIST]));
    mbist_wait(value);
    if (value[8:0] != expected[8:0])
      fail($sformatf("MBIST fail bits %03h, expected %03h", value[8:0], expected[8:0]));

    // the fail bits stay until a core reset clears them with done
    read_value(REG_MBIST, value);
    if (value[8:0] != expected[8:0] || !value[16])
      fail($sformatf("MBIST reads %08h on a second read", value));
    write_register(REG_SOFT_RESET, 32'd1);
    model.core_reset();
    sys_cycles(100);
    read_value(REG_MBIST, value);
    if (value != 0)
      fail($sformatf("MBIST reads %08h after a core soft reset", value));
    select_mbist(1'b0);
    check_counters("after the failing mbist");
  endtask

  // MBIST_SELECT only changes with the engine idle and no single in flight
  task automatic select_mbist(bit on);
    if (traffic.port_beats[0].size() != 0 || traffic.port_beats[1].size() != 0 || $realtime - last_single_ns < quiet_ns())
      fail("MBIST_SELECT changed with singles in flight");
    write_register(REG_CONTROL, (model.setup.control & ~32'h4) | (on ? 32'h4 : 32'h0));
    wait_outstanding(5000.0, "MBIST_SELECT");
    sys_cycles(10);
  endtask

  // test_mode with scan_en low, as in capture: the reset synchronizers pass rst_n straight through
  // and pair_data[7:0] carries the scan outputs, so records are compared on the other bits
  task automatic test_test_mode();
    #(2.0);
    rst_n = 1'b0;
    test_mode = 1'b1;
    model.hard_reset();
    model.visible = 48'hFF00_FF00_FF00;
    sys_cycles(8);
    @(posedge clk_sys);
    #(12.0);
    rst_n = 1'b1;
    sys_cycles(4);

    program_basic(POLICY_SPLIT, 50, 50);
    mixed_burst(20, 2, 8, all_modules);
    settle("test mode");
    check_counters("test mode counters");

    // the soft pulse does not reach the core logic in test_mode, so the flush runs and the
    // counters are kept
    write_register(REG_SOFT_RESET, 32'd1);
    sys_cycles(100);
    check_counters("counters after a core soft reset in test mode");
    mixed_burst(20, 2, 8, all_modules);
    settle("after the soft reset in test mode");
    check_counters("test mode counters after traffic");
  endtask

  // watchdog
  real watchdog_ns = 1000000.0;
  initial begin
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %.0f ns in test %s", watchdog_ns, test_name);
    $finish;
  end

  initial begin
    int seed;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    model = new();
    traffic = new(model, core_period_ns);
    for (int a = 0; a < 64; a++) begin
      response_value[a] = '0;
      response_ns[a] = 0.0;
      response_seen[a] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("note: test %s, clk_core %.3f ns", test_name, core_period_ns);

    apply_reset();
    sys_cycles(4);
    started = 1'b1;
  end

  // one process a test keeps each one's code apart
  function automatic void finish_run();
    if (model.required_total != 0)
      fail($sformatf("%0d pair records never came", model.required_total));
    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "policies") begin
      test_policies();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reorder") begin
      test_reorder();
      finish_run();
    end
  end

  initial begin
    int kind;
    wait (started);
    kind = test_name == "reset_core" ? 1 : test_name == "reset_sys" ? 2 : 0;
    if (test_name inside {"reset_hard", "reset_pin", "reset_core", "reset_sys"}) begin
      test_reset(kind);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "framing") begin
      test_framing();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "test_mode") begin
      test_test_mode();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (!(test_name inside {"workload", "latency", "policies", "reorder", "reset_hard", "reset_pin", "reset_core",
                            "reset_sys", "framing", "config", "mbist", "mbist_fault", "test_mode"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
