// ============================================================================
// sdi_reset_cross.sv  Foreign reset synchronized on both edges
// ============================================================================

module sdi_reset_cross (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic reset_stage1_n;
  logic reset_stage2_n;

  // The foreign reset is sampled as data and never clears these stages, so
  // the logic behind them enters and leaves reset only at an edge of clk.
  // Both reset minimum lengths cover the two stages.
  always_ff @(posedge clk) begin
    reset_stage1_n <= reset_in_n;
    reset_stage2_n <= reset_stage1_n;
  end

  assign reset_out_n = reset_stage2_n | test_mode;

endmodule
