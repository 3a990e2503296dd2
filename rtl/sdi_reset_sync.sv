// ============================================================================
// sdi_reset_sync.sv  Reset synchronizer with test-mode bypass
// ============================================================================

module sdi_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic reset_async_n;
  logic reset_released;

  // Test mode holds both the synchronizer flops and the output out of reset
  assign reset_async_n = reset_in_n | test_mode;

  sdi_sync u_sync (
    .clk      (clk),
    .reset_n  (reset_async_n),
    .async_in (1'b1),
    .sync_out (reset_released)
  );

  assign reset_out_n = reset_released | test_mode;

endmodule
