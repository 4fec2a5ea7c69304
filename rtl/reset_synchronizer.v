module reset_synchronizer (
  input clock,
  input async_reset_n,
  input test_mode,
  input test_reset_n,
  output reset_n_out
);

  reg stage1;
  reg stage2;
  wire stage_reset_n;

  // In test mode the tester's reset also clears the stages, so a soft reset pulse held in a
  // scan flop never resets them while a chain shifts through.
  assign stage_reset_n = test_mode ? test_reset_n : async_reset_n;

  always @(posedge clock or negedge stage_reset_n) begin
    if (!stage_reset_n) begin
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
