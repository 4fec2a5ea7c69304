module mbist_stage #(
  parameter MACROS = 2
) (
  input clock,
  input reset_n,
  input bist_enable,
  input [MACROS-1:0] bist_select,
  input bist_write,
  input bist_read,
  input [7:0] bist_address,
  input bist_data,
  input bist_clear,
  output reg row_enable,
  output reg [MACROS-1:0] row_select,
  output reg row_write,
  output reg row_read,
  output reg [7:0] row_address,
  output reg row_data,
  output reg row_clear
);

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_enable <= 1'b0;
      row_select <= {MACROS{1'b0}};
      row_write <= 1'b0;
      row_read <= 1'b0;
      row_clear <= 1'b0;
    end else begin
      row_enable <= bist_enable;
      row_select <= bist_select;
      row_write <= bist_write;
      row_read <= bist_read;
      row_clear <= bist_clear;
    end
  end

  always @(posedge clock) begin
    row_address <= bist_address;
    row_data <= bist_data;
  end

endmodule
