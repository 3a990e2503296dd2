// ============================================================================
// sdi_tx_stream.sv  Transmit packet walker and word replace, one stream
// ============================================================================

module sdi_tx_stream #(
  parameter int ENTRIES  = 16,
  parameter bit STREAM_Y = 1'b1
) (
  input  logic                  clk_video,
  input  logic                  reset,
  input  logic [9:0]            in_word,
  input  logic [ENTRIES*32-1:0] filter_table,
  input  logic                  ctrl_delete_enable,
  input  logic                  space_open,
  input  logic                  offer,
  input  logic                  emit_here,
  input  logic [9:0]            emit_word,
  input  logic                  emit_cs,
  input  logic                  emit_sum_start,
  input  logic                  emit_sum_add,
  output logic                  trs_here,
  output logic                  insert_go,
  output logic                  cut,
  output logic                  deleted,
  output logic [9:0]            out_word
);

  // ---- Look-ahead window -----------------------------------------------------
  logic [9:0] window1;
  logic [9:0] window2;
  logic [9:0] window3;
  logic       ones1;
  logic       ones2;
  logic       zero1;
  logic       zero2;
  logic       adf_here;

  // TRS and ADF starts are found one word early and registered beside the
  // window, so that the decide stage takes them straight from flops.
  always_ff @(posedge clk_video) begin
    window1  <= in_word;
    window2  <= window1;
    window3  <= window2;
    ones1    <= &in_word;
    ones2    <= ones1;
    zero1    <= ~|in_word;
    zero2    <= zero1;
    trs_here <= ones2 & zero1 & ~|in_word;
    adf_here <= zero2 & ones1 & &in_word;
  end

  // ---- Filter lookup ---------------------------------------------------------
  logic       header;
  logic [2:0] header_pos;
  logic       payload;
  logic [7:0] words_left;
  logic       marked;
  logic       chain;
  logic       result_del;

  // Looked up while the second ADF word is current, so the result is ready
  // when the DID reaches the decide stage. Only the delete result is used,
  // since a DID in the decide stage always follows a lookup.
  /* verilator lint_off PINCONNECTEMPTY */
  sdi_filter #(
    .ENTRIES (ENTRIES)
  ) u_filter (
    .clk_video     (clk_video),
    .filter_table  (filter_table),
    .lookup_valid  (header & (header_pos == 3'd2)),
    .lookup_stream (STREAM_Y),
    .lookup_did    (window2[7:0]),
    .lookup_sdid   (window1[7:0]),
    .result_valid  (),
    .result_match  (),
    .result_aud    (),
    .result_meta   (),
    .result_del    (result_del)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---- Decide ----------------------------------------------------------------
  logic boundary;
  logic did_here;
  logic cs_here;
  logic delete_now;
  logic use_sub;
  logic use_cs;
  logic sum_start;
  logic sum_add;
  logic [9:0] substitute;

  assign boundary   = chain | space_open;
  assign did_here   = header & (header_pos == 3'd3);
  assign cs_here    = payload & (words_left == 8'd0);
  assign delete_now = did_here & ctrl_delete_enable & result_del;

  // A boundary is never inside a packet, and the queue offers nothing while
  // it sends.
  assign insert_go = boundary & ~adf_here & ~trs_here & offer;
  assign cut       = emit_here & trs_here;
  assign deleted   = delete_now & ~trs_here;

  assign use_sub   = ~trs_here & (emit_here | insert_go | delete_now);
  assign use_cs    = ~trs_here & (emit_here ? emit_cs : cs_here & marked);
  assign sum_start = emit_here ? emit_sum_start : did_here;
  assign sum_add   = emit_here ? emit_sum_add : (header & header_pos[2]) | (payload & ~cs_here);

  // A deleted packet takes DID 180h, an inserted one starts with its ADF
  always_comb begin
    substitute = 10'h000;
    if (emit_here) begin
      substitute = emit_word;
    end else if (header) begin
      substitute = 10'h180;
    end
  end

  // ---- Packet walker ---------------------------------------------------------
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      chain      <= 1'b0;
      header     <= 1'b0;
      header_pos <= 3'd0;
      payload    <= 1'b0;
      words_left <= 8'd0;
      marked     <= 1'b0;
    end else if (trs_here) begin
      chain   <= 1'b0;
      header  <= 1'b0;
      payload <= 1'b0;
    end else if (emit_here) begin
      chain <= emit_cs;
    end else if (header) begin
      header_pos <= header_pos + 3'd1;
      if (did_here) begin
        marked <= delete_now;
      end
      if (header_pos == 3'd5) begin
        header     <= 1'b0;
        payload    <= 1'b1;
        words_left <= window3[7:0];
      end
    end else if (payload) begin
      if (cs_here) begin
        payload <= 1'b0;
        chain   <= 1'b1;
      end else begin
        words_left <= words_left - 8'd1;
      end
    end else if (boundary & adf_here) begin
      chain      <= 1'b0;
      header     <= 1'b1;
      header_pos <= 3'd1;
    end else begin
      chain <= 1'b0;
    end
  end

  // ---- Decide register -------------------------------------------------------
  logic [9:0] decide_word;
  logic [9:0] decide_sub;
  logic       decide_use_sub;
  logic       decide_use_cs;
  logic       decide_sum_start;
  logic       decide_sum_add;

  always_ff @(posedge clk_video) begin
    decide_word <= window3;
    decide_sub  <= substitute;
  end

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      decide_use_sub   <= 1'b0;
      decide_use_cs    <= 1'b0;
      decide_sum_start <= 1'b0;
      decide_sum_add   <= 1'b0;
    end else begin
      decide_use_sub   <= use_sub;
      decide_use_cs    <= use_cs;
      decide_sum_start <= sum_start;
      decide_sum_add   <= sum_add;
    end
  end

  // ---- Replace ---------------------------------------------------------------
  logic [8:0] checksum;
  logic [9:0] replaced;

  always_comb begin
    replaced = decide_word;
    if (decide_use_cs) begin
      replaced = {~checksum[8], checksum};
    end else if (decide_use_sub) begin
      replaced = decide_sub;
    end
  end

  always_ff @(posedge clk_video) begin
    out_word <= replaced;
    if (decide_sum_start) begin
      checksum <= replaced[8:0];
    end else if (decide_sum_add) begin
      checksum <= checksum + replaced[8:0];
    end
  end

endmodule
