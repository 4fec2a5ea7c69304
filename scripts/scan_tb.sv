`timescale 1ns/1ps

module scan_tb;

  localparam CHAINS = 8;
  localparam PATTERN = 256;
  localparam MAX_LENGTH = 4096;
  localparam CAPTURES = 2;

  logic clk_core = 1'b0;
  logic clk_sys = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] rx0_data = '0;
  logic [15:0] pair_data;
  logic pair_valid;
  int length [CHAINS];
  int longest;
  bit pattern [CHAINS][MAX_LENGTH + PATTERN];
  int compared [CHAINS];
  int mismatches [CHAINS];
  string capture_clock [CAPTURES];
  string pattern_bits [CAPTURES][CHAINS];
  string response [CAPTURES][CHAINS];
  int shift_failures = 0;
  int capture_failures = 0;

  kokum_cp dut (
    .rx0_data(rx0_data),
    .rx0_valid(1'b0),
    .rx1_data(16'd0),
    .rx1_valid(1'b0),
    .pair_data(pair_data),
    .pair_valid(pair_valid),
    .pair_stall(1'b0),
    .clk_core(clk_core),
    .clk_sys(clk_sys),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(1'b1)
  );

  // one shift at 20 MHz, both clocks in phase
  task automatic shift_edge();
    #25;
    clk_core = 1'b1;
    clk_sys = 1'b1;
    #25;
    clk_core = 1'b0;
    clk_sys = 1'b0;
  endtask

  // Loads a pattern while the previous capture is shifted out. With the
  // clocks low the chain outputs show the last flops, so the bit driven
  // before shift e lands at position longest - e and the output before
  // shift e comes from position length - e.
  task automatic unload_and_load(int unload, int next, int shifts);
    int position;
    int seen [CHAINS];
    int wrong [CHAINS];
    for (int i = 0; i < CHAINS; i++) begin
      seen[i] = 0;
      wrong[i] = 0;
    end
    for (int e = 1; e <= shifts; e++) begin
      for (int i = 0; i < CHAINS; i++) begin
        position = length[i] - e;
        if (unload >= 0 && position >= 0 && response[unload][i][position] != "x") begin
          seen[i]++;
          if (pair_data[i] !== (response[unload][i][position] == "1"))
            wrong[i]++;
        end
        position = longest - e;
        rx0_data[i] = (next >= 0 && position < length[i]) ? (pattern_bits[next][i][position] == "1") : 1'b0;
      end
      shift_edge();
    end
    rx0_data = '0;
    if (unload >= 0) begin
      for (int i = 0; i < CHAINS; i++) begin
        $display("capture %0d on %s, chain %0d: %0d bits compared, %0d mismatches",
                 unload, capture_clock[unload], i, seen[i], wrong[i]);
        if (seen[i] == 0 || wrong[i] != 0)
          capture_failures++;
      end
    end
  endtask

  // one capture pulse with scan enable low, the other clock held low
  task automatic capture_pulse(string clock);
    scan_en = 1'b0;
    #25;
    if (clock == "clk_core")
      clk_core = 1'b1;
    else
      clk_sys = 1'b1;
    #25;
    clk_core = 1'b0;
    clk_sys = 1'b0;
    #25;
    scan_en = 1'b1;
  endtask

  initial begin
    int file;
    int chain;
    int index;
    int value;
    int cycles;
    string name;
    string kind;
    string text;

    if (!$value$plusargs("chains=%s", name))
      $fatal(1, "no +chains= file");
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", name);
    cycles = 0;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d", chain, value) != 2 || chain != i || value < 1 || value > MAX_LENGTH)
        $fatal(1, "bad line %0d in %s", i, name);
      length[i] = value;
      if (value > longest)
        longest = value;
      if (value + PATTERN > cycles)
        cycles = value + PATTERN;
    end
    $fclose(file);

    // patterns and expected responses of the captures
    if (!$value$plusargs("capture=%s", name))
      $fatal(1, "no +capture= file");
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", name);
    for (int c = 0; c < CAPTURES; c++) begin
      if ($fscanf(file, "%s %d %s", kind, index, text) != 3 || kind != "capture" || index != c)
        $fatal(1, "%s: no capture %0d", name, c);
      capture_clock[c] = text;
      for (int i = 0; i < CHAINS; i++) begin
        if ($fscanf(file, "%s %d %d %s", kind, index, chain, text) != 4 || kind != "load" || index != c
            || chain != i || text.len() != length[i])
          $fatal(1, "%s: bad load of capture %0d, chain %0d", name, c, i);
        pattern_bits[c][i] = text;
        if ($fscanf(file, "%s %d %d %s", kind, index, chain, text) != 4 || kind != "expect" || index != c
            || chain != i || text.len() != length[i])
          $fatal(1, "%s: bad response of capture %0d, chain %0d", name, c, i);
        response[c][i] = text;
      end
    end
    $fclose(file);

    // shift a random stream through every chain
    for (int i = 0; i < CHAINS; i++)
      for (int t = 0; t < cycles; t++)
        pattern[i][t] = 1'($urandom);
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i] && t < length[i] + PATTERN) begin
          compared[i]++;
          if (pair_data[i] !== pattern[i][t - length[i]])
            mismatches[i]++;
        end
        rx0_data[i] = pattern[i][t];
      end
      shift_edge();
    end
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: length %0d, %0d bits compared after %0d shifts, %0d mismatches",
               i, length[i], compared[i], length[i], mismatches[i]);
      if (compared[i] != PATTERN || mismatches[i] != 0)
        shift_failures++;
    end
    if (shift_failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d chains", shift_failures);

    // load, capture on one clock, and unload while the next pattern goes in
    unload_and_load(-1, 0, longest);
    for (int c = 0; c < CAPTURES; c++) begin
      capture_pulse(capture_clock[c]);
      unload_and_load(c, c + 1 < CAPTURES ? c + 1 : -1, longest);
    end
    if (capture_failures == 0)
      $display("SCAN CAPTURE PASS");
    else
      $display("SCAN CAPTURE FAIL: %0d chains", capture_failures);
    $finish;
  end

endmodule
