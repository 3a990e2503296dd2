// ============================================================================
// sdi_rx_align.sv  TRS search, offset lock and word alignment
// ============================================================================

module sdi_rx_align (
  input  logic        clk_video,
  input  logic        reset,
  input  logic [19:0] descrambled,
  output logic [19:0] xp_rx_data,
  output logic        trs_start,
  output logic        status_aligned,
  output logic [4:0]  status_offset,
  output logic [1:0]  event_offset_moves
);

  // An aligned word starts at bit OFFSET of an input word, so its last bit is
  // in the next input word. At offset 0 the word is taken from the later of
  // the two input words rather than the earlier one, so that every offset has
  // the same latency. The word therefore begins at bit START of the two-word
  // window, with START = 20 for offset 0 and OFFSET otherwise.

  logic [19:0] previous_0;
  logic [19:0] previous_1;
  logic [19:1] previous_2;
  logic [79:1] window;
  logic [19:0] hit_now;
  logic [19:0] hit;
  logic [4:0]  hit_offset;
  logic        any_hit;
  logic        hit_at_lock;
  logic        locked;
  logic [4:0]  offset;
  logic        candidate_valid;
  logic [4:0]  candidate;
  logic [4:0]  start;
  logic [39:0] pair;
  logic [19:0] aligned;

  // ---- Descrambled history ---------------------------------------------------
  // Bit 0 of the oldest word lies outside every search window.
  always_ff @(posedge clk_video) begin
    previous_0 <= descrambled;
    previous_1 <= previous_0;
    previous_2 <= previous_1[19:1];
  end

  assign window = {descrambled, previous_0, previous_1, previous_2};

  // ---- TRS search at every offset --------------------------------------------
  // Serial pattern 3FF 3FF 000 000 000 000: twenty ones, then forty zeros,
  // ending with the aligned word whose last bit is in the newest input word.
  always_comb begin
    for (int o = 0; o < 20; o++) begin
      int first;
      first      = (o == 0) ? 20 : o;
      hit_now[o] = (&window[first +: 20]) & ~(|window[first+20 +: 40]);
    end
  end

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      hit <= 20'd0;
    end else begin
      hit <= hit_now;
    end
  end

  // ---- Offset lock -----------------------------------------------------------
  // At most one offset can hit in a cycle, so the encoder is a plain OR.
  always_comb begin
    hit_offset = 5'd0;
    for (int o = 0; o < 20; o++) begin
      if (hit[o]) begin
        hit_offset = hit_offset | 5'(o);
      end
    end
  end

  assign any_hit     = |hit;
  assign hit_at_lock = hit[offset];

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      locked             <= 1'b0;
      offset             <= 5'd0;
      candidate_valid    <= 1'b0;
      candidate          <= 5'd0;
      event_offset_moves <= 2'd0;
    end else begin
      event_offset_moves <= 2'd0;
      if (!locked) begin
        if (any_hit) begin
          locked <= 1'b1;
          offset <= hit_offset;
        end
      end else if (hit_at_lock) begin
        candidate_valid <= 1'b0;
      end else if (any_hit) begin
        if (candidate_valid && candidate == hit_offset) begin
          offset             <= hit_offset;
          candidate_valid    <= 1'b0;
          event_offset_moves <= 2'd1;
        end else begin
          candidate_valid <= 1'b1;
          candidate       <= hit_offset;
        end
      end
    end
  end

  assign status_aligned = locked;
  assign status_offset  = offset;

  // The hit register looks at the three words that end two cycles ahead of
  // the output register, so the first of them (3FF 3FF) is on xp_rx_data in
  // this cycle.
  assign trs_start = hit_at_lock;

  // ---- Barrel shift ----------------------------------------------------------
  assign start = (offset == 5'd0) ? 5'd20 : offset;
  assign pair  = {previous_0, previous_1};

  always_ff @(posedge clk_video) begin
    aligned <= pair[{1'b0, start} +: 20];
  end

  // ---- Output register -------------------------------------------------------
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      xp_rx_data <= 20'd0;
    end else begin
      xp_rx_data <= aligned;
    end
  end

endmodule
