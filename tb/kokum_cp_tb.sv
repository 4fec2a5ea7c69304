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
  real     last_pair_ns = 0.0;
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
    last_pair_ns = $realtime;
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
    if (model.setup.idle_timeout != 0)
      model.discard_order();
  endtask

  // records still missing have been reported, and the next case is judged without them
  task automatic settle_case(string what);
    settle(what);
    void'(model.give_up_missing());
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
    traffic.add_packet(1'b0, REG_ORDER_ERRORS, '0);
    commit();
    wait_outstanding(5000.0, what);
    $display("note: ORDER_ERRORS %0d at %s", response_value[REG_ORDER_ERRORS], what);
  endtask

  task automatic clear_counters();
    for (int address = REG_SINGLES0; address <= REG_RECORD_DROPS; address++)
      traffic.add_packet(1'b1, 6'(address), '0);
    traffic.add_packet(1'b1, REG_ORDER_ERRORS, '0);
    commit();
    wait_outstanding(5000.0, "counter clear");
  endtask

  // descents counted by the bench, against the model and the chip
  task automatic expect_order_errors(int expected, string why);
    logic [31:0] value;
    if (model.count_low[COUNT_ORDER_ERRORS] != expected || model.count_high[COUNT_ORDER_ERRORS] != expected)
      fail($sformatf("the model counts %0d to %0d descents where the bench counts %0d (%s)",
                     model.count_low[COUNT_ORDER_ERRORS], model.count_high[COUNT_ORDER_ERRORS], expected, why));
    read_value(REG_ORDER_ERRORS, value);
    $display("note: ORDER_ERRORS %0d, expected %0d: %s", value, expected, why);
    if (value != expected)
      fail($sformatf("ORDER_ERRORS reads %0d, expected %0d: %s", value, expected, why));
  endtask

  int descents = 0;

  task automatic clear_order_errors();
    write_register(REG_ORDER_ERRORS, 0);
    wait_outstanding(5000.0, "ORDER_ERRORS clear");
    descents = 0;
  endtask

  // One port sends a single and the other port singles at the given steps from its time,
  // SORT_TIMEOUT + 20 cycles past the lone burst bound for a burst of one (n = 0), which is 10
  // cycles beyond the span where either order can occur. The first single's port sends nothing
  // after it, so its wait W is SORT_TIMEOUT + 2, or at most 4 under SORT_SPAN 0. The late singles
  // leave the merge behind the first and join its window.
  task automatic late_singles(string what, int burst_port, int steps [$]);
    real    timeout = real'(model.setup.sort_timeout);
    real    wait_first = timeout + 2.0;
    real    bound;
    int     delay;
    longint raw = traffic.clock_ticks;
    if (model.setup.sort_span == 0 && wait_first > 4.0)
      wait_first = 4.0;
    bound = real'(model.setup.merge_holdoff) - timeout + wait_first - 7.0;
    delay = int'($ceil((bound + timeout + 20.0) * core_period_ns / SYS_PERIOD_NS));
    if (real'(delay + 3 * steps.size()) * SYS_PERIOD_NS / core_period_ns + 20.0 > real'(model.setup.idle_timeout))
      fail($sformatf("late single at %0d clk_sys would meet the IDLE_TIMEOUT close", delay));
    void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127, 8)), 9'd200, burst_port));
    foreach (steps[k])
      traffic.mark_late(traffic.add_single(raw + steps[k], traffic.crystal_in($urandom_range(127, 8)), 9'(220 + k), 1 - burst_port));
    traffic.clock_ticks += 100000;
    traffic.launch();
    traffic.items[1 - burst_port].push_front(traffic.gap_item(ITEM_IDLE, delay));
    commit();
    settle(what);
  endtask

  // one descent, a late single 2 ticks before port 0's
  task automatic late_pair(string what);
    int steps [$];
    steps.push_back(-2);
    late_singles(what, 0, steps);
  endtask

  // a pause of IDLE_TIMEOUT and 20 core cycles at the pins closes the open window
  task automatic pause_past_idle_timeout();
    wait_ports_idle();
    sys_cycles(int'($ceil(real'(model.setup.idle_timeout + 20) * core_period_ns / SYS_PERIOD_NS)));
    model.discard_order();
  endtask

  // next time in the upper half of the 24-bit range, 0xC00000 in the low bits
  function automatic longint upper_half_ticks(longint ticks);
    return ((ticks >> 24) + 1) * 64'h100_0000 + 64'hC0_0000;
  endfunction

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

    upper_half_phase();
    stall_phase();
  endtask

  // A single 2^23 + 2 ticks after the opener of an open window, with nothing between them, is
  // merged behind it and reads as earlier, so it is one descent. After a pause longer than
  // IDLE_TIMEOUT the same step is not compared.
  task automatic upper_half_phase();
    clear_order_errors();
    for (int w = 0; w < 2; w++) begin
      longint raw = traffic.clock_ticks;
      void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127)), 9'd200, 0));
      void'(traffic.add_single(raw + 64'h80_0002, traffic.crystal_in($urandom_range(127)), 9'd210, 0));
      traffic.clock_ticks = raw + 64'h80_0002 + 100000;
      traffic.launch();
      // 30 clk_sys: the opener has left its sorting queue, and its window is still open
      traffic.items[0].insert(1, traffic.gap_item(ITEM_IDLE, 30));
      commit();
      settle("2^23 + 2 after the opener");
      descents++;
      expect_order_errors(descents, "one more, the single 2^23 + 2 ticks after the opener that it follows");
    end

    for (int w = 0; w < 2; w++) begin
      longint raw = traffic.clock_ticks;
      void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127)), 9'd200, 0));
      traffic.launch();
      commit();
      pause_past_idle_timeout();
      void'(traffic.add_single(raw + 64'h80_0002 + 64'(w) * 64'h3F_0000, traffic.crystal_in($urandom_range(127)), 9'd210, w));
      traffic.clock_ticks = raw + 64'h100_0000;
      traffic.launch();
      commit();
      settle("upper half step after a pause");
      expect_order_errors(descents, "none more, the upper half step after a pause longer than IDLE_TIMEOUT");
    end
    check_counters("upper half steps");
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
    late_run_phase();
    check_counters("late single counters");
    idle_close_phase();
    lone_bound_timeout_phase();
    lone_backlog_phase();
    quiet_interval_phase();
    quiet_backlog_phase();
    line_rate_offset_phase();
    line_rate_offset_blocks_phase();
    packet_behind_fill_phase();
    single_behind_packet_phase();
    backlog_last_single_phase();
    held_single_phase();
    untimed_queue_phase();
    deadline_slot_phase();
  endtask

  // A late single that finds the window closed by IDLE_TIMEOUT opens a window of its own and is
  // not counted, and one that joins the window is counted. Two table fills line the singles up:
  // port 0's is looked up when the first fill ends and port 1's, 200 ticks earlier, when the
  // second ends, so each step of IDLE_TIMEOUT moves the close by one core cycle against the late
  // single whatever the clock phase. No pair is accepted at a time difference of 200, so the
  // join shows in WINDOWS alone.
  task automatic idle_close_phase();
    int          low = 200;
    int          high = 328;
    int          timeout;
    logic [31:0] windows;
    logic [31:0] count;

    write_register(REG_SORT_TIMEOUT, 24);
    write_register(REG_MERGE_HOLDOFF, 60);
    wait_outstanding(5000.0, "idle close setup");

    // smallest IDLE_TIMEOUT at which the late single joins
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      idle_close_trial(middle, windows, count);
      if (windows != 0)
        high = middle;
      else
        low = middle;
    end
    timeout = high;

    for (int step = -2; step <= 2; step++) begin
      idle_close_trial(timeout + step, windows, count);
      $display("note: IDLE_TIMEOUT %0d: WINDOWS %0d, ORDER_ERRORS %0d", timeout + step, windows, count);
      if (windows != (step >= 0))
        fail($sformatf("IDLE_TIMEOUT %0d: WINDOWS %0d, not monotonic in IDLE_TIMEOUT", timeout + step, windows));
    end
    $display("note: the late single joins from IDLE_TIMEOUT %0d", timeout);

    clear_counters();
    check_counters("idle close counters");
  endtask

  task automatic idle_close_trial(int timeout, output logic [31:0] windows, output logic [31:0] count);
    longint raw = traffic.clock_ticks;
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'(timeout));
    traffic.add_packet(1'b1, REG_WINDOWS, '0);
    traffic.add_packet(1'b1, REG_ORDER_ERRORS, '0);
    commit();
    wait_outstanding(5000.0, "idle close trial");

    // the singles are judged here, not by the model
    void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127, 8)), 9'd200, 0));
    void'(traffic.add_single(raw - 200, traffic.crystal_in($urandom_range(127, 8)), 9'd220, 1));
    traffic.clock_ticks += 100000;
    traffic.launch();
    traffic.items[0].push_front(traffic.packet_item(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500)));
    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500)));
    traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, 113));
    commit(1'b0, 1'b0);
    wait_ns(512.0 * core_period_ns);
    settle("late single at the IDLE_TIMEOUT close");
    read_value(REG_WINDOWS, windows);
    read_value(REG_ORDER_ERRORS, count);
    if (count != windows)
      fail($sformatf("IDLE_TIMEOUT %0d: the late single %s the window but ORDER_ERRORS reads %0d", timeout,
                     windows != 0 ? "joins" : "does not join", count));
  endtask

  // Port 0 sends a lone burst of eleven singles at line rate, four at offset 0 and then j0 to j6,
  // 50 ticks apart, of which j0 has +160 and j6 -160. The merge holds the burst once, so j6 is
  // merged between j2 and j3 and opens the first split record with j3.
  task automatic lone_backlog_phase();
    longint      raw = traffic.clock_ticks;
    logic [14:0] crystals [7];
    logic [47:0] first;

    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd160);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'd65);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd200);
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd500);
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'd400);
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd8191);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(POLICY_SPLIT));
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF);
    traffic.add_packet(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500));
    traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'd4);
    traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(160, 16, 500));
    traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(-160, 16, 500));
    commit();
    fill_wait();
    clear_counters();

    for (int i = 0; i < 4; i++)
      void'(traffic.add_single(raw + 50 * i, traffic.crystal_in($urandom_range(127, 8)), 9'd200, 0));
    foreach (crystals[j]) begin
      crystals[j] = traffic.crystal_in($urandom_range(127, 8));
      if (j == 0)
        crystals[j] = {7'd2, 1'b0, 7'($urandom())};
      if (j == 6)
        crystals[j] = {7'd2, 1'b1, 7'($urandom())};
      void'(traffic.add_single(raw + 2000 + 50 * j, crystals[j], 9'(210 + j), 0));
    end
    traffic.clock_ticks += 100000;
    traffic.launch();
    commit();
    first = pair_record(crystals[6], crystals[3], 10, 7);
    if (!model.required.exists(first))
      fail($sformatf("the model does not expect %012h, j6 and j3 of a window of seven", first));
    settle_case("lone backlog");
    check_counters("lone backlog counters");
  endtask

  // A lone burst of sixteen singles on port 0 at line rate, and exactly a quiet interval after it
  // a write of TIME_LIMIT 0. Every record of the burst must be out by then, since any pair scored
  // after the write is refused.
  task automatic quiet_interval_phase();
    longint times [$];

    // eight windows of two
    for (int i = 0; i < 16; i++)
      times.push_back(100 * (i / 2) + 5 * (i % 2));
    quiet_interval_trial("eight windows of two", 800, 10, times, 8, 2);

    // one window of eight among windows of one
    times.delete();
    for (int i = 0; i < 16; i++)
      times.push_back(i < 6 ? 1000 * i : i < 14 ? 8000 + 10 * (i - 6) : 12000 + 1000 * i);
    quiet_interval_trial("one window of eight", 402, 100, times, 4, 8);
  endtask

  task automatic quiet_interval_trial(string what, int idle_timeout, int width, longint times [$], int records, int size);
    longint raw = traffic.clock_ticks;
    real    quiet;
    real    deadline;
    int     last;
    int     expected = 0;

    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd0);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'd12);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd400);
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'(idle_timeout));
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'(width));
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd8191);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(POLICY_SPLIT));
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF);
    traffic.add_packet(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500));
    commit();
    fill_wait();
    clear_counters();
    quiet = quiet_ns();

    foreach (times[i])
      last = traffic.add_single(raw + times[i], traffic.crystal_in($urandom_range(127, 8)), 9'(200 + i), 0);
    traffic.clock_ticks += 100000;
    traffic.launch();
    // the packet's first beat is the first clk_sys beat at least Q after the last beat of the burst
    traffic.items[0].push_back(traffic.gap_item(ITEM_IDLE, int'($ceil(quiet / SYS_PERIOD_NS)) - 1));
    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_TIME_LIMIT, '0));
    commit();
    foreach (model.required[record])
      if (record[2:0] == 3'(size - 1))
        expected += model.required[record];
    if (expected != records)
      fail($sformatf("%s: the model expects %0d records of size %0d, not %0d", what, expected, size, records));

    // Q is timed from the last beat of the burst as driven on rx0_data, to the third beat of each
    // record as sampled on pair_data. A record written at the end of Q takes 4 clk_sys more for the
    // pair FIFO crossing and the transmitter and 2 for its later beats, and 2 are left as margin.
    while (!sent_ns.exists(last))
      @(posedge clk_sys);
    deadline = sent_ns[last] + quiet + 8.0 * SYS_PERIOD_NS;
    wait_ns(deadline - $realtime);
    if (model.required_total != 0)
      fail($sformatf("%s: %0d of %0d records not out within Q (%.0f ns) of the last single:%s", what,
                     model.required_total, records, quiet, model.describe_missing(4)));
    settle_case(what);
    check_counters($sformatf("%s counters", what));
  endtask

  // Port 0 sends seventeen singles at line rate, 60 ticks apart, and backs its sorting queue up.
  // Port 1 sends one single, S1. The backlog is held to Q as well, and a write of TIME_LIMIT 0
  // exactly Q after the last single refuses any pair scored later.
  task automatic quiet_backlog_phase();
    // S1 30 ticks after the first single, its last beat 11 clk_sys after that single's
    quiet_backlog_trial("backlog with a single of the other port", 399, 120, 30, 11);

    // S1 30 ticks after the last single, its last beat in the same cycle
    quiet_backlog_trial("a single of the other port behind the backlog", 60, 100, 990, 48);
  endtask

  task automatic quiet_backlog_trial(string what, int sort_timeout, int width, int step, int delay);
    longint raw = traffic.clock_ticks;
    real    quiet;
    real    deadline;
    real    last_ns;
    int     last;
    int     other;

    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd200);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'(sort_timeout));
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd400);
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd401);
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'(width));
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd8191);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(POLICY_SPLIT));
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF);
    traffic.add_packet(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500));
    commit();
    fill_wait();
    clear_counters();
    quiet = quiet_ns();

    for (int i = 0; i < 17; i++)
      last = traffic.add_single(raw + 60 * i, traffic.crystal_in($urandom_range(127, 8)), 9'(200 + i), 0);
    other = traffic.add_single(raw + step, traffic.crystal_in($urandom_range(127, 8)), 9'd250, 1);
    traffic.clock_ticks += 100000;
    traffic.launch();
    traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, delay));
    traffic.items[0].push_back(traffic.gap_item(ITEM_IDLE, int'($ceil(quiet / SYS_PERIOD_NS)) - 1));
    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_TIME_LIMIT, '0));
    commit();
    if (model.required_total == 0)
      fail($sformatf("%s: the model expects no records", what));

    // Timed as in the quiet interval trials, from the last beat of the last single on rx_data to
    // the third beat of each record on pair_data. The same 8 clk_sys are allowed for the pair FIFO
    // crossing, the transmitter, the two later beats and margin.
    while (!sent_ns.exists(last) || !sent_ns.exists(other))
      @(posedge clk_sys);
    last_ns = sent_ns[last] > sent_ns[other] ? sent_ns[last] : sent_ns[other];
    deadline = last_ns + quiet + 8.0 * SYS_PERIOD_NS;
    wait_ns(deadline - $realtime);
    if (model.required_total != 0)
      fail($sformatf("%s: %0d records not out within Q (%.0f ns) of the last single:%s", what,
                     model.required_total, quiet, model.describe_missing(4)));
    settle_case(what);
    $display("note: %s: last record %.0f clk_core after the last single, Q %.0f", what,
             (last_pair_ns - last_ns) / core_period_ns, quiet / core_period_ns);
    check_counters($sformatf("%s counters", what));
  endtask

  localparam int LINE_RATE_SEED = 4;

  // Both ports at line rate with offsets of +200, -200 and 0, close to the 210-tick limit of the
  // settings rules. Eight singles of a port span at least 415 ticks of raw time, and the seven
  // that advance it by 400 ticks take 58.8 core cycles, under SORT_TIMEOUT.
  task automatic line_rate_offset_phase();
    int     offsets [3] = '{200, -200, 0};
    longint base = traffic.clock_ticks;

    // the draw has its own seed, so that it does not move with the phases ahead of it
    void'($urandom(LINE_RATE_SEED));
    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd200);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'd69);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd129);
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd398);
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'($urandom_range(150, 20)));
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd8191);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(POLICY_SPLIT));
    traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'd0);
    for (int h = 0; h < 256; h++)
      traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(offsets[$urandom_range(2)], 1, 511));

    // four map bits in five
    traffic.add_packet(1'b1, REG_MAP_POINTER, 32'd0);
    for (int w = 0; w < 512; w++) begin
      logic [31:0] bits;
      for (int b = 0; b < 32; b++)
        bits[b] = $urandom_range(4) != 0;
      traffic.add_packet(1'b1, REG_MAP_DATA, bits);
    end
    commit();
    wait_outstanding(10000.0, "line-rate offset setup");
    clear_counters();

    for (int k = 0; k < 600; k++) begin
      void'(traffic.add_single(base + 60 * k + $urandom_range(5), 15'($urandom()), 9'($urandom_range(511, 1)), 0));
      void'(traffic.add_single(base + 30 + 60 * k + $urandom_range(5), 15'($urandom()), 9'($urandom_range(511, 1)), 1));
    end
    traffic.clock_ticks = base + 60 * 600 + 100000;
    traffic.launch();
    commit();
    settle_case("line-rate offsets");
    expect_order_errors(0, "none, both ports at line rate within the settings rules");
    check_counters("line-rate offset counters");
  endtask

  // Both ports at line rate, offset +A on every even half-module and -A on every odd one. Port 0
  // changes kind every B singles and port 1 takes the other kind, so the two ports swap offsets in
  // opposite phase. The settings rules hold. Eight singles of a port span 420 ticks, more than
  // 2 x SORT_SPAN. Two singles of a port less than 2 x SORT_SPAN apart end their last beats at most
  // six intervals (50.4 core cycles) apart, under SORT_TIMEOUT, and SORT_TIMEOUT < MERGE_HOLDOFF <
  // IDLE_TIMEOUT. A single that comes after one of the other port but sorts ahead of it trails it by
  // seven intervals (58.8 core cycles) at most, inside the lone burst bound of 99 cycles or more.
  task automatic line_rate_offset_blocks_phase();
    line_rate_offset_blocks_trial(150, 6, 55, 115, 370);
    line_rate_offset_blocks_trial(200, 6, 69, 129, 398);
    line_rate_offset_blocks_trial(200, 7, 69, 129, 398);
  endtask

  task automatic line_rate_offset_blocks_trial(int offset, int block, int sort_timeout, int merge_holdoff,
                                               int idle_timeout);
    string       what = $sformatf("line-rate offset blocks, A %0d, B %0d", offset, block);
    longint      raw = traffic.clock_ticks;
    logic [31:0] singles [2];
    logic [31:0] drops [2];

    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'(offset));
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'(sort_timeout));
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'(merge_holdoff));
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'(idle_timeout));
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'd50);
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd8191);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(POLICY_SPLIT));
    traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'd0);
    for (int h = 0; h < 256; h++)
      traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(h % 2 == 0 ? offset : -offset, 1, 511));
    // Three map bits in four keep the records near three quarters of the pair port's rate. With
    // an all-accept map, blocks of seven give 294 records in the time of 300.
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'h7777_7777);
    commit();
    fill_wait();
    clear_counters();

    // Crystals follow k rather than a draw, so that the phases after this one keep their draws.
    for (int k = 0; k < 300; k++) begin
      bit odd = (k / block) % 2;
      void'(traffic.add_single(raw + 60 * k, {7'(k), odd, 7'(k / 128)}, 9'd200, 0));
      void'(traffic.add_single(raw + 30 + 60 * k, {7'(k + 64), !odd, 7'(k / 128)}, 9'd210, 1));
    end
    traffic.clock_ticks = raw + 60 * 300 + 100000;
    traffic.launch();
    commit();
    settle_case(what);

    // held to the traffic, since the model predicts no drop
    read_value(REG_SINGLES0, singles[0]);
    read_value(REG_SINGLES1, singles[1]);
    read_value(REG_DROPS0, drops[0]);
    read_value(REG_DROPS1, drops[1]);
    $display("note: %s: SINGLES0 %0d, SINGLES1 %0d, DROPS0 %0d, DROPS1 %0d", what, singles[0], singles[1],
             drops[0], drops[1]);
    if (drops[0] != 0 || drops[1] != 0)
      fail($sformatf("%s: DROPS0 %0d and DROPS1 %0d, expected 0 and 0", what, drops[0], drops[1]));
    if (singles[0] != 300 || singles[1] != 300)
      fail($sformatf("%s: SINGLES0 %0d and SINGLES1 %0d, expected 300 and 300", what, singles[0], singles[1]));
    expect_order_errors(0, $sformatf("none, %s", what));
    check_counters($sformatf("%s counters", what));
  endtask

  // Port 0 sends S0 and behind it, at line rate, a MAP_FILL and two reads. The fill writes the map's
  // own contents, so S0 and S1 score alike before and after it. The second read waits at the fifo
  // head for the whole fill, and S0 must still leave its sorting queue on SORT_TIMEOUT. Otherwise
  // port 1's S1, 10 ticks later, is merged alone and both close as windows of one.
  task automatic packet_behind_fill_phase();
    longint      raw = traffic.clock_ticks;
    logic [14:0] first = traffic.crystal_in($urandom_range(127, 8));
    logic [14:0] second = traffic.crystal_in($urandom_range(127, 8));
    logic [47:0] record = pair_record(first, second, 10, 2);

    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd200);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'd80);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd120);
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd160);
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'd30);
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd8191);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(POLICY_SPLIT));
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF);
    traffic.add_packet(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500));
    commit();
    fill_wait();
    clear_counters();

    void'(traffic.add_single(raw, first, 9'd200, 0));
    void'(traffic.add_single(raw + 10, second, 9'd210, 1));
    traffic.clock_ticks += 100000;
    traffic.launch();
    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF));
    traffic.items[0].push_back(traffic.packet_item(1'b0, REG_ID, '0));
    traffic.items[0].push_back(traffic.packet_item(1'b0, REG_CONTROL, '0));
    // S1's last beat 2 clk_sys (5.6 clk_core) after S0's
    traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, 2));
    commit();
    if (model.required_total != 1 || !model.required.exists(record))
      fail($sformatf("the model does not expect %012h alone, S0 and S1 in a window of two", record));
    settle_case("packet behind a fill");
    expect_order_errors(0, "none, S0 leaves its sorting queue during the fill");
    check_counters("packet behind a fill counters");
  endtask

  // Port 0 sends A, 22 reads of ID and B back to back while pair_stall is high, and port 1 is
  // silent. The responses fill the pair FIFO, so a later read waits at port 0's FIFO head with B
  // behind it. B's corrected time is 340 ticks before A's, and A must stay in its sorting queue
  // until B has passed the packets, however long the stall lasts.
  task automatic single_behind_packet_phase();
    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd200);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'd250);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd300);
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd700);
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'd400);
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd8191);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(POLICY_SPLIT));
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF);
    traffic.add_packet(1'b1, REG_TABLE_FILL, table_entry(0, 1, 511));
    traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'h10);
    traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(200, 1, 511));
    traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(-200, 1, 511));
    commit();
    fill_wait();

    // stall released while B still waits behind the reads, and after A's window would have closed
    single_behind_packet_trial("single behind waiting packets, stall 400", 400);
    single_behind_packet_trial("single behind waiting packets, stall 1500", 1500);
  endtask

  task automatic single_behind_packet_trial(string what, int stall_cycles);
    longint      raw = traffic.clock_ticks;
    logic [14:0] crystal_a = 15'h0800;
    logic [14:0] crystal_b = 15'h0880;
    logic [47:0] record = pair_record(crystal_b, crystal_a, 340, 2);
    int          single_b;

    clear_counters();
    stall_request = 1'b1;
    sys_cycles(2);

    void'(traffic.add_single(raw, crystal_a, 9'd200, 0));
    single_b = traffic.add_single(raw + 60, crystal_b, 9'd210, 0);
    traffic.clock_ticks += 100000;
    traffic.launch();
    for (int k = 0; k < 22; k++)
      traffic.items[0].insert(1, traffic.packet_item(1'b0, REG_ID, '0));
    commit();
    if (model.required_total != 1 || !model.required.exists(record))
      fail($sformatf("%s: the model does not expect %012h alone, B ahead of A in a window of two", what, record));

    while (!sent_ns.exists(single_b))
      @(posedge clk_sys);
    wait_ns(sent_ns[single_b] + real'(stall_cycles) * core_period_ns - $realtime);
    stall_request = 1'b0;

    settle_case(what);
    expect_order_errors(0, $sformatf("none, B leaves the merge ahead of A (%s)", what));
    check_counters($sformatf("%s counters", what));
  endtask

  // Port 1 is silent. Port 0 sends S0 to S8, which the merge holds and which fill the sorting queue,
  // and after a pause S9 to S16, which wait in the receive FIFO until the hold ends. S16 (+200) is
  // the backlog's last single and keeps the deadline of its stamp. U (-200) follows it by 60 ticks
  // of raw time, is 340 ticks earlier in corrected time and must leave the merge ahead of it. U's
  // corrected time also lies between S13 and S14, so it joins the window of S9 to S15 and S16 is
  // left alone.
  task automatic backlog_last_single_phase();
    longint      raw = traffic.clock_ticks;
    logic [14:0] crystals [18];
    int          singles [18];
    int          delay;
    real         after_s14;
    real         after_s16;
    logic [47:0] record;

    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd200);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'd390);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd400);
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd800);
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'd400);
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd8191);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(POLICY_SPLIT));
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF);
    traffic.add_packet(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500));
    traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'h10);
    traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(200, 16, 500));
    traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(-200, 16, 500));
    commit();
    fill_wait();
    clear_counters();

    // S0 to S16 at line rate, raw time running on through a pause of 34 singles
    for (int i = 0; i < 17; i++) begin
      int slot = i < 9 ? i : i + 34;
      crystals[i] = i == 16 ? {7'd8, 1'b0, 7'($urandom())} : traffic.crystal_in($urandom_range(127, 9));
      singles[i] = traffic.add_single(raw + 60 * slot, crystals[i], 9'(200 + i), 0);
    end
    crystals[17] = {7'd8, 1'b1, 7'($urandom())};
    singles[17] = traffic.add_single(raw + 60 * 51, crystals[17], 9'd250, 0);
    traffic.clock_ticks += 100000;
    traffic.launch();

    // S16's last beat 420 clk_core after S0's, about 30 before the hold ends
    traffic.items[0].insert(9, traffic.gap_item(ITEM_IDLE, 102));

    // S14 is the earliest single with a later corrected time than U's, so U's last beat goes on the
    // latest clk_sys edge less than SORT_TIMEOUT after S14's. S14 ends 6 clk_sys before S16.
    delay = int'($ceil(real'(model.setup.sort_timeout) * core_period_ns / SYS_PERIOD_NS)) - 1 - 6 - 3;
    traffic.items[0].insert(18, traffic.gap_item(ITEM_IDLE, delay));
    commit();
    record = pair_record(crystals[17], crystals[14], 20, 8);
    if (!model.required.exists(record))
      fail($sformatf("the model does not expect %012h, U and S14 in a window of eight", record));

    while (!sent_ns.exists(singles[17]))
      @(posedge clk_sys);
    after_s14 = (sent_ns[singles[17]] - sent_ns[singles[14]]) / core_period_ns;
    after_s16 = (sent_ns[singles[17]] - sent_ns[singles[16]]) / core_period_ns;
    $display("note: U %.1f clk_core after S16 and %.1f after S14, SORT_TIMEOUT %0d, record %012h", after_s16,
             after_s14, model.setup.sort_timeout, record);
    if (after_s14 >= real'(model.setup.sort_timeout) || after_s16 >= real'(model.setup.sort_timeout))
      fail("U comes SORT_TIMEOUT or more after a single that it must precede");

    settle_case("last single of a backlog");
    expect_order_errors(0, "none, U leaves the merge ahead of S16");
    check_counters("last single of a backlog counters");
  endtask

  // One port backs up behind seventeen singles at line rate, and the other port's P (+200) ends in
  // the same cycle as the seventeenth. P then waits at the merge for the backlog to drain. L (-200)
  // follows on the backed-up port 300 clk_core after the seventeenth single, inside the lone burst
  // bound counted from P and 400 ticks of raw time after it, and is 30 ticks earlier than P. P must
  // wait for L. Each port takes each role.
  task automatic held_single_phase();
    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd200);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'd60);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd400);
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd401);
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'd100);
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd8191);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(POLICY_SPLIT));
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF);
    traffic.add_packet(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500));
    traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'h10);
    traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(200, 16, 500));
    traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(-200, 16, 500));
    commit();
    fill_wait();

    // the second trial meets the core cycle counter, which stamps the singles, at another phase
    held_single_trial("held single of port 1", 0, 0);
    held_single_trial("held single of port 1, 2100 cycles later", 2100, 0);
    held_single_trial("held single of port 0", 0, 1);
    held_single_trial("held single of port 0, 2100 cycles later", 2100, 1);
  endtask

  task automatic held_single_trial(string what, int shift, int backlog);
    longint      raw = traffic.clock_ticks;
    logic [14:0] crystal_p = {7'd8, 1'b0, 7'($urandom())};
    logic [14:0] crystal_l = {7'd8, 1'b1, 7'($urandom())};
    logic [47:0] record = pair_record(crystal_l, crystal_p, 30, 2);
    real         bound = real'(model.setup.merge_holdoff) - 5.0;
    real         quiet;
    real         deadline;
    real         after_last;
    real         after_held;
    int          gap = int'($floor(300.0 * core_period_ns / SYS_PERIOD_NS)) - 3;
    int          last;
    int          held;
    int          late;

    clear_counters();
    quiet = quiet_ns();
    for (int i = 0; i < 17; i++)
      last = traffic.add_single(raw + 60 * i, traffic.crystal_in($urandom_range(127, 9)), 9'(200 + i), backlog);
    held = traffic.add_single(raw + 990, crystal_p, 9'd250, 1 - backlog);
    late = traffic.add_single(raw + 1360, crystal_l, 9'd260, backlog);
    traffic.clock_ticks += 100000;
    traffic.launch();
    traffic.items[1 - backlog].push_front(traffic.gap_item(ITEM_IDLE, 48));
    traffic.items[backlog].insert(17, traffic.gap_item(ITEM_IDLE, gap));
    sys_cycles(int'($ceil(real'(shift) * core_period_ns / SYS_PERIOD_NS)));
    commit();
    if (!model.required.exists(record))
      fail($sformatf("%s: the model does not expect %012h, L and P in a window of two", what, record));

    while (!sent_ns.exists(late) || !sent_ns.exists(held))
      @(posedge clk_sys);
    after_last = (sent_ns[late] - sent_ns[last]) / core_period_ns;
    after_held = (sent_ns[late] - sent_ns[held]) / core_period_ns;
    $display("note: %s: L %.1f clk_core after the seventeenth single and %.1f after P, bound %.0f", what,
             after_last, after_held, bound);
    if (after_held > bound)
      fail($sformatf("%s: L comes past the lone burst bound counted from P", what));

    // timed as in the quiet interval trials, from L's last beat
    deadline = sent_ns[late] + quiet + 8.0 * SYS_PERIOD_NS;
    wait_ns(deadline - $realtime);
    if (model.required_total != 0)
      fail($sformatf("%s: %0d records not out within Q (%.0f ns) of L:%s", what, model.required_total, quiet,
                     model.describe_missing(4)));
    settle_case(what);
    $display("note: %s: last record %.0f clk_core after L, Q %.0f", what,
             (last_pair_ns - sent_ns[late]) / core_period_ns, quiet / core_period_ns);
    expect_order_errors(0, $sformatf("none, L leaves the merge ahead of P (%s)", what));
    check_counters($sformatf("%s counters", what));
  endtask

  // SORT_TIMEOUT 0 sets no limit on the wait in a sorting queue (Kokum-CP Interface, Registers, 0x07),
  // so a single waits for the next single of its port (Quiet interval). Port 1 sends seven singles
  // within 120 ticks of each other under SORT_SPAN 200, which hold slots 0 to 6 of its queue, and
  // port 0 is silent. No record may come while the port idles for a whole turn of the 16-bit core
  // cycle count that stamps the singles, and 1,000 cycles more for the merge hold, the idle close
  // and the way to the pins. A single 100,000 ticks later then lets the seven out as one window.
  task automatic untimed_queue_phase();
    longint raw = traffic.clock_ticks;
    int     received;
    int     last;

    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd200);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'd0);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd100);
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd200);
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'd400);
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd8191);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(POLICY_SPLIT));
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF);
    traffic.add_packet(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500));
    commit();
    fill_wait();
    clear_counters();

    // seven singles, then a turn of the cycle count
    for (int i = 0; i < 7; i++)
      last = traffic.add_single(raw + 20 * i, traffic.crystal_in($urandom_range(127, 9)), 9'(200 + i), 1);
    traffic.launch();
    received = records_received;
    commit();
    if (model.required_total != 3)
      fail($sformatf("the model expects %0d records, not 3 of a window of seven", model.required_total));
    while (!sent_ns.exists(last))
      @(posedge clk_sys);
    wait_ns(sent_ns[last] + real'(65536 + 1000) * core_period_ns - $realtime);
    $display("note: %0d records in %0d clk_core after seven singles under SORT_TIMEOUT 0", records_received - received,
             65536 + 1000);
    if (records_received != received)
      fail($sformatf("%0d records came while seven singles waited under SORT_TIMEOUT 0", records_received - received));

    // the releasing single then waits in turn
    void'(traffic.add_single(raw + 100000, traffic.crystal_in($urandom_range(127, 9)), 9'd250, 1));
    traffic.launch();
    commit();
    settle_case("seven singles under SORT_TIMEOUT 0");

    // a single under a timeout lets it out
    write_register(REG_SORT_TIMEOUT, 40);
    void'(traffic.add_single(raw + 200000, traffic.crystal_in($urandom_range(127, 9)), 9'd250, 1));
    traffic.clock_ticks = raw + 300000;
    traffic.launch();
    commit();
    settle("last single under SORT_TIMEOUT 0");
    check_counters("SORT_TIMEOUT 0 counters");
  endtask

  // Port 1 is silent. Port 0 sends X (offset +200) and then k singles that sort ahead of it, so X
  // sits in slot k of its sorting queue when its SORT_TIMEOUT runs out. The last of them ends
  // SORT_TIMEOUT - 40 cycles after X, so it is queued before X's deadline, and their own deadlines
  // lie nearly SORT_TIMEOUT later. For k = 0 a single P sorted behind X is sent instead, so that X
  // has a partner. One trial for each k from 0 to 6 puts X's deadline in every slot that leaves the
  // queue short of full.
  task automatic deadline_slot_phase();
    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd200);
    traffic.add_packet(1'b1, REG_SORT_TIMEOUT, 32'd300);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd700);

    // IDLE_TIMEOUT - MERGE_HOLDOFF - SORT_TIMEOUT - 6 leaves 294 cycles between last beats at the
    // pins that keep two singles in one window, more than the 260 between X and the last single.
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd1300);
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'd400);
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd8191);
    traffic.add_packet(1'b1, REG_CONTROL, 32'(POLICY_SPLIT));
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF);
    traffic.add_packet(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500));
    traffic.add_packet(1'b1, REG_TABLE_POINTER, 32'h10);
    traffic.add_packet(1'b1, REG_TABLE_DATA, table_entry(200, 16, 500));
    commit();
    fill_wait();
    clear_counters();
    for (int ahead = 0; ahead < 7; ahead++)
      deadline_slot_trial(ahead);
    check_counters("deadline slot counters");
  endtask

  task automatic deadline_slot_trial(int ahead);
    longint raw = traffic.clock_ticks;
    string  what = $sformatf("X in slot %0d at its deadline", ahead);
    int     size = ahead > 0 ? ahead + 1 : 2;
    int     records = size / 2;
    int     gap;
    int     x;
    real    bound;

    // corrected times: X at raw + 200, P at raw + 210, the singles ahead of X 3 ticks apart up to raw + 198
    x = traffic.add_single(raw, {7'd8, 1'b0, 7'($urandom())}, 9'd250, 0);
    if (ahead == 0)
      void'(traffic.add_single(raw + 10, {7'd8, 1'b0, 7'($urandom())}, 9'd260, 0));
    for (int j = 1; j <= ahead; j++)
      void'(traffic.add_single(raw + 198 - 3 * (ahead - j), traffic.crystal_in($urandom_range(127, 9)), 9'(200 + j), 0));
    traffic.clock_ticks += 100000;
    traffic.launch();
    gap = int'($floor(real'(model.setup.sort_timeout - 40) * core_period_ns / SYS_PERIOD_NS)) - 3 * (size - 1);
    traffic.items[0].insert(1, traffic.gap_item(ITEM_IDLE, gap));
    commit();
    if (model.required_total != records)
      fail($sformatf("%s: the model expects %0d records, not %0d", what, model.required_total, records));

    // X waits at most SORT_TIMEOUT in its queue, and the singles sorted ahead of it leave before it.
    // P ends less than SORT_TIMEOUT after X and MERGE_HOLDOFF exceeds twice SORT_TIMEOUT, so P
    // reaches the merge while X is held. Q counted from X's last beat then covers the hold, the
    // idle close and the stages, and the burst passes a single every two cycles after the hold.
    // At the pins 8 clk_sys are allowed as in the quiet interval trials, and 3 for every record
    // that leaves ahead of the last one.
    bound = real'(model.setup.sort_timeout + model.setup.merge_holdoff + model.setup.idle_timeout + 80 + 2 * (size - 1))
            * core_period_ns + real'(8 + 3 * (records - 1)) * SYS_PERIOD_NS;
    while (!sent_ns.exists(x))
      @(posedge clk_sys);
    wait_ns(sent_ns[x] + bound - $realtime);
    if (model.required_total != 0)
      fail($sformatf("%s: %0d of %0d records not out within %.0f ns of X:%s", what, model.required_total, records,
                     bound, model.describe_missing(4)));
    settle_case(what);
    $display("note: %s: last record %.0f clk_core after X, bound %.0f", what, (last_pair_ns - sent_ns[x]) / core_period_ns,
             bound / core_period_ns);
  endtask

  // Late singles that tie with the single ahead of them or ascend behind the first late one add
  // nothing to ORDER_ERRORS.
  task automatic late_run_phase();
    int steps [$];
    steps.push_back(0);
    late_singles("late single of equal time", 1, steps);
    expect_order_errors(descents, "none more, port 0's late single ties with port 1's ahead of it");
    steps.delete();
    steps.push_back(-4);
    steps.push_back(-2);
    late_singles("two late singles", 0, steps);
    descents++;
    expect_order_errors(descents, "one more, two late singles 4 and 2 ticks before port 0's, ascending");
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
  // its single must open the window that the last burst single joins, and more than SORT_TIMEOUT +
  // 10 core cycles past it, where it must be merged behind that single and join its window with a
  // negative time difference.
  task automatic lone_burst_phase();
    int  sizes [2] = '{2, 8};
    real interval = 3.0 * SYS_PERIOD_NS / core_period_ns;
    write_register(REG_WINDOW_WIDTH, 30);
    write_register(REG_SORT_TIMEOUT, 12);
    write_register(REG_MERGE_HOLDOFF, 120);
    write_register(REG_IDLE_TIMEOUT, 300);
    wait_outstanding(5000.0, "lone burst setup");
    clear_order_errors();
    foreach (sizes[k]) begin
      int  n = sizes[k];
      real bound = lone_burst_bound(n, interval);
      for (int past = 0; past < 2; past++) begin
        int delay = past ? int'($ceil((bound + real'(model.setup.sort_timeout) + 11.0) * core_period_ns / SYS_PERIOD_NS))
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

          // past the bound the late single follows burst single n, 5 ticks later than itself
          descents += past;
          expect_order_errors(descents, past ? $sformatf("one more, the late single behind the last of %0d", n + 1)
                                             : "none more, the single at the bound in order");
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

  // Lone bursts of twelve singles 60 ticks apart at line rate, under SORT_SPAN 30, and one single
  // on the other port midway between burst singles n - 1 and n, sent at the lone burst bound. At
  // WINDOW_WIDTH 10 every single is alone, so the model expects no record, and a single merged
  // behind burst single n joins that single's window by the signed rule and gives a record. Port 0
  // sends the bursts at SORT_TIMEOUT 40 and 12, then port 1 at SORT_TIMEOUT 40. The two trials of a
  // point start half a core cycle apart in phase.
  task automatic lone_bound_timeout_phase();
    int  burst_ports [3] = '{0, 0, 1};
    int  timeouts [3] = '{40, 12, 40};
    real interval = 3.0 * SYS_PERIOD_NS / core_period_ns;
    traffic.add_packet(1'b1, REG_TABLE_FILL, table_entry(0, 1, 511));
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'hFFFF_FFFF);
    traffic.add_packet(1'b1, REG_WINDOW_WIDTH, 32'd10);
    traffic.add_packet(1'b1, REG_TIME_LIMIT, 32'd8191);
    traffic.add_packet(1'b1, REG_SORT_SPAN, 32'd30);
    traffic.add_packet(1'b1, REG_MERGE_HOLDOFF, 32'd120);
    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'd700);
    commit();
    fill_wait();

    foreach (timeouts[k]) begin
      int burst_port = burst_ports[k];
      int other = 1 - burst_port;
      write_register(REG_SORT_TIMEOUT, 32'(timeouts[k]));
      wait_outstanding(5000.0, "lone bound setup");
      for (int n = 1; n <= 9; n++) begin
        real bound = lone_burst_bound(n, interval);
        int  delay = int'($floor(bound * core_period_ns / SYS_PERIOD_NS));
        $display("note: lone burst of 12 on port %0d, SORT_TIMEOUT %0d, n = %0d, port %0d at %0d clk_sys, bound %.1f clk_core",
                 burst_port, timeouts[k], n, other, delay, bound);
        for (int w = 0; w < 2; w++) begin
          longint raw = traffic.clock_ticks;
          clear_order_errors();
          for (int i = 0; i < 12; i++)
            void'(traffic.add_single(raw + 60 * i, traffic.crystal_in($urandom_range(127, 8)), 9'd200, burst_port));
          void'(traffic.add_single(raw + 60 * n - 30, traffic.crystal_in($urandom_range(127, 8)), 9'd220, other));
          traffic.clock_ticks += 100000;
          traffic.launch();
          traffic.items[other].push_front(traffic.gap_item(ITEM_IDLE, delay));
          core_phase_at(0.5 * w);
          commit();
          settle("lone burst of 12 at the bound");
          expect_order_errors(0, $sformatf("none, port %0d's single ahead of burst single %0d", other, n));
        end
      end
    end
  endtask

  // returns at a clk_sys edge that trails a clk_core rising edge by the given fraction of a core
  // period, or by up to 0.2 more
  task automatic core_phase_at(real fraction);
    real phase;
    do begin
      @(posedge clk_sys);
      phase = ($realtime - core_period_ns / 2.0) / core_period_ns;
      phase -= $floor(phase);
    end while (phase < fraction || phase >= fraction + 0.2);
  endtask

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

      // behind burst single n - 1, whose time is 10(n - 1) + 2 ticks later
      descents++;
      expect_order_errors(descents, $sformatf("one more, the late single behind a burst of %0d", n));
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

      // The third single is compared with the second, not with the opener. Its step of 2^23 - 3
      // ticks has bit 23 clear, so it is no descent.
      expect_order_errors(descents, "none more, the third single 2^23 - 3 ticks after the second");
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
    longint first_ticks;
    longint resume_ticks;

    program_basic(POLICY_SPLIT, 50, 50);
    mixed_burst(40, 2, 8, all_modules);
    settle("before reset");
    check_counters("before reset");

    // rst_n and a core reset clear a count of 1
    if (kind != 2) begin
      late_pair("descent before the reset");
      expect_order_errors(1, "one, the late single of a burst of one");
    end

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
    if (kind != 2)
      traffic.clock_ticks = upper_half_ticks(traffic.clock_ticks);
    first_ticks = traffic.clock_ticks;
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

    // After rst_n and a core reset the stream lies before every single sent ahead of the reset,
    // so its first single would count in ORDER_ERRORS if it were compared. Its times also lie in
    // the upper half of the range, where they read as earlier than a time reset to 0.
    resume_ticks = traffic.clock_ticks;
    if (kind != 2)
      traffic.clock_ticks = first_ticks - 100000;
    for (int k = 0; k < stream_addresses.size(); k++) begin
      void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in($urandom_range(127)), 9'd200, 1, kind != 0));
      traffic.clock_ticks += 1000;
    end
    if (kind != 2)
      traffic.clock_ticks = resume_ticks;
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
    if (kind != 2)
      expect_order_errors(0, "none, the first single after the reset is not compared");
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
      if (soft_bits[b] != 2) begin
        clear_order_errors();
        late_pair("descent before the core reset");
        expect_order_errors(1, "one, the late single of a burst of one");
        traffic.clock_ticks = upper_half_ticks(traffic.clock_ticks);
      end
      first_ticks = traffic.clock_ticks;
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
      resume_ticks = traffic.clock_ticks;
      if (soft_bits[b] != 2)
        traffic.clock_ticks = first_ticks - 100000;
      for (int j = 0; j < stream_addresses.size() + 1; j++) begin
        void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in($urandom_range(127)), 9'd200, 1, 1'b1));
        traffic.clock_ticks += 1000;
      end
      if (soft_bits[b] != 2)
        traffic.clock_ticks = resume_ticks;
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
      if (soft_bits[b] != 2)
        expect_order_errors(0, "none, the first single after the core reset is not compared");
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
    if (kind == 2)
      sys_reset_order_phase();
  endtask

  // A sys soft reset keeps ORDER_ERRORS and the time of the last merged single. A count made
  // before it reads the same after the flush, and a single after the flush that lies 2 ticks
  // before the last single ahead of the reset counts once more.
  task automatic sys_reset_order_phase();
    longint raw;
    int     late;
    write_register(REG_IDLE_TIMEOUT, 400);
    wait_outstanding(5000.0, "sys reset setup");
    clear_order_errors();
    late_pair("descent before the sys reset");
    descents++;
    expect_order_errors(descents, "one, the late single of a burst of one");

    // the read starts 50 clk_sys after the last beat of SOFT_RESET, past the flush, and port 1's
    // single 9 after the read
    raw = traffic.clock_ticks;
    void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127, 8)), 9'd200, 0));
    late = traffic.add_single(raw - 2, traffic.crystal_in($urandom_range(127, 8)), 9'd220, 1);
    traffic.mark_late(late);
    traffic.clock_ticks += 100000;
    traffic.launch();
    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_SOFT_RESET, 32'd2));
    traffic.items[0].push_back(traffic.gap_item(ITEM_IDLE, 49));
    traffic.items[0].push_back(traffic.packet_item(1'b0, REG_ORDER_ERRORS, '0));
    traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, 64));
    response_seen[REG_ORDER_ERRORS] = 1'b0;
    commit();
    settle("single after the sys reset");
    $display("note: ORDER_ERRORS %0d after the sys soft reset, %0d before it", response_value[REG_ORDER_ERRORS], descents);
    if (!response_seen[REG_ORDER_ERRORS] || response_value[REG_ORDER_ERRORS] != descents)
      fail("ORDER_ERRORS not kept by the sys soft reset");
    descents++;
    expect_order_errors(descents, "one more, the first single after the sys reset compared with the one before it");
    check_counters("sys reset order counters");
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
    model.discard_order();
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
    clear_meets_descent_phase();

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
    map_lookup_phase();
    check_counters("config counters");
  endtask

  // A write to ORDER_ERRORS in the core cycle of a descent must leave the counter at 1. Two table
  // fills hold the calibration while a late single waits on port 1 and the write waits behind
  // them on port 0. The single is looked up when the first fill ends and the write is taken when
  // the second has ended, so both count from the same core cycle whatever the clock phase, and
  // each step of MERGE_HOLDOFF moves the descent by exactly one core cycle against the write.
  task automatic clear_meets_descent_phase();
    int          low = 192;
    int          high = 320;
    int          holdoff;
    int          offsets [4] = '{2, 1, 0, -1};
    int          response_expected [4] = '{0, 1, 1, 0};
    int          count_expected [4] = '{1, 1, 1, 0};
    logic [31:0] response;
    logic [31:0] count;

    write_register(REG_SORT_TIMEOUT, 24);
    write_register(REG_IDLE_TIMEOUT, 700);
    wait_outstanding(5000.0, "clear setup");

    // smallest hold-off whose descent the counter keeps
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      clear_trial(middle, response, count);
      if (count != 0)
        high = middle;
      else
        low = middle;
    end
    holdoff = high;

    // The response holds the value two core cycles after the write, so it shows a descent in the
    // cycle of the write and in the next one. Each of the first three trials leaves a count of 1
    // for the next one to clear.
    foreach (offsets[k]) begin
      clear_trial(holdoff + offsets[k], response, count);
      $display("note: clear of ORDER_ERRORS, descent %0d core cycles after it: response %0d, read %0d",
               offsets[k], response, count);
      if (response != response_expected[k] || count != count_expected[k])
        fail($sformatf("clear with the descent %0d cycles after it: response %0d and count %0d, expected %0d and %0d",
                       offsets[k], response, count, response_expected[k], count_expected[k]));
    end
    $display("note: MERGE_HOLDOFF %0d puts the descent in the cycle of the clear", holdoff);

    write_register(REG_SORT_TIMEOUT, 32);
    write_register(REG_MERGE_HOLDOFF, 96);
    write_register(REG_IDLE_TIMEOUT, 160);
    wait_outstanding(5000.0, "clear setup");
    clear_order_errors();
    check_counters("clear in the cycle of a descent");
  endtask

  // Port 0 sends a single, after 60 clk_sys two table fills of the words already there and the
  // clear, and port 1 a single 10 ticks earlier than port 0's once the first fill runs.
  task automatic clear_trial(int holdoff, output logic [31:0] response, output logic [31:0] count);
    longint raw = traffic.clock_ticks;
    int     late;
    write_register(REG_MERGE_HOLDOFF, holdoff);
    wait_outstanding(5000.0, "holdoff");
    void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127, 8)), 9'd200, 0));
    late = traffic.add_single(raw - 10, traffic.crystal_in($urandom_range(127, 8)), 9'd220, 1);
    traffic.mark_late(late);
    traffic.clock_ticks += 100000;
    traffic.launch();
    traffic.items[0].push_back(traffic.gap_item(ITEM_IDLE, 60));
    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500)));
    traffic.items[0].push_back(traffic.gap_item(ITEM_IDLE, 4));
    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500)));
    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_ORDER_ERRORS, '0));
    traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, 86));
    response_seen[REG_ORDER_ERRORS] = 1'b0;
    traffic.packets_quiet = 1'b0;
    commit();
    traffic.packets_quiet = 1'b1;
    wait_ns(512.0 * core_period_ns);
    settle("clear in the cycle of a descent");
    if (!response_seen[REG_ORDER_ERRORS])
      fail("no response to the clear of ORDER_ERRORS");
    response = response_value[REG_ORDER_ERRORS];
    read_value(REG_ORDER_ERRORS, count);
  endtask

  // Host map accesses meet lane lookups. Only the rows of the traffic's modules hold a mixed
  // pattern, and the host reads and rewrites rows of other modules that are all 0 or all 1, so a
  // lookup that takes the host's row instead of its own changes its accept bit. The rewrites keep
  // every value, so every record stays required.
  task automatic map_lookup_phase();
    int          traffic_modules [$] = '{12, 33, 47, 70, 101, 118};
    int          zero_modules [$] = '{2, 50, 90};
    int          one_modules [$] = '{7, 64, 125};
    int          host_modules [$];
    logic [63:0] pattern [256];
    logic [63:0] word;
    logic [31:0] data;
    logic [8:0]  pointer = 9'd0;
    int          end_position;
    int          packets_in = 0;
    int          idles_in = 0;

    // map: a random symmetric pattern over the traffic's modules, rows of one_modules all 1
    traffic.add_packet(1'b1, REG_MAP_FILL, 32'd0);
    commit();
    fill_wait();
    foreach (pattern[w])
      pattern[w] = '0;
    foreach (traffic_modules[i]) begin
      foreach (traffic_modules[j]) begin
        if (j >= i) begin
          bit accept = $urandom_range(99) < 55;
          logic [13:0] forward = {7'(traffic_modules[i]), 7'(traffic_modules[j])};
          logic [13:0] backward = {7'(traffic_modules[j]), 7'(traffic_modules[i])};
          pattern[forward[13:6]][forward[5:0]] = accept;
          pattern[backward[13:6]][backward[5:0]] = accept;
        end
      end
    end
    foreach (one_modules[i])
      for (int half = 0; half < 2; half++)
        pattern[{7'(one_modules[i]), 1'(half)}] = '1;
    host_modules = {traffic_modules, one_modules};
    foreach (host_modules[i]) begin
      logic [63:0] low = pattern[{7'(host_modules[i]), 1'b0}];
      logic [63:0] high = pattern[{7'(host_modules[i]), 1'b1}];
      traffic.add_packet(1'b1, REG_MAP_POINTER, 32'({7'(host_modules[i]), 2'b00}));
      traffic.add_packet(1'b1, REG_MAP_DATA, low[31:0]);
      traffic.add_packet(1'b1, REG_MAP_DATA, low[63:32]);
      traffic.add_packet(1'b1, REG_MAP_DATA, high[31:0]);
      traffic.add_packet(1'b1, REG_MAP_DATA, high[63:32]);
    end
    commit();
    wait_outstanding(10000.0, "map pattern");

    // A host access can only meet the first pair of a run of issue cycles, because it is held
    // while a pair is at L0. Windows of two or three singles are scored in runs of one or two
    // cycles, so they give the most such cycles. Port 0 carries a MAP_DATA read or rewrite after
    // every item, with a pointer write where the pointer leaves a host row, and a random delay of
    // up to two beats. Port 1 idles for as many beats at the same place to keep both in step.
    for (int w = 0; w < 300; w++)
      traffic.add_group($urandom_range(3, 2), 2, 6, traffic_modules, 120, 380, 500);
    traffic.launch();
    host_modules = {zero_modules, one_modules};
    end_position = traffic.items[0].size();
    for (int position = 2; position < end_position; position++) begin
      int packets = 1;
      int shift = $urandom_range(2);
      if (shift > 0) begin
        traffic.items[0].insert(position + packets_in, traffic.gap_item(ITEM_IDLE, shift));
        packets_in++;
      end
      if (pointer[1:0] == 2'd0 || $urandom_range(7) == 0) begin
        pointer = {7'(host_modules[$urandom_range(host_modules.size() - 1)]), 2'($urandom_range(3))};
        traffic.items[0].insert(position + packets_in, traffic.packet_item(1'b1, REG_MAP_POINTER, 32'(pointer)));
        packets_in++;
        packets++;
      end
      word = pattern[pointer[8:1]];
      data = pointer[0] ? word[63:32] : word[31:0];
      traffic.items[0].insert(position + packets_in, traffic.packet_item($urandom_range(1), REG_MAP_DATA, data));
      packets_in++;
      pointer++;
      if (position + idles_in < traffic.items[1].size()) begin
        traffic.items[1].insert(position + idles_in, traffic.gap_item(ITEM_IDLE, 3 * packets + shift));
        idles_in++;
      end
    end
    commit();
    settle("map accesses in traffic");
  endtask

  // mbist: receivers discard singles while the engine owns the SRAMs
  task automatic test_mbist();
    logic [31:0] value;
    longint      restart_ticks;
    program_basic(POLICY_SPLIT, 50, 50);
    mixed_burst(20, 2, 8, all_modules);
    settle("before mbist");
    check_counters("before mbist");
    restart_ticks = traffic.clock_ticks - 50000;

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

    // Memory contents are lost, so the table and map are written again. The traffic restarts
    // about 50,000 ticks before the last single ahead of the select, which would count if compared.
    program_basic(POLICY_SPLIT, 50, 50);
    traffic.clock_ticks = restart_ticks;
    mixed_burst(30, 2, 8, all_modules);
    settle("after mbist");
    expect_order_errors(0, "none, the first single after MBIST_SELECT is not compared");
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
    if (on)
      model.discard_order();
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
    late_pair("late single in test mode");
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
  // The reorder run idles through a whole turn of the core cycle count and simulates about 2 ms,
  // so it gets 2.5 ms.
  real watchdog_ns = 1000000.0;
  initial begin
    string run;
    if ($value$plusargs("test=%s", run) && run == "reorder")
      watchdog_ns = 2500000.0;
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
