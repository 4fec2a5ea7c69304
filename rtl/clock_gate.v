module clock_gate (
  input clock,
  input enable,
  input test_enable,
  output gated_clock
);

  sg13g2_slgcp_1 u_cell (
    .GCLK(gated_clock),
    .GATE(enable),
    .CLK(clock),
    .SCE(test_enable)
  );

endmodule
