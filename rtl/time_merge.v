module time_merge (
  input clock,
  input reset_n,
  input [15:0] merge_holdoff,
  input in0_valid,
  input [39:0] in0_single,
  output in0_ready,
  input in1_valid,
  input [39:0] in1_single,
  output in1_ready,
  output out_valid,
  output [39:0] out_single,
  input out_ready
);

  reg port0_first;
  reg order_known;
  reg [15:0] waited;
  reg merged_valid;
  reg [39:0] merged_single;

  wire [23:0] difference;
  wire both;
  wire alone;
  wire waited_enough;
  wire output_free;
  wire take0;
  wire take1;

  // compare the two heads, used in the next cycle if neither head moves
  // Port 0 goes first on equal times.
  assign difference = in1_single[23:0] - in0_single[23:0];
  assign both = in0_valid && in1_valid;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port0_first <= 1'b0;
      order_known <= 1'b0;
    end else begin
      port0_first <= !difference[23];
      order_known <= both && !take0 && !take1;
    end
  end

  // hold-off for a lone head
  assign alone = in0_valid != in1_valid;
  assign waited_enough = waited >= merge_holdoff;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      waited <= 16'd0;
    end else if (!alone || take0 || take1) begin
      waited <= 16'd0;
    end else if (!waited_enough) begin
      waited <= waited + 16'd1;
    end
  end

  // selection
  assign output_free = !merged_valid || out_ready;
  assign take0 = output_free && in0_valid && (both ? (order_known && port0_first) : waited_enough);
  assign take1 = output_free && in1_valid && (both ? (order_known && !port0_first) : waited_enough);
  assign in0_ready = take0;
  assign in1_ready = take1;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      merged_valid <= 1'b0;
    end else if (take0 || take1) begin
      merged_valid <= 1'b1;
    end else if (out_ready) begin
      merged_valid <= 1'b0;
    end
  end

  always @(posedge clock) begin
    if (take0 || take1) begin
      merged_single <= take1 ? in1_single : in0_single;
    end
  end

  assign out_valid = merged_valid;
  assign out_single = merged_single;

endmodule
