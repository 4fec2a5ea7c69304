module reset_synchronizer (
  input clock,
  input async_reset_n,
  input test_mode,
  input test_reset_n,
  output reset_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // the tester drives reset directly in scan
  assign reset_n_out = test_mode ? test_reset_n : stage2;

endmodule
