`timescale 1ns/1ps

module reset4state_tb;

  reg clk_core = 1'b0;
  reg clk_sys = 1'b0;
  reg rst_n = 1'b1;
  reg [15:0] rx0_data = 16'd0;
  reg [15:0] rx1_data = 16'd0;
  reg rx0_valid = 1'b0;
  reg rx1_valid = 1'b0;
  reg pair_stall = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  wire [15:0] pair_data;
  wire pair_valid;

  always #3.571 clk_core = ~clk_core;
  always #10 clk_sys = ~clk_sys;

  kokum_cp dut (
    .rx0_data(rx0_data),
    .rx0_valid(rx0_valid),
    .rx1_data(rx1_data),
    .rx1_valid(rx1_valid),
    .pair_data(pair_data),
    .pair_valid(pair_valid),
    .pair_stall(pair_stall),
    .clk_core(clk_core),
    .clk_sys(clk_sys),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // outputs and the registers behind them
  localparam PROBES = 7;
  reg [8*40-1:0] probe_name [0:PROBES-1];
  integer unknown_count [0:PROBES-1];
  real first_unknown [0:PROBES-1];
  reg [PROBES-1:0] unknown;
  reg checking = 1'b0;
  integer samples = 0;
  integer failures = 0;
  integer k;

  initial begin
    probe_name[0] = "pair_valid";
    probe_name[1] = "pair_data";
    probe_name[2] = "u_pair_transmitter.sending";
    probe_name[3] = "u_pair_transmitter.data_out";
    probe_name[4] = "u_pair_transmitter.beat";
    probe_name[5] = "u_pair_transmitter.stall_sampled";
    probe_name[6] = "u_pair_fifo.read_empty";
    for (k = 0; k < PROBES; k = k + 1) begin
      unknown_count[k] = 0;
      first_unknown[k] = 0.0;
    end
  end

  always @(negedge clk_sys) begin
    unknown[0] = ^pair_valid === 1'bx;
    unknown[1] = ^pair_data === 1'bx;
    unknown[2] = ^dut.u_core.u_pair_transmitter.sending === 1'bx;
    unknown[3] = ^dut.u_core.u_pair_transmitter.data_out === 1'bx;
    unknown[4] = ^dut.u_core.u_pair_transmitter.beat === 1'bx;
    unknown[5] = ^dut.u_core.u_pair_transmitter.stall_sampled === 1'bx;
    unknown[6] = ^dut.u_core.u_pair_fifo.read_empty === 1'bx;
    if (checking) begin
      samples = samples + 1;
      for (k = 0; k < PROBES; k = k + 1) begin
        if (unknown[k]) begin
          if (unknown_count[k] == 0) begin
            first_unknown[k] = $realtime;
          end
          unknown_count[k] = unknown_count[k] + 1;
        end
      end
    end
  end

  // reset with both clocks running, then 4 us of idle ports
  initial begin
    #105;
    rst_n = 1'b0;
    #40;
    checking = 1'b1;
    #160;
    rst_n = 1'b1;
    #4000;
    checking = 1'b0;

    $display("four-state reset check over %0d clk_sys samples from reset assertion", samples);
    for (k = 0; k < PROBES; k = k + 1) begin
      if (unknown_count[k] > 0) begin
        $display("  %0s: unknown in %0d samples, first at %0.1f ns", probe_name[k], unknown_count[k], first_unknown[k]);
        failures = failures + 1;
      end else begin
        $display("  %0s: known throughout", probe_name[k]);
      end
    end
    $display("  pair_valid = %b, pair_data = %h at the end", pair_valid, pair_data);
    if (failures == 0) begin
      $display("RESET4STATE PASS");
    end else begin
      $display("RESET4STATE FAIL: %0d signals unknown after reset", failures);
    end
    $finish;
  end

endmodule
