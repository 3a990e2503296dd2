// ============================================================================
// sdi_hub_counter.sv  Saturating event counter, cleared by a write
// ============================================================================

module sdi_hub_counter (
  input  logic        clk_video,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic [6:0]  amount,
  output logic [31:0] count
);

  logic [32:0] sum;
  logic        gated_clk;

  assign sum = {1'b0, count} + {26'd0, amount};

  // A clear in the same cycle as an event wins, and the event is lost. The
  // gate also opens while reset is low, so that the reset still acts in a
  // simulation that starts with it already low.
  sdi_clock_gate u_gate (
    .clk         (clk_video),
    .enable      (clear | ((amount != 7'd0) & ~(&count)) | ~reset_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= 32'd0;
    end else begin
      if (clear) begin
        count <= 32'd0;
      end else if (sum[32]) begin
        count <= 32'hFFFF_FFFF;
      end else begin
        count <= sum[31:0];
      end
    end
  end

endmodule
