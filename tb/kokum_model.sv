package kokum_model;

  // register addresses
  localparam logic [5:0] REG_ID               = 6'h00;
  localparam logic [5:0] REG_CONTROL          = 6'h01;
  localparam logic [5:0] REG_WINDOW_WIDTH     = 6'h02;
  localparam logic [5:0] REG_TIME_LIMIT       = 6'h03;
  localparam logic [5:0] REG_IDLE_TIMEOUT     = 6'h04;
  localparam logic [5:0] REG_MERGE_HOLDOFF    = 6'h05;
  localparam logic [5:0] REG_SORT_SPAN        = 6'h06;
  localparam logic [5:0] REG_SORT_TIMEOUT     = 6'h07;
  localparam logic [5:0] REG_TABLE_POINTER    = 6'h08;
  localparam logic [5:0] REG_TABLE_DATA       = 6'h09;
  localparam logic [5:0] REG_TABLE_FILL       = 6'h0A;
  localparam logic [5:0] REG_MAP_POINTER      = 6'h0B;
  localparam logic [5:0] REG_MAP_DATA         = 6'h0C;
  localparam logic [5:0] REG_MAP_FILL         = 6'h0D;
  localparam logic [5:0] REG_SOFT_RESET       = 6'h0E;
  localparam logic [5:0] REG_MBIST            = 6'h0F;
  localparam logic [5:0] REG_SINGLES0         = 6'h10;
  localparam logic [5:0] REG_SINGLES1         = 6'h11;
  localparam logic [5:0] REG_DROPS0           = 6'h12;
  localparam logic [5:0] REG_DROPS1           = 6'h13;
  localparam logic [5:0] REG_WINDOWS          = 6'h14;
  localparam logic [5:0] REG_OVERSIZE         = 6'h15;
  localparam logic [5:0] REG_POLICY_REJECTS   = 6'h16;
  localparam logic [5:0] REG_PAIRS            = 6'h17;
  localparam logic [5:0] REG_RECORD_DROPS     = 6'h18;
  localparam logic [5:0] REG_PAIR_LATENCY_MAX = 6'h19;
  localparam logic [5:0] REG_ORDER_ERRORS     = 6'h1A;

  localparam logic [31:0] ID_VALUE = 32'h4B43_5032;

  localparam int POLICY_KEEP   = 0;
  localparam int POLICY_SPLIT  = 1;
  localparam int POLICY_REJECT = 2;

  // counters 0x10 to 0x18 by index, then ORDER_ERRORS
  localparam int COUNT_SINGLES0       = 0;
  localparam int COUNT_SINGLES1       = 1;
  localparam int COUNT_DROPS0         = 2;
  localparam int COUNT_DROPS1         = 3;
  localparam int COUNT_WINDOWS        = 4;
  localparam int COUNT_OVERSIZE       = 5;
  localparam int COUNT_POLICY_REJECTS = 6;
  localparam int COUNT_PAIRS          = 7;
  localparam int COUNT_RECORD_DROPS   = 8;
  localparam int COUNT_ORDER_ERRORS   = 9;
  localparam int COUNTERS             = 10;

  // a single as sent, with the unwrapped raw time
  typedef struct {
    int          id;
    int          port;
    longint      raw;
    logic [14:0] crystal;
    logic [8:0]  energy;
    int          phase;
    bit          maybe;
    bit          late;
  } single_t;

  typedef struct {
    int window;
    int single_a;
    int single_b;
  } owner_t;

  // a record that may or may not come, with the size field left out
  typedef struct {
    logic [47:0] record;
    int          size_low;
    int          size_high;
    int          window;
    int          single_a;
    int          single_b;
    bit          either_order;
    bit          used;
  } optional_t;

  typedef struct {
    bit          write;
    logic [5:0]  address;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] mask;
    int          group;
    bit          may_skip;
  } response_t;

  typedef struct {
    bit          write;
    logic [5:0]  address;
    logic [31:0] data;
  } packet_t;

  function automatic logic [47:0] single_word(logic [23:0] time_stamp, logic [14:0] crystal, logic [8:0] energy);
    return {time_stamp, crystal, energy};
  endfunction

  function automatic logic [47:0] packet_word(packet_t packet);
    return {packet.write, packet.address, packet.data, 9'd0};
  endfunction

  // signed 24-bit difference b - a
  function automatic int time_difference(longint time_a, longint time_b);
    logic [23:0] difference;
    difference = 24'(time_b - time_a);
    return int'($signed(difference));
  endfunction

  function automatic logic [13:0] saturate14(int value);
    if (value > 8191)
      return 14'sd8191;
    if (value < -8191)
      return -14'sd8191;
    return 14'(value);
  endfunction

  function automatic logic [47:0] pair_record(logic [14:0] crystal_a, logic [14:0] crystal_b, int dt, int size);
    return {1'b0, crystal_a, crystal_b, saturate14(dt), 3'(size - 1)};
  endfunction

  function automatic logic [47:0] response_record(bit write, logic [5:0] address, logic [31:0] data);
    return {1'b1, write, address, data, 8'd0};
  endfunction

  // registers, calibration table and module-pair map as the host has programmed them
  class kokum_setup;
    logic [31:0] table_word [256];
    logic [63:0] map_word [256];
    logic [31:0] control;
    logic [31:0] window_width;
    logic [31:0] time_limit;
    logic [31:0] idle_timeout;
    logic [31:0] merge_holdoff;
    logic [31:0] sort_span;
    logic [31:0] sort_timeout;
    int          table_pointer;
    int          map_pointer;

    function new();
      for (int i = 0; i < 256; i++) begin
        table_word[i] = '0;
        map_word[i] = '0;
      end
      hard_reset();
    endfunction

    // memories keep their contents
    function void hard_reset();
      control = '0;
      window_width = '0;
      time_limit = '0;
      idle_timeout = '0;
      merge_holdoff = '0;
      sort_span = '0;
      sort_timeout = '0;
      table_pointer = 0;
      map_pointer = 0;
    endfunction

    function kokum_setup clone();
      kokum_setup copy = new();
      copy.table_word = table_word;
      copy.map_word = map_word;
      copy.control = control;
      copy.window_width = window_width;
      copy.time_limit = time_limit;
      copy.idle_timeout = idle_timeout;
      copy.merge_holdoff = merge_holdoff;
      copy.sort_span = sort_span;
      copy.sort_timeout = sort_timeout;
      copy.table_pointer = table_pointer;
      copy.map_pointer = map_pointer;
      return copy;
    endfunction

    function int policy();
      return int'(control[1:0]);
    endfunction

    function longint offset(logic [14:0] crystal);
      logic [31:0] entry = table_word[crystal[14:7]];
      return longint'($signed(entry[13:0]));
    endfunction

    function bit energy_ok(logic [14:0] crystal, logic [8:0] energy);
      logic [31:0] entry = table_word[crystal[14:7]];
      return energy >= entry[22:14] && energy <= entry[31:23];
    endfunction

    function bit map_bit(logic [14:0] crystal_a, logic [14:0] crystal_b);
      logic [63:0] word = map_word[{crystal_a[14:8], crystal_b[14]}];
      return word[crystal_b[13:8]];
    endfunction

    function bit accepts(single_t a, single_t b, longint time_a, longint time_b);
      int dt = time_difference(time_a, time_b);
      if (dt < 0)
        dt = -dt;
      return energy_ok(a.crystal, a.energy) && energy_ok(b.crystal, b.energy)
             && map_bit(a.crystal, b.crystal) && dt <= int'(time_limit[12:0]);
    endfunction
  endclass

  class kokum_predictor;
    kokum_setup setup;

    // counter ranges
    longint count_low [COUNTERS];
    longint count_high [COUNTERS];

    // pair records that must come, by value
    int     required [logic [47:0]];
    owner_t owners [logic [47:0]][$];
    int     required_total;
    optional_t optional [$];
    response_t responses [$];

    // windows by number
    int window_next;
    int window_size [int];
    int window_closer [int];
    bit scored [int];

    // time of the last single to leave the merge, for ORDER_ERRORS
    bit     order_known;
    longint order_last;
    bit     order_last_maybe;

    string  last_error;
    owner_t last_owner;
    int     group_answered [int];

    // record bits that reach the pins; in test_mode pair_data[7:0] carries the scan outputs
    logic [47:0] visible;

    function new();
      setup = new();
      visible = '1;
      window_next = 0;
      required_total = 0;
      order_known = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
    endfunction

    function void count(int index, longint low, longint high);
      count_low[index] += low;
      count_high[index] += high;
    endfunction

    // rst_n clears registers and counters; memories and expectations stay
    function void hard_reset();
      setup.hard_reset();
      clear_counters();
      discard_order();
    endfunction

    function void core_reset();
      clear_counters();
      discard_order();
    endfunction

    // The next single to leave the merge is not compared. The chip discards the time at a core
    // reset, while MBIST_SELECT is set and when a window closes by IDLE_TIMEOUT.
    function void discard_order();
      order_known = 0;
    endfunction

    // a single that leaves the merge before the one ahead of it, by the signed 24-bit rule
    function void merge_leave(single_t s, longint t);
      if (order_known && time_difference(order_last, t) < 0) begin
        if (s.maybe || order_last_maybe)
          count(COUNT_ORDER_ERRORS, 0, 1);
        else
          count(COUNT_ORDER_ERRORS, 1, 1);
      end
      order_known = 1;
      order_last = t;
      order_last_maybe = s.maybe;
    endfunction

    function longint corrected(single_t s, kokum_setup old_setup, kokum_setup new_setup);
      kokum_setup used = (s.phase == 1) ? new_setup : old_setup;
      return s.raw + used.offset(s.crystal);
    endfunction

    // merge order: corrected time, then port 0 on a tie, then order of sending on the port
    function bit earlier(single_t a, longint time_a, single_t b, longint time_b);
      if (time_a != time_b)
        return time_a < time_b;
      if (a.port != b.port)
        return a.port < b.port;
      return a.id < b.id;
    endfunction

    function void predict(single_t burst [$], kokum_setup old_setup, kokum_setup new_setup);
      single_t ordered [$];
      longint  times [$];
      int      start;

      // singles taken into the core
      foreach (burst[i]) begin
        if (burst[i].maybe)
          count(burst[i].port == 0 ? COUNT_SINGLES0 : COUNT_SINGLES1, 0, 1);
        else
          count(burst[i].port == 0 ? COUNT_SINGLES0 : COUNT_SINGLES1, 1, 1);
      end

      // time-ordered merge, insertion from the back since bursts are nearly ordered
      foreach (burst[i]) begin
        longint t = corrected(burst[i], old_setup, new_setup);
        int     position = ordered.size();
        if (burst[i].late)
          continue;
        while (position > 0 && earlier(burst[i], t, ordered[position - 1], times[position - 1]))
          position--;
        ordered.insert(position, burst[i]);
        times.insert(position, t);
      end

      // A late single reaches the merge only after the rest of its burst has left it, so it
      // follows them whatever its time, and joins the open window by the signed membership rule.
      foreach (burst[i]) begin
        if (burst[i].late) begin
          int position = ordered.size();
          while (position > 0 && ordered[position - 1].late && burst[i].id < ordered[position - 1].id)
            position--;
          ordered.insert(position, burst[i]);
          times.insert(position, corrected(burst[i], old_setup, new_setup));
        end
      end

      foreach (ordered[i])
        merge_leave(ordered[i], times[i]);

      // windows on the opening single
      start = 0;
      while (start < ordered.size()) begin
        int stop = start + 1;
        while (stop < ordered.size()
               && time_difference(times[start], times[stop]) <= int'(old_setup.window_width[12:0]))
          stop++;
        score_window(ordered, times, start, stop, stop < ordered.size() ? ordered[stop] : ordered[start],
                     stop < ordered.size(), old_setup, new_setup);
        start = stop;
      end
    endfunction

    function void score_window(single_t ordered [$], longint times [$], int start, int stop,
                               single_t closer, bit closed_by_single,
                               kokum_setup old_setup, kokum_setup new_setup);
      int  n = stop - start;
      int  window = window_next;
      bit  uncertain = 0;
      bit  all_old = 1;
      bit  all_new = 1;
      kokum_setup used;
      int  pair_a [$];
      int  pair_b [$];
      int  pair_dt [$];
      int  accepted_a [$];
      int  accepted_b [$];
      int  accepted_dt [$];
      bit  taken [int];

      window_next++;
      window_size[window] = n;
      window_closer[window] = closed_by_single ? closer.id : -1;
      if (n < 2)
        return;

      for (int i = start; i < stop; i++) begin
        if (ordered[i].maybe)
          uncertain = 1;
        if (ordered[i].phase != 0)
          all_old = 0;
        if (ordered[i].phase != 1)
          all_new = 0;
      end
      if (closed_by_single && closer.phase != 0)
        all_old = 0;

      // every pair in sequencer order, accepted under either setup when the window is not settled
      for (int i = start; i < stop; i++) begin
        for (int j = i + 1; j < stop; j++) begin
          bit ok;
          if (all_old)
            ok = old_setup.accepts(ordered[i], ordered[j], times[i], times[j]);
          else if (all_new)
            ok = new_setup.accepts(ordered[i], ordered[j], times[i], times[j]);
          else
            ok = old_setup.accepts(ordered[i], ordered[j], times[i], times[j])
                 || new_setup.accepts(ordered[i], ordered[j], times[i], times[j]);
          if (ok) begin
            pair_a.push_back(i);
            pair_b.push_back(j);
            pair_dt.push_back(time_difference(times[i], times[j]));
          end
        end
      end

      // lost singles or a setup change: any accepted pair may come, once
      if (uncertain || (!all_old && !all_new)) begin
        int size_low = uncertain ? 2 : n;
        int size_high = (n > 8) ? 8 : n;
        if (!uncertain && n > 8) begin
          count(COUNT_OVERSIZE, 1, 1);
          return;
        end
        if (uncertain) begin
          count(COUNT_WINDOWS, 0, 1);
          count(COUNT_OVERSIZE, 0, 1);
        end
        else
          count(COUNT_WINDOWS, 1, 1);
        count(COUNT_POLICY_REJECTS, 0, 1);
        count(COUNT_PAIRS, 0, pair_a.size());
        count(COUNT_RECORD_DROPS, 0, pair_a.size());
        foreach (pair_a[k]) begin
          optional_t entry;
          entry.record = pair_record(ordered[pair_a[k]].crystal, ordered[pair_b[k]].crystal, pair_dt[k], 1) & ~48'h7;
          entry.size_low = size_low;
          entry.size_high = size_high;
          entry.window = window;
          entry.single_a = ordered[pair_a[k]].id;
          entry.single_b = ordered[pair_b[k]].id;
          entry.either_order = uncertain;
          entry.used = 0;
          optional.push_back(entry);
        end
        return;
      end

      if (n > 8) begin
        count(COUNT_OVERSIZE, 1, 1);
        return;
      end
      count(COUNT_WINDOWS, 1, 1);
      used = all_new ? new_setup : old_setup;

      // policy on the accepted pairs
      if (pair_a.size() == 0)
        return;
      if (pair_a.size() == 1) begin
        expect_pair(ordered[pair_a[0]], ordered[pair_b[0]], pair_dt[0], n, window);
        return;
      end
      if (used.policy() >= POLICY_REJECT) begin
        count(COUNT_POLICY_REJECTS, 1, 1);
        return;
      end

      // ascending absolute time difference, ties to the lower pair number
      foreach (pair_a[k]) begin
        int magnitude = pair_dt[k] < 0 ? -pair_dt[k] : pair_dt[k];
        int position = accepted_a.size();
        while (position > 0 && magnitude < absolute(accepted_dt[position - 1]))
          position--;
        accepted_a.insert(position, pair_a[k]);
        accepted_b.insert(position, pair_b[k]);
        accepted_dt.insert(position, pair_dt[k]);
      end

      if (used.policy() == POLICY_KEEP) begin
        expect_pair(ordered[accepted_a[0]], ordered[accepted_b[0]], accepted_dt[0], n, window);
        return;
      end

      foreach (accepted_a[k]) begin
        if (!taken.exists(accepted_a[k]) && !taken.exists(accepted_b[k])) begin
          taken[accepted_a[k]] = 1;
          taken[accepted_b[k]] = 1;
          expect_pair(ordered[accepted_a[k]], ordered[accepted_b[k]], accepted_dt[k], n, window);
        end
      end
    endfunction

    function int absolute(int value);
      return value < 0 ? -value : value;
    endfunction

    function void expect_pair(single_t a, single_t b, int dt, int n, int window);
      logic [47:0] record = pair_record(a.crystal, b.crystal, dt, n);
      owner_t owner;
      owner.window = window;
      owner.single_a = a.id;
      owner.single_b = b.id;
      if (required.exists(record))
        required[record]++;
      else
        required[record] = 1;
      owners[record].push_back(owner);
      required_total++;
      count(COUNT_PAIRS, 1, 1);
    endfunction

    // a pair record from the pins; returns 0 with last_error set when it fits nothing
    function bit check_pair(logic [47:0] record);
      logic [47:0] swapped;
      last_owner.window = -1;
      if (visible != '1) begin
        foreach (required[key]) begin
          if (required[key] > 0 && ((key ^ record) & visible) == '0) begin
            record = key;
            break;
          end
        end
      end
      if (required.exists(record) && required[record] > 0) begin
        required[record]--;
        required_total--;
        last_owner = owners[record].pop_front();
        scored[last_owner.single_a] = 1;
        scored[last_owner.single_b] = 1;
        return 1;
      end
      // with singles lost on one port the merge may pass the other port's single first
      swapped = {1'b0, record[31:17], record[46:32], 14'(-$signed(record[16:3])), 3'd0};
      foreach (optional[k]) begin
        int size = int'(record[2:0]) + 1;
        if (!optional[k].used && (((optional[k].record ^ record) & visible & ~48'h7) == '0
                                  || (optional[k].either_order && ((optional[k].record ^ swapped) & visible) == '0))
            && size >= optional[k].size_low && size <= optional[k].size_high) begin
          optional[k].used = 1;
          last_owner.window = optional[k].window;
          last_owner.single_a = optional[k].single_a;
          last_owner.single_b = optional[k].single_b;
          scored[optional[k].single_a] = 1;
          scored[optional[k].single_b] = 1;
          return 1;
        end
      end
      last_error = $sformatf("unexpected pair record %012h (crystal %05h and %05h, dt %0d, size %0d)",
                             record, record[46:32], record[31:17], $signed(record[16:3]), int'(record[2:0]) + 1);
      return 0;
    endfunction

    // required records that have not come; they are then given up
    function int give_up_missing();
      int missing = required_total;
      required.delete();
      owners.delete();
      required_total = 0;
      return missing;
    endfunction

    function void forget_optional();
      optional.delete();
    endfunction

    function string describe_missing(int limit);
      string text = "";
      int shown = 0;
      foreach (required[record]) begin
        if (required[record] > 0 && shown < limit) begin
          text = {text, $sformatf(" %012h", record)};
          shown++;
        end
      end
      return text;
    endfunction

    // configuration access as the register file takes it
    function bit access(packet_t packet, int group, bit quiet, output response_t expected);
      logic [31:0] data = packet.data;
      logic [31:0] value;
      logic [31:0] mask = 32'hFFFF_FFFF;
      expected.write = packet.write;
      expected.address = packet.address;
      expected.group = group;
      expected.may_skip = group != 0;
      value = '0;
      case (packet.address)
        REG_ID: value = ID_VALUE;
        REG_CONTROL: begin
          if (packet.write)
            setup.control = data & 32'h7;
          value = setup.control;
        end
        REG_WINDOW_WIDTH: begin
          if (packet.write)
            setup.window_width = data & 32'h1FFF;
          value = setup.window_width;
        end
        REG_TIME_LIMIT: begin
          if (packet.write)
            setup.time_limit = data & 32'h1FFF;
          value = setup.time_limit;
        end
        REG_IDLE_TIMEOUT: begin
          if (packet.write)
            setup.idle_timeout = data & 32'hFFFF;
          value = setup.idle_timeout;
        end
        REG_MERGE_HOLDOFF: begin
          if (packet.write)
            setup.merge_holdoff = data & 32'hFFFF;
          value = setup.merge_holdoff;
        end
        REG_SORT_SPAN: begin
          if (packet.write)
            setup.sort_span = data & 32'h3FFF;
          value = setup.sort_span;
        end
        REG_SORT_TIMEOUT: begin
          if (packet.write)
            setup.sort_timeout = data & 32'hFFFF;
          value = setup.sort_timeout;
        end
        REG_TABLE_POINTER: begin
          if (packet.write)
            setup.table_pointer = int'(data[7:0]);
          value = 32'(setup.table_pointer);
        end
        REG_TABLE_DATA: begin
          if (packet.write)
            setup.table_word[setup.table_pointer] = data;
          value = setup.table_word[setup.table_pointer];
          setup.table_pointer = (setup.table_pointer + 1) % 256;
        end
        REG_TABLE_FILL: begin
          if (packet.write) begin
            for (int i = 0; i < 256; i++)
              setup.table_word[i] = data;
            value = data;
          end
        end
        REG_MAP_POINTER: begin
          if (packet.write)
            setup.map_pointer = int'(data[8:0]);
          value = 32'(setup.map_pointer);
        end
        REG_MAP_DATA: begin
          int word = setup.map_pointer / 2;
          if (packet.write) begin
            if (setup.map_pointer % 2 == 0)
              setup.map_word[word][31:0] = data;
            else
              setup.map_word[word][63:32] = data;
          end
          value = (setup.map_pointer % 2 == 0) ? setup.map_word[word][31:0] : setup.map_word[word][63:32];
          setup.map_pointer = (setup.map_pointer + 1) % 512;
        end
        REG_MAP_FILL: begin
          if (packet.write) begin
            for (int i = 0; i < 256; i++)
              setup.map_word[i] = {data, data};
            value = data;
          end
        end
        REG_SOFT_RESET: begin
          if (packet.write)
            return 0;
        end
        REG_MBIST: mask = '0;
        REG_PAIR_LATENCY_MAX: begin
          if (!packet.write || !quiet)
            mask = '0;
        end
        default: begin
          if ((packet.address >= REG_SINGLES0 && packet.address <= REG_RECORD_DROPS) || packet.address == REG_ORDER_ERRORS) begin
            int index = packet.address == REG_ORDER_ERRORS ? COUNT_ORDER_ERRORS : int'(packet.address - REG_SINGLES0);
            if (packet.write) begin
              count_low[index] = 0;
              count_high[index] = 0;
            end
            if (!quiet)
              mask = '0;
            expected.low = 32'(count_low[index]);
            expected.high = count_high[index] > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(count_high[index]);
            expected.mask = mask;
            return 1;
          end
        end
      endcase
      expected.low = value & mask;
      expected.high = value & mask;
      expected.mask = mask;
      return 1;
    endfunction

    function void expect_response(response_t expected);
      responses.push_back(expected);
    endfunction

    function int responses_required();
      int total = 0;
      foreach (responses[k])
        if (!responses[k].may_skip)
          total++;
      return total;
    endfunction

    function void forget_skippable();
      response_t kept [$];
      foreach (responses[k])
        if (!responses[k].may_skip)
          kept.push_back(responses[k]);
      responses = kept;
    endfunction

    function bit response_fits(response_t expected, logic [47:0] record);
      logic [31:0] data = record[39:8] & expected.mask;
      logic [31:0] seen = visible[39:8];
      if (record[46] != expected.write || record[45:40] != expected.address || (record[7:0] & visible[7:0]) != 8'd0)
        return 0;
      if (expected.mask == '0)
        return 1;
      if (seen == '1)
        return data >= expected.low && data <= expected.high;
      // with bits hidden only an exact value can be judged
      return expected.low != expected.high || ((data ^ expected.low) & seen) == '0;
    endfunction

    // responses come in packet order; packets of a stream group that follow a reset may be lost
    // only as a prefix of the group
    function bit check_response(logic [47:0] record);
      for (int k = 0; k < responses.size(); k++) begin
        if (response_fits(responses[k], record)) begin
          int group = responses[k].group;
          for (int j = 0; j < k; j++) begin
            if (!responses[j].may_skip) begin
              last_error = $sformatf("response %012h came before the one for address %02h (write %0d)",
                                     record, responses[j].address, responses[j].write);
              return 0;
            end
          end
          for (int j = 0; j <= k; j++)
            void'(responses.pop_front());
          if (group != 0) begin
            if (group_answered.exists(group))
              group_answered[group]++;
            else
              group_answered[group] = 1;
            foreach (responses[j])
              if (responses[j].group == group)
                responses[j].may_skip = 0;
          end
          return 1;
        end
        if (!responses[k].may_skip)
          break;
      end
      if (responses.size() == 0) begin
        last_error = $sformatf("unexpected response %012h (address %02h, data %08h)", record, record[45:40], record[39:8]);
        return 0;
      end
      last_error = $sformatf("response %012h (address %02h, data %08h) does not fit address %02h write %0d data %08h..%08h mask %08h",
                             record, record[45:40], record[39:8], responses[0].address, responses[0].write,
                             responses[0].low, responses[0].high, responses[0].mask);
      // a wrong value for the expected access is taken as its response, so later ones still line up
      if (!responses[0].may_skip && responses[0].address == record[45:40] && responses[0].write == record[46])
        void'(responses.pop_front());
      return 0;
    endfunction
  endclass

endpackage
