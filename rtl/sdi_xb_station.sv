// ============================================================================
// sdi_xb_station.sv  One register stage of the expansion bus
// ============================================================================

module sdi_xb_station
  import sdi_pkg::*;
(
  input  logic                clk_video,
  input  logic [XB_WIDTH-1:0] xb_in,
  output logic [XB_WIDTH-1:0] xb_out
);

  // The bus belongs to the crosspoint, so the stage has no reset.
  always_ff @(posedge clk_video) begin
    xb_out <= xb_in;
  end

endmodule
