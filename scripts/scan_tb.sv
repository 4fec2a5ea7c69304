`timescale 1ns/1ps

module scan_tb;

  localparam CHAINS = 8;
  localparam PATTERN = 256;
  localparam MAX_LENGTH = 4096;

  logic clock = 1'b0;
  logic [15:0] rx0_data = '0;
  logic [15:0] pair_data;
  logic pair_valid;
  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + PATTERN];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  int failures = 0;

  // both clocks from the tester at 20 MHz, in phase
  always #25 clock = ~clock;

  kokum_cp dut (
    .rx0_data(rx0_data),
    .rx0_valid(1'b0),
    .rx1_data(16'd0),
    .rx1_valid(1'b0),
    .pair_data(pair_data),
    .pair_valid(pair_valid),
    .pair_stall(1'b0),
    .clk_core(clock),
    .clk_sys(clock),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1)
  );

  initial begin
    int file;
    int chain;
    int value;
    string name;
    if (!$value$plusargs("chains=%s", name))
      $fatal(1, "no +chains= file");
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", name);
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d", chain, value) != 2 || chain != i || value < 1 || value > MAX_LENGTH)
        $fatal(1, "bad line %0d in %s", i, name);
      length[i] = value;
      if (value + PATTERN > cycles)
        cycles = value + PATTERN;
    end
    $fclose(file);

    // Each falling edge samples the chain outputs and then drives the next
    // bit, so the bit driven at falling edge t is seen at falling edge t + length.
    for (int i = 0; i < CHAINS; i++)
      for (int t = 0; t < cycles; t++)
        pattern[i][t] = 1'($urandom);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i] && t < length[i] + PATTERN) begin
          compared[i]++;
          if (pair_data[i] !== pattern[i][t - length[i]])
            mismatches[i]++;
        end
        rx0_data[i] = pattern[i][t];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: length %0d, %0d bits compared after %0d shifts, %0d mismatches",
               i, length[i], compared[i], length[i], mismatches[i]);
      if (compared[i] != PATTERN || mismatches[i] != 0)
        failures++;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule
