module sram_256x64 (
  input clock,
  input enable,
  input write,
  input [7:0] address,
  input [63:0] write_data,
  input [63:0] write_mask,
  output [63:0] read_data,
  input reset_n,
  input bist_enable,
  input bist_select,
  input bist_write,
  input bist_read,
  input [7:0] bist_address,
  input bist_data,
  input bist_clear,
  output bist_fail
);

  wire [63:0] macro_data;
  reg [63:0] read_register;
  reg bist_read_macro;
  reg bist_read_register;
  reg bist_expected_macro;
  reg bist_expected_register;
  reg bist_fail_flag;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clock),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM(write_mask),
    .A_BIST_CLK(clock),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_select & (bist_read | bist_write)),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN({64{bist_data}}),
    .A_BIST_BM({64{1'b1}})
  );

  // read data register beside the macro
  always @(posedge clock) begin
    read_register <= macro_data;
  end

  assign read_data = read_register;

  // bist read follows the data to the register
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_read_macro <= 1'b0;
      bist_read_register <= 1'b0;
      bist_expected_macro <= 1'b0;
      bist_expected_register <= 1'b0;
    end else begin
      bist_read_macro <= bist_enable & bist_select & bist_read;
      bist_read_register <= bist_read_macro;
      bist_expected_macro <= bist_data;
      bist_expected_register <= bist_expected_macro;
    end
  end

  // sticky compare
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail_flag <= 1'b0;
    end else if (bist_clear) begin
      bist_fail_flag <= 1'b0;
    end else if (bist_read_register && (read_register != {64{bist_expected_register}})) begin
      bist_fail_flag <= 1'b1;
    end
  end

  assign bist_fail = bist_fail_flag;

endmodule
