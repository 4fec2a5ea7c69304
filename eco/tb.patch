diff -ruN a/tb/kokum_cp_tb.sv b/tb/kokum_cp_tb.sv
--- a/tb/kokum_cp_tb.sv
+++ b/tb/kokum_cp_tb.sv
@@ -564,6 +564,8 @@
     sys_cycles(20);
     model.forget_optional();
     model.forget_skippable();
+    if (model.setup.idle_timeout != 0)
+      model.discard_order();
   endtask
 
   task automatic give_up_missing_records();
@@ -600,17 +602,78 @@
   task automatic check_counters(string what);
     for (int address = REG_SINGLES0; address <= REG_RECORD_DROPS; address++)
       traffic.add_packet(1'b0, 6'(address), '0);
+    traffic.add_packet(1'b0, REG_ORDER_ERRORS, '0);
     commit();
     wait_outstanding(5000.0, what);
+    $display("note: ORDER_ERRORS %0d at %s", response_value[REG_ORDER_ERRORS], what);
   endtask
 
   task automatic clear_counters();
     for (int address = REG_SINGLES0; address <= REG_RECORD_DROPS; address++)
       traffic.add_packet(1'b1, 6'(address), '0);
+    traffic.add_packet(1'b1, REG_ORDER_ERRORS, '0);
     commit();
     wait_outstanding(5000.0, "counter clear");
   endtask
 
+  // descents counted by the bench, against the model and the chip
+  task automatic expect_order_errors(int expected, string why);
+    logic [31:0] value;
+    if (model.count_low[COUNT_ORDER_ERRORS] != expected || model.count_high[COUNT_ORDER_ERRORS] != expected)
+      fail($sformatf("the model counts %0d to %0d descents where the bench counts %0d (%s)",
+                     model.count_low[COUNT_ORDER_ERRORS], model.count_high[COUNT_ORDER_ERRORS], expected, why));
+    read_value(REG_ORDER_ERRORS, value);
+    $display("note: ORDER_ERRORS %0d, expected %0d: %s", value, expected, why);
+    if (value != expected)
+      fail($sformatf("ORDER_ERRORS reads %0d, expected %0d: %s", value, expected, why));
+  endtask
+
+  int descents = 0;
+
+  task automatic clear_order_errors();
+    write_register(REG_ORDER_ERRORS, 0);
+    wait_outstanding(5000.0, "ORDER_ERRORS clear");
+    descents = 0;
+  endtask
+
+  // One port sends a single and the other port singles at the given steps from its time, 20
+  // cycles past the lone burst bound for a burst of one (n = 0 and W = SORT_TIMEOUT + 2, so
+  // MERGE_HOLDOFF - 5). The late singles leave the merge behind the first and join its window.
+  task automatic late_singles(string what, int burst_port, int steps [$]);
+    real    bound = real'(model.setup.merge_holdoff) - 5.0;
+    int     delay = int'($ceil((bound + 20.0) * core_period_ns / SYS_PERIOD_NS));
+    longint raw = traffic.clock_ticks;
+    if (real'(delay + 3 * steps.size()) * SYS_PERIOD_NS / core_period_ns + 20.0 > real'(model.setup.idle_timeout))
+      fail($sformatf("late single at %0d clk_sys would meet the IDLE_TIMEOUT close", delay));
+    void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127, 8)), 9'd200, burst_port));
+    foreach (steps[k])
+      traffic.mark_late(traffic.add_single(raw + steps[k], traffic.crystal_in($urandom_range(127, 8)), 9'(220 + k), 1 - burst_port));
+    traffic.clock_ticks += 100000;
+    traffic.launch();
+    traffic.items[1 - burst_port].push_front(traffic.gap_item(ITEM_IDLE, delay));
+    commit();
+    settle(what);
+  endtask
+
+  // one descent, a late single 2 ticks before port 0's
+  task automatic late_pair(string what);
+    int steps [$];
+    steps.push_back(-2);
+    late_singles(what, 0, steps);
+  endtask
+
+  // a pause of IDLE_TIMEOUT and 20 core cycles at the pins closes the open window
+  task automatic pause_past_idle_timeout();
+    wait_ports_idle();
+    sys_cycles(int'($ceil(real'(model.setup.idle_timeout + 20) * core_period_ns / SYS_PERIOD_NS)));
+    model.discard_order();
+  endtask
+
+  // next time in the upper half of the 24-bit range, 0xC00000 in the low bits
+  function automatic longint upper_half_ticks(longint ticks);
+    return ((ticks >> 24) + 1) * 64'h100_0000 + 64'hC0_0000;
+  endfunction
+
   function automatic logic [31:0] table_entry(int offset, int energy_low, int energy_high);
     return {9'(energy_high), 9'(energy_low), 14'(offset)};
   endfunction
@@ -904,9 +967,45 @@
     settle("after oversize");
     check_counters("final counters");
 
+    upper_half_phase();
     stall_phase();
   endtask
 
+  // A single 2^23 + 2 ticks after the opener of an open window, with nothing between them, is
+  // merged behind it and reads as earlier, so it is one descent. After a pause longer than
+  // IDLE_TIMEOUT the same step is not compared.
+  task automatic upper_half_phase();
+    clear_order_errors();
+    for (int w = 0; w < 2; w++) begin
+      longint raw = traffic.clock_ticks;
+      void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127)), 9'd200, 0));
+      void'(traffic.add_single(raw + 64'h80_0002, traffic.crystal_in($urandom_range(127)), 9'd210, 0));
+      traffic.clock_ticks = raw + 64'h80_0002 + 100000;
+      traffic.launch();
+      // 30 clk_sys: the opener has left its sorting queue, and its window is still open
+      traffic.items[0].insert(1, traffic.gap_item(ITEM_IDLE, 30));
+      commit();
+      settle("2^23 + 2 after the opener");
+      descents++;
+      expect_order_errors(descents, "one more, the single 2^23 + 2 ticks after the opener that it follows");
+    end
+
+    for (int w = 0; w < 2; w++) begin
+      longint raw = traffic.clock_ticks;
+      void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127)), 9'd200, 0));
+      traffic.launch();
+      commit();
+      pause_past_idle_timeout();
+      void'(traffic.add_single(raw + 64'h80_0002 + 64'(w) * 64'h3F_0000, traffic.crystal_in($urandom_range(127)), 9'd210, w));
+      traffic.clock_ticks = raw + 64'h100_0000;
+      traffic.launch();
+      commit();
+      settle("upper half step after a pause");
+      expect_order_errors(descents, "none more, the upper half step after a pause longer than IDLE_TIMEOUT");
+    end
+    check_counters("upper half steps");
+  endtask
+
   // reorder: R1
   task automatic test_reorder();
     int halves [$];
@@ -989,7 +1088,90 @@
     lone_burst_phase();
     late_single_phase();
     half_range_phase();
+    late_run_phase();
     check_counters("late single counters");
+    idle_close_phase();
+  endtask
+
+  // A late single that finds the window closed by IDLE_TIMEOUT opens a window of its own and is
+  // not counted, and one that joins the window is counted. Two table fills line the singles up:
+  // port 0's is looked up when the first fill ends and port 1's, 200 ticks earlier, when the
+  // second ends, so each step of IDLE_TIMEOUT moves the close by one core cycle against the late
+  // single whatever the clock phase. No pair is accepted at a time difference of 200, so the
+  // join shows in WINDOWS alone.
+  task automatic idle_close_phase();
+    int          low = 200;
+    int          high = 328;
+    int          timeout;
+    logic [31:0] windows;
+    logic [31:0] count;
+
+    write_register(REG_SORT_TIMEOUT, 24);
+    write_register(REG_MERGE_HOLDOFF, 60);
+    wait_outstanding(5000.0, "idle close setup");
+
+    // smallest IDLE_TIMEOUT at which the late single joins
+    while (high - low > 1) begin
+      int middle = (low + high) / 2;
+      idle_close_trial(middle, windows, count);
+      if (windows != 0)
+        high = middle;
+      else
+        low = middle;
+    end
+    timeout = high;
+
+    for (int step = -2; step <= 2; step++) begin
+      idle_close_trial(timeout + step, windows, count);
+      $display("note: IDLE_TIMEOUT %0d: WINDOWS %0d, ORDER_ERRORS %0d", timeout + step, windows, count);
+      if (windows != (step >= 0))
+        fail($sformatf("IDLE_TIMEOUT %0d: WINDOWS %0d, not monotonic in IDLE_TIMEOUT", timeout + step, windows));
+    end
+    $display("note: the late single joins from IDLE_TIMEOUT %0d", timeout);
+
+    clear_counters();
+    check_counters("idle close counters");
+  endtask
+
+  task automatic idle_close_trial(int timeout, output logic [31:0] windows, output logic [31:0] count);
+    longint raw = traffic.clock_ticks;
+    traffic.add_packet(1'b1, REG_IDLE_TIMEOUT, 32'(timeout));
+    traffic.add_packet(1'b1, REG_WINDOWS, '0);
+    traffic.add_packet(1'b1, REG_ORDER_ERRORS, '0);
+    commit();
+    wait_outstanding(5000.0, "idle close trial");
+
+    // the singles are judged here, not by the model
+    void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127, 8)), 9'd200, 0));
+    void'(traffic.add_single(raw - 200, traffic.crystal_in($urandom_range(127, 8)), 9'd220, 1));
+    traffic.clock_ticks += 100000;
+    traffic.launch();
+    traffic.items[0].push_front(traffic.packet_item(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500)));
+    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500)));
+    traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, 113));
+    commit(1'b0, 1'b0);
+    wait_ns(512.0 * core_period_ns);
+    settle("late single at the IDLE_TIMEOUT close");
+    read_value(REG_WINDOWS, windows);
+    read_value(REG_ORDER_ERRORS, count);
+    if (count != windows)
+      fail($sformatf("IDLE_TIMEOUT %0d: the late single %s the window but ORDER_ERRORS reads %0d", timeout,
+                     windows != 0 ? "joins" : "does not join", count));
+  endtask
+
+  // Late singles that tie with the single ahead of them or ascend behind the first late one add
+  // nothing to ORDER_ERRORS.
+  task automatic late_run_phase();
+    int steps [$];
+    steps.push_back(0);
+    late_singles("late single of equal time", 1, steps);
+    expect_order_errors(descents, "none more, port 0's late single ties with port 1's ahead of it");
+    steps.delete();
+    steps.push_back(-4);
+    steps.push_back(-2);
+    late_singles("two late singles", 0, steps);
+    descents++;
+    expect_order_errors(descents, "one more, two late singles 4 and 2 ticks before port 0's, ascending");
   endtask
 
   // Port 0 sends seven singles alone at line rate, and the merge holds the first (offset -40) for
@@ -1027,6 +1209,7 @@
     write_register(REG_MERGE_HOLDOFF, 120);
     write_register(REG_IDLE_TIMEOUT, 300);
     wait_outstanding(5000.0, "lone burst setup");
+    clear_order_errors();
     foreach (sizes[k]) begin
       int  n = sizes[k];
       real bound = lone_burst_bound(n, interval);
@@ -1047,6 +1230,11 @@
           traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, delay));
           commit();
           settle(past ? "past the lone burst bound" : "at the lone burst bound");
+
+          // past the bound the late single follows burst single n, 5 ticks later than itself
+          descents += past;
+          expect_order_errors(descents, past ? $sformatf("one more, the late single behind the last of %0d", n + 1)
+                                             : "none more, the single at the bound in order");
         end
       end
     end
@@ -1083,6 +1271,10 @@
       traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, 70));
       commit();
       settle("late single");
+
+      // behind burst single n - 1, whose time is 10(n - 1) + 2 ticks later
+      descents++;
+      expect_order_errors(descents, $sformatf("one more, the late single behind a burst of %0d", n));
     end
   endtask
 
@@ -1101,6 +1293,10 @@
       traffic.items[0].insert(2, traffic.gap_item(ITEM_IDLE, 40));
       commit();
       settle("half range");
+
+      // The third single is compared with the second, not with the opener. Its step of 2^23 - 3
+      // ticks has bit 23 clear, so it is no descent.
+      expect_order_errors(descents, "none more, the third single 2^23 - 3 ticks after the second");
     end
   endtask
 
@@ -1112,12 +1308,20 @@
     real    fill_ns;
     int     burst_slots = 30;
     int     soft_bits [$];
+    longint first_ticks;
+    longint resume_ticks;
 
     program_basic(POLICY_SPLIT, 50, 50);
     mixed_burst(40, 2, 8, all_modules);
     settle("before reset");
     check_counters("before reset");
 
+    // rst_n and a core reset clear a count of 1
+    if (kind != 2) begin
+      late_pair("descent before the reset");
+      expect_order_errors(1, "one, the late single of a burst of one");
+    end
+
     // addresses without side effects, every one different, for the access stream after a reset
     for (int a = 0; a <= 8; a++)
       stream_addresses.push_back(a);
@@ -1133,6 +1337,9 @@
     // Records pile up behind a stall while line-rate traffic runs that the reset may cut. A table
     // fill with the words already there holds the calibration port, so the receive FIFOs fill.
     stall_request = 1'b1;
+    if (kind != 2)
+      traffic.clock_ticks = upper_half_ticks(traffic.clock_ticks);
+    first_ticks = traffic.clock_ticks;
     for (int w = 0; w < (kind == 0 ? 18 : 10); w++)
       traffic.add_group(8, 2, 6, all_modules, 120, 380, 500, 1'b1);
     traffic.launch();
@@ -1188,10 +1395,19 @@
     traffic.packets_quiet = kind != 2;
     foreach (stream_addresses[k])
       traffic.add_packet(1'b0, 6'(stream_addresses[k]), '0);
+
+    // After rst_n and a core reset the stream lies before every single sent ahead of the reset,
+    // so its first single would count in ORDER_ERRORS if it were compared. Its times also lie in
+    // the upper half of the range, where they read as earlier than a time reset to 0.
+    resume_ticks = traffic.clock_ticks;
+    if (kind != 2)
+      traffic.clock_ticks = first_ticks - 100000;
     for (int k = 0; k < stream_addresses.size(); k++) begin
       void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in($urandom_range(127)), 9'd200, 1, kind != 0));
       traffic.clock_ticks += 1000;
     end
+    if (kind != 2)
+      traffic.clock_ticks = resume_ticks;
     traffic.launch();
     commit();
     traffic.packet_group = 0;
@@ -1214,6 +1430,8 @@
     model.forget_skippable();
     model.forget_optional();
     wait_ns(3000.0);
+    if (kind != 2)
+      expect_order_errors(0, "none, the first single after the reset is not compared");
     if (kind == 0)
       program_basic(POLICY_SPLIT, 50, 50);
 
@@ -1229,6 +1447,13 @@
       settle("before soft reset");
       mixed_burst(10, 2, 8, all_modules);
       settle("before soft reset");
+      if (soft_bits[b] != 2) begin
+        clear_order_errors();
+        late_pair("descent before the core reset");
+        expect_order_errors(1, "one, the late single of a burst of one");
+        traffic.clock_ticks = upper_half_ticks(traffic.clock_ticks);
+      end
+      first_ticks = traffic.clock_ticks;
       for (int w = 0; w < 6; w++)
         traffic.add_group(8, 2, 6, all_modules, 120, 380, 500, 1'b1);
       traffic.launch();
@@ -1244,10 +1469,15 @@
         model.core_reset();
       foreach (stream_addresses[j])
         traffic.add_packet(1'b0, 6'(stream_addresses[j]), '0);
+      resume_ticks = traffic.clock_ticks;
+      if (soft_bits[b] != 2)
+        traffic.clock_ticks = first_ticks - 100000;
       for (int j = 0; j < stream_addresses.size() + 1; j++) begin
         void'(traffic.add_single(traffic.clock_ticks, traffic.crystal_in($urandom_range(127)), 9'd200, 1, 1'b1));
         traffic.clock_ticks += 1000;
       end
+      if (soft_bits[b] != 2)
+        traffic.clock_ticks = resume_ticks;
       traffic.launch();
       commit();
       traffic.packet_group = 0;
@@ -1270,6 +1500,8 @@
       model.forget_skippable();
       model.forget_optional();
       wait_ns(quiet_ns());
+      if (soft_bits[b] != 2)
+        expect_order_errors(0, "none, the first single after the core reset is not compared");
     end
 
     // configuration survives a soft reset, rst_n restores reset values
@@ -1286,6 +1518,44 @@
     mixed_burst(40, 2, 8, all_modules);
     settle("after reset");
     check_counters("after reset");
+    if (kind == 2)
+      sys_reset_order_phase();
+  endtask
+
+  // A sys soft reset keeps ORDER_ERRORS and the time of the last merged single. A count made
+  // before it reads the same after the flush, and a single after the flush that lies 2 ticks
+  // before the last single ahead of the reset counts once more.
+  task automatic sys_reset_order_phase();
+    longint raw;
+    int     late;
+    write_register(REG_IDLE_TIMEOUT, 400);
+    wait_outstanding(5000.0, "sys reset setup");
+    clear_order_errors();
+    late_pair("descent before the sys reset");
+    descents++;
+    expect_order_errors(descents, "one, the late single of a burst of one");
+
+    // the read starts 50 clk_sys after the last beat of SOFT_RESET, past the flush, and port 1's
+    // single 9 after the read
+    raw = traffic.clock_ticks;
+    void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127, 8)), 9'd200, 0));
+    late = traffic.add_single(raw - 2, traffic.crystal_in($urandom_range(127, 8)), 9'd220, 1);
+    traffic.mark_late(late);
+    traffic.clock_ticks += 100000;
+    traffic.launch();
+    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_SOFT_RESET, 32'd2));
+    traffic.items[0].push_back(traffic.gap_item(ITEM_IDLE, 49));
+    traffic.items[0].push_back(traffic.packet_item(1'b0, REG_ORDER_ERRORS, '0));
+    traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, 64));
+    response_seen[REG_ORDER_ERRORS] = 1'b0;
+    commit();
+    settle("single after the sys reset");
+    $display("note: ORDER_ERRORS %0d after the sys soft reset, %0d before it", response_value[REG_ORDER_ERRORS], descents);
+    if (!response_seen[REG_ORDER_ERRORS] || response_value[REG_ORDER_ERRORS] != descents)
+      fail("ORDER_ERRORS not kept by the sys soft reset");
+    descents++;
+    expect_order_errors(descents, "one more, the first single after the sys reset compared with the one before it");
+    check_counters("sys reset order counters");
   endtask
 
   // framing: R6
@@ -1406,6 +1676,7 @@
       fail($sformatf("%s: %0d responses missing", what, model.responses_required()));
     give_up_missing_records();
     model.forget_optional();
+    model.discard_order();
     check_counters(what);
   endtask
 
@@ -1500,6 +1771,7 @@
     check_counters("counting");
     clear_counters();
     check_counters("cleared");
+    clear_meets_descent_phase();
 
     // map write in mid-traffic on port 0 while port 1 carries singles: (5,9) goes out of view
     map_modules.push_back(5);
@@ -1564,6 +1836,87 @@
     check_counters("config counters");
   endtask
 
+  // A write to ORDER_ERRORS in the core cycle of a descent must leave the counter at 1. Two table
+  // fills hold the calibration while a late single waits on port 1 and the write waits behind
+  // them on port 0. The single is looked up when the first fill ends and the write is taken when
+  // the second has ended, so both count from the same core cycle whatever the clock phase, and
+  // each step of MERGE_HOLDOFF moves the descent by exactly one core cycle against the write.
+  task automatic clear_meets_descent_phase();
+    int          low = 192;
+    int          high = 320;
+    int          holdoff;
+    int          offsets [4] = '{2, 1, 0, -1};
+    int          response_expected [4] = '{0, 1, 1, 0};
+    int          count_expected [4] = '{1, 1, 1, 0};
+    logic [31:0] response;
+    logic [31:0] count;
+
+    write_register(REG_SORT_TIMEOUT, 24);
+    write_register(REG_IDLE_TIMEOUT, 700);
+    wait_outstanding(5000.0, "clear setup");
+
+    // smallest hold-off whose descent the counter keeps
+    while (high - low > 1) begin
+      int middle = (low + high) / 2;
+      clear_trial(middle, response, count);
+      if (count != 0)
+        high = middle;
+      else
+        low = middle;
+    end
+    holdoff = high;
+
+    // The response holds the value two core cycles after the write, so it shows a descent in the
+    // cycle of the write and in the next one. Each of the first three trials leaves a count of 1
+    // for the next one to clear.
+    foreach (offsets[k]) begin
+      clear_trial(holdoff + offsets[k], response, count);
+      $display("note: clear of ORDER_ERRORS, descent %0d core cycles after it: response %0d, read %0d",
+               offsets[k], response, count);
+      if (response != response_expected[k] || count != count_expected[k])
+        fail($sformatf("clear with the descent %0d cycles after it: response %0d and count %0d, expected %0d and %0d",
+                       offsets[k], response, count, response_expected[k], count_expected[k]));
+    end
+    $display("note: MERGE_HOLDOFF %0d puts the descent in the cycle of the clear", holdoff);
+
+    write_register(REG_SORT_TIMEOUT, 32);
+    write_register(REG_MERGE_HOLDOFF, 96);
+    write_register(REG_IDLE_TIMEOUT, 160);
+    wait_outstanding(5000.0, "clear setup");
+    clear_order_errors();
+    check_counters("clear in the cycle of a descent");
+  endtask
+
+  // Port 0 sends a single, after 60 clk_sys two table fills of the words already there and the
+  // clear, and port 1 a single 10 ticks earlier than port 0's once the first fill runs.
+  task automatic clear_trial(int holdoff, output logic [31:0] response, output logic [31:0] count);
+    longint raw = traffic.clock_ticks;
+    int     late;
+    write_register(REG_MERGE_HOLDOFF, holdoff);
+    wait_outstanding(5000.0, "holdoff");
+    void'(traffic.add_single(raw, traffic.crystal_in($urandom_range(127, 8)), 9'd200, 0));
+    late = traffic.add_single(raw - 10, traffic.crystal_in($urandom_range(127, 8)), 9'd220, 1);
+    traffic.mark_late(late);
+    traffic.clock_ticks += 100000;
+    traffic.launch();
+    traffic.items[0].push_back(traffic.gap_item(ITEM_IDLE, 60));
+    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500)));
+    traffic.items[0].push_back(traffic.gap_item(ITEM_IDLE, 4));
+    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_TABLE_FILL, table_entry(0, 16, 500)));
+    traffic.items[0].push_back(traffic.packet_item(1'b1, REG_ORDER_ERRORS, '0));
+    traffic.items[1].push_front(traffic.gap_item(ITEM_IDLE, 86));
+    response_seen[REG_ORDER_ERRORS] = 1'b0;
+    traffic.packets_quiet = 1'b0;
+    commit();
+    traffic.packets_quiet = 1'b1;
+    wait_ns(512.0 * core_period_ns);
+    settle("clear in the cycle of a descent");
+    if (!response_seen[REG_ORDER_ERRORS])
+      fail("no response to the clear of ORDER_ERRORS");
+    response = response_value[REG_ORDER_ERRORS];
+    read_value(REG_ORDER_ERRORS, count);
+  endtask
+
   // Host map accesses meet lane lookups. Only the rows of the traffic's modules hold a mixed
   // pattern, and the host reads and rewrites rows of other modules that are all 0 or all 1, so a
   // lookup that takes the host's row instead of its own changes its accept bit. The rewrites keep
@@ -1654,10 +2007,12 @@
   // mbist: receivers discard singles while the engine owns the SRAMs
   task automatic test_mbist();
     logic [31:0] value;
+    longint      restart_ticks;
     program_basic(POLICY_SPLIT, 50, 50);
     mixed_burst(20, 2, 8, all_modules);
     settle("before mbist");
     check_counters("before mbist");
+    restart_ticks = traffic.clock_ticks - 50000;
 
     // a start without MBIST_SELECT does nothing
     write_register(REG_MBIST, 32'd1);
@@ -1688,10 +2043,13 @@
     select_mbist(1'b0);
     check_counters("singles discarded during mbist");
 
-    // memory contents are lost: rewrite and run again
+    // Memory contents are lost, so the table and map are written again. The traffic restarts
+    // about 50,000 ticks before the last single ahead of the select, which would count if compared.
     program_basic(POLICY_SPLIT, 50, 50);
+    traffic.clock_ticks = restart_ticks;
     mixed_burst(30, 2, 8, all_modules);
     settle("after mbist");
+    expect_order_errors(0, "none, the first single after MBIST_SELECT is not compared");
     check_counters("after mbist");
   endtask
 
@@ -1757,6 +2115,8 @@
       fail("MBIST_SELECT changed with singles in flight");
     write_register(REG_CONTROL, (model.setup.control & ~32'h4) | (on ? 32'h4 : 32'h0));
     wait_outstanding(5000.0, "MBIST_SELECT");
+    if (on)
+      model.discard_order();
     sys_cycles(10);
   endtask
 
@@ -1777,6 +2137,7 @@
     program_basic(POLICY_SPLIT, 50, 50);
     mixed_burst(20, 2, 8, all_modules);
     settle("test mode");
+    late_pair("late single in test mode");
     check_counters("test mode counters");
 
     // the soft pulse does not reach the core logic in test_mode, so the flush runs and the
diff -ruN a/tb/kokum_model.sv b/tb/kokum_model.sv
--- a/tb/kokum_model.sv
+++ b/tb/kokum_model.sv
@@ -27,14 +27,15 @@
   localparam logic [5:0] REG_PAIRS            = 6'h17;
   localparam logic [5:0] REG_RECORD_DROPS     = 6'h18;
   localparam logic [5:0] REG_PAIR_LATENCY_MAX = 6'h19;
+  localparam logic [5:0] REG_ORDER_ERRORS     = 6'h1A;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B43_5031;
+  localparam logic [31:0] ID_VALUE = 32'h4B43_5032;
 
   localparam int POLICY_KEEP   = 0;
   localparam int POLICY_SPLIT  = 1;
   localparam int POLICY_REJECT = 2;
 
-  // counters 0x10 to 0x18 by index
+  // counters 0x10 to 0x18 by index, then ORDER_ERRORS
   localparam int COUNT_SINGLES0       = 0;
   localparam int COUNT_SINGLES1       = 1;
   localparam int COUNT_DROPS0         = 2;
@@ -44,7 +45,8 @@
   localparam int COUNT_POLICY_REJECTS = 6;
   localparam int COUNT_PAIRS          = 7;
   localparam int COUNT_RECORD_DROPS   = 8;
-  localparam int COUNTERS             = 9;
+  localparam int COUNT_ORDER_ERRORS   = 9;
+  localparam int COUNTERS             = 10;
 
   // a single as sent, with the unwrapped raw time
   typedef struct {
@@ -222,6 +224,11 @@
     int window_closer [int];
     bit scored [int];
 
+    // time of the last single to leave the merge, for ORDER_ERRORS
+    bit     order_known;
+    longint order_last;
+    bit     order_last_maybe;
+
     string  last_error;
     owner_t last_owner;
     int     group_answered [int];
@@ -234,6 +241,7 @@
       visible = '1;
       window_next = 0;
       required_total = 0;
+      order_known = 0;
       clear_counters();
     endfunction
 
@@ -253,10 +261,31 @@
     function void hard_reset();
       setup.hard_reset();
       clear_counters();
+      discard_order();
     endfunction
 
     function void core_reset();
       clear_counters();
+      discard_order();
+    endfunction
+
+    // The next single to leave the merge is not compared. The chip discards the time at a core
+    // reset, while MBIST_SELECT is set and when a window closes by IDLE_TIMEOUT.
+    function void discard_order();
+      order_known = 0;
+    endfunction
+
+    // a single that leaves the merge before the one ahead of it, by the signed 24-bit rule
+    function void merge_leave(single_t s, longint t);
+      if (order_known && time_difference(order_last, t) < 0) begin
+        if (s.maybe || order_last_maybe)
+          count(COUNT_ORDER_ERRORS, 0, 1);
+        else
+          count(COUNT_ORDER_ERRORS, 1, 1);
+      end
+      order_known = 1;
+      order_last = t;
+      order_last_maybe = s.maybe;
     endfunction
 
     function longint corrected(single_t s, kokum_setup old_setup, kokum_setup new_setup);
@@ -310,6 +339,9 @@
         end
       end
 
+      foreach (ordered[i])
+        merge_leave(ordered[i], times[i]);
+
       // windows on the opening single
       start = 0;
       while (start < ordered.size()) begin
@@ -635,8 +667,8 @@
             mask = '0;
         end
         default: begin
-          if (packet.address >= REG_SINGLES0 && packet.address <= REG_RECORD_DROPS) begin
-            int index = int'(packet.address - REG_SINGLES0);
+          if ((packet.address >= REG_SINGLES0 && packet.address <= REG_RECORD_DROPS) || packet.address == REG_ORDER_ERRORS) begin
+            int index = packet.address == REG_ORDER_ERRORS ? COUNT_ORDER_ERRORS : int'(packet.address - REG_SINGLES0);
             if (packet.write) begin
               count_low[index] = 0;
               count_high[index] = 0;
