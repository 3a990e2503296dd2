// ============================================================================
// sdi_filter.sv  DID and SDID filter table lookup
// ============================================================================

module sdi_filter #(
  parameter int ENTRIES = 16
) (
  input  logic                   clk_video,
  input  logic [ENTRIES*32-1:0]  filter_table,
  input  logic                   lookup_valid,
  input  logic                   lookup_stream,
  input  logic [7:0]             lookup_did,
  input  logic [7:0]             lookup_sdid,
  output logic                   result_valid,
  output logic                   result_match,
  output logic                   result_aud,
  output logic                   result_meta,
  output logic                   result_del
);

  // ---- Entry fields ----------------------------------------------------------
  localparam int DID_LSB    = 0;
  localparam int SDID_LSB   = 8;
  localparam int MASK_LSB   = 16;
  localparam int EXT_AUD    = 24;
  localparam int EXT_META   = 25;
  localparam int DEL        = 26;
  localparam int MATCH_Y    = 28;
  localparam int MATCH_C    = 29;

  logic               type_one;
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] lower_hit;
  logic [ENTRIES-1:0] winner;
  logic [ENTRIES-1:0] aud_bits;
  logic [ENTRIES-1:0] meta_bits;
  logic [ENTRIES-1:0] del_bits;

  // A type 1 packet carries a data block number in place of the SDID
  assign type_one = lookup_did[7];

  // ---- Compare every entry ---------------------------------------------------
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [31:0] entry;
      logic        enabled;
      logic        did_equal;
      logic        sdid_equal;
      entry      = filter_table[32*i +: 32];
      enabled    = lookup_stream ? entry[MATCH_Y] : entry[MATCH_C];
      did_equal  = entry[DID_LSB +: 8] == lookup_did;
      sdid_equal = ((lookup_sdid ^ entry[SDID_LSB +: 8]) & entry[MASK_LSB +: 8]) == 8'd0;
      hit[i]       = enabled & did_equal & (type_one | sdid_equal);
      aud_bits[i]  = entry[EXT_AUD];
      meta_bits[i] = entry[EXT_META];
      del_bits[i]  = entry[DEL];
    end
  end

  // ---- Lowest matching entry wins --------------------------------------------
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      lower_hit[i] = seen;
      seen         = seen | hit[i];
    end
  end

  assign winner = hit & ~lower_hit;

  // ---- Result register -------------------------------------------------------
  // Results are forced low between lookups, so they are never unknown while
  // the lookup fields still are after reset.
  always_ff @(posedge clk_video) begin
    result_valid <= lookup_valid;
    result_match <= lookup_valid & (|hit);
    result_aud   <= lookup_valid & (|(winner & aud_bits));
    result_meta  <= lookup_valid & (|(winner & meta_bits & ~aud_bits));
    result_del   <= lookup_valid & (|(winner & del_bits));
  end

endmodule
