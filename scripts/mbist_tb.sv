`timescale 1ns/1ps

module mbist_tb;

  localparam MACROS = 8;
  localparam [5:0] ID = 6'h00;
  localparam [5:0] CONTROL = 6'h01;
  localparam [5:0] MBIST = 6'h0F;

  logic clk_core = 1'b0;
  logic clk_sys = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] rx0_data = '0;
  logic rx0_valid = 1'b0;
  logic [15:0] pair_data;
  logic pair_valid;

  always #3.571 clk_core = ~clk_core;
  always #10 clk_sys = ~clk_sys;

  kokum_cp dut (
    .rx0_data(rx0_data),
    .rx0_valid(rx0_valid),
    .rx1_data(16'd0),
    .rx1_valid(1'b0),
    .pair_data(pair_data),
    .pair_valid(pair_valid),
    .pair_stall(1'b0),
    .clk_core(clk_core),
    .clk_sys(clk_sys),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // responses from the pair port
  logic [47:0] record;
  int beats = 0;
  int responses = 0;
  logic [5:0] response_address;
  logic [31:0] response_data;

  always @(negedge clk_sys) begin
    if (pair_valid) begin
      record = {record[31:0], pair_data};
      beats++;
      if (beats == 3) begin
        beats = 0;
        if (record[47]) begin
          responses++;
          response_address = record[45:40];
          response_data = record[39:8];
        end
      end
    end else begin
      beats = 0;
    end
  end

  // configuration packet on port 0: three beats, energy field 0
  task automatic send_packet(bit write, logic [5:0] address, logic [31:0] data);
    logic [47:0] word;
    word = {write, address, data, 9'd0};
    for (int beat = 0; beat < 3; beat++) begin
      @(negedge clk_sys);
      rx0_valid = 1'b1;
      rx0_data = word[47 - 16 * beat -: 16];
    end
    @(negedge clk_sys);
    rx0_valid = 1'b0;
    rx0_data = '0;
  endtask

  task automatic access(bit write, logic [5:0] address, logic [31:0] data, output logic [31:0] value);
    int seen;
    seen = responses;
    send_packet(write, address, data);
    for (int cycle = 0; cycle < 200 && responses == seen; cycle++)
      @(negedge clk_sys);
    if (responses == seen || response_address != address)
      $fatal(1, "no response to the access of register %02h", address);
    value = response_data;
  endtask

  // core cycles, for the test time as the status shows it
  longint core_cycles = 0;
  always @(posedge clk_core)
    core_cycles++;

  initial begin
    logic [31:0] value;
    logic [31:0] expected_id;
    longint started;
    longint finished;
    int polls;

    #205;
    rst_n = 1'b1;
    repeat (20) @(negedge clk_sys);

    access(1'b0, ID, 32'd0, value);
    $display("ID reads %08h", value);
    if (!$value$plusargs("id=%h", expected_id))
      expected_id = 32'h4B435032;
    if (value != expected_id)
      $fatal(1, "wrong ID");

    access(1'b1, CONTROL, 32'h4, value);
    repeat (10) @(negedge clk_sys);

    // the response to the start shows busy
    access(1'b1, MBIST, 32'h1, value);
    started = core_cycles;
    $display("MBIST start answered with %08h", value);
    if (!value[17] || value[16])
      $fatal(1, "MBIST not busy after its start");

    // The limit of five times the planned 20,500 core cycles only catches a
    // hung engine; the test time itself is taken from the status.
    polls = 0;
    value = 32'h0;
    while (!value[16] && core_cycles - started < 102500) begin
      repeat (10) @(negedge clk_sys);
      access(1'b0, MBIST, 32'd0, value);
      polls++;
    end
    finished = core_cycles;
    access(1'b1, CONTROL, 32'h0, value);
    access(1'b0, MBIST, 32'd0, value);

    $display("MBIST register %08h after %0d polls, done seen %0d core cycles after the start (%0.1f us)",
             value, polls, finished - started, (finished - started) * 7.142 / 1000.0);
    for (int macro = 0; macro < MACROS; macro++)
      $display("  macro %0d: %s", macro, value[macro] ? "fail" : "pass");
    if (value[16] && value[MACROS-1:0] == '0 && !value[17])
      $display("MBIST PASS");
    else if (!value[16])
      $display("MBIST FAIL: not done");
    else
      $display("MBIST FAIL: fail bits %02h", value[MACROS-1:0]);
    $finish;
  end

endmodule
