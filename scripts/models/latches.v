module sg13g2_slgcp_1 (
  input CLK,
  input GATE,
  input SCE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_dlhq_1 (
  input D,
  input GATE,
  output reg Q
);

  always @(D or GATE) begin
    if (GATE) begin
      Q = D;
    end
  end

endmodule

module sg13g2_dlhrq_1 (
  input D,
  input GATE,
  input RESET_B,
  output reg Q
);

  always @(D or GATE or RESET_B) begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (GATE) begin
      Q = D;
    end
  end

endmodule

module sg13g2_dlhr_1 (
  input D,
  input GATE,
  input RESET_B,
  output Q,
  output Q_N
);

  sg13g2_dlhrq_1 u_latch (
    .D(D),
    .GATE(GATE),
    .RESET_B(RESET_B),
    .Q(Q)
  );

  assign Q_N = ~Q;

endmodule

module sg13g2_dllrq_1 (
  input D,
  input GATE_N,
  input RESET_B,
  output reg Q
);

  always @(D or GATE_N or RESET_B) begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

endmodule

module sg13g2_dllr_1 (
  input D,
  input GATE_N,
  input RESET_B,
  output Q,
  output Q_N
);

  sg13g2_dllrq_1 u_latch (
    .D(D),
    .GATE_N(GATE_N),
    .RESET_B(RESET_B),
    .Q(Q)
  );

  assign Q_N = ~Q;

endmodule
