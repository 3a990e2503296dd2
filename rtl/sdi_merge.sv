// ============================================================================
// sdi_merge.sv  Packet merger onto the 64-bit audio stream
// ============================================================================

module sdi_merge (
  input  logic             clk_video,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             enable,

  // Extract words from the links, west then east
  input  logic [1:0]       ext_valid,
  input  logic [1:0][31:0] ext_data,
  input  logic [1:0]       ext_last,
  input  logic [1:0][1:0]  ext_port,

  // Extract credits back to the links
  output logic [1:0]       ecr_valid,
  output logic [1:0]       ecr_port,

  // Audio stream
  output logic [63:0]      aud_data,
  output logic             aud_valid,
  output logic             aud_last,
  input  logic             aud_ready
);

  logic [3:0]        buffer_not_empty;
  logic [3:0][32:0]  buffer_head;
  logic              locked;
  logic [1:0]        lock_port;
  logic [1:0]        next_first;
  logic [1:0]        candidate;
  logic              candidate_found;
  logic [32:0]       head;
  logic              read;
  logic              head_last;

  // Packer
  logic              pack_half;
  logic              pack_full;
  logic              pack_odd;
  logic              pack_last;
  logic [31:0]       pack_lower;
  logic [31:0]       pack_upper;
  logic              move;
  logic              lower_load;
  logic              upper_load;
  logic              lower_gated_clk;
  logic              upper_gated_clk;
  logic              beat_gated_clk;

  // ---- Reassembly buffers --------------------------------------------------
  for (genvar port = 0; port < 4; port++) begin : g_port
    localparam int SIDE = port / 2;

    logic        buffer_write;
    logic [32:0] buffer_word;
    logic        buffer_read;

    assign buffer_write = ext_valid[SIDE] & (ext_port[SIDE] == port);
    assign buffer_word  = {ext_last[SIDE], ext_data[SIDE]};
    assign buffer_read  = read & (lock_port == port);

    sdi_hub_buffer u_buffer (
      .clk_video (clk_video),
      .reset_n   (reset_n),
      .test_mode (test_mode),
      .wr_en     (buffer_write),
      .wr_word   (buffer_word),
      .rd_en     (buffer_read),
      .head_word (buffer_head[port]),
      .not_empty (buffer_not_empty[port])
    );
  end

  // ---- Packet round robin --------------------------------------------------
  always_comb begin
    candidate       = next_first;
    candidate_found = 1'b0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (buffer_not_empty[2'(next_first + 2'(offset))]) begin
        candidate       = 2'(next_first + 2'(offset));
        candidate_found = 1'b1;
      end
    end
  end

  assign head      = buffer_head[lock_port];
  assign head_last = head[32];

  // A word leaves its buffer when the packer can hold it
  assign read = locked & buffer_not_empty[lock_port] & (~pack_full | move);

  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      locked     <= 1'b0;
      lock_port  <= 2'd0;
      next_first <= 2'd0;
    end else if (!locked) begin
      locked    <= enable & candidate_found;
      lock_port <= candidate;
    end else if (read & head_last) begin
      locked     <= 1'b0;
      next_first <= lock_port + 2'd1;
    end
  end

  // ---- Credits -------------------------------------------------------------
  assign ecr_valid = {read & lock_port[1], read & ~lock_port[1]};
  assign ecr_port  = lock_port;

  // ---- Packer --------------------------------------------------------------
  // Word 2k goes to the lower half and word 2k+1 to the upper half. A last
  // word in the lower half completes the beat with a zero upper half.
  assign move       = pack_full & ~aud_valid;
  assign lower_load = read & ~pack_half;
  assign upper_load = read & pack_half;

  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      pack_half <= 1'b0;
      pack_full <= 1'b0;
    end else begin
      pack_half <= (lower_load & ~head_last) | (pack_half & ~read);
      pack_full <= upper_load | (lower_load & head_last) | (pack_full & ~move);
    end
  end

  always_ff @(posedge clk_video) begin
    if (read) begin
      pack_odd  <= ~pack_half & head_last;
      pack_last <= head_last;
    end
  end

  sdi_clock_gate u_lower_gate (
    .clk         (clk_video),
    .enable      (lower_load),
    .test_enable (test_mode),
    .gated_clk   (lower_gated_clk)
  );

  sdi_clock_gate u_upper_gate (
    .clk         (clk_video),
    .enable      (upper_load),
    .test_enable (test_mode),
    .gated_clk   (upper_gated_clk)
  );

  always_ff @(posedge lower_gated_clk) begin
    pack_lower <= head[31:0];
  end

  always_ff @(posedge upper_gated_clk) begin
    pack_upper <= head[31:0];
  end

  // ---- Output beat ---------------------------------------------------------
  // aud_ready reaches aud_valid through one gate and nothing else, because it
  // arrives late in the cycle. aud_valid falls only on an accepted beat, so a
  // low aud_valid also says that the beat registers are free to reload.
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      aud_valid <= 1'b0;
    end else begin
      aud_valid <= ~((aud_valid & aud_ready) | ~(aud_valid | pack_full));
    end
  end

  // The beat gate also opens while reset is low, so that aud_last resets in
  // a simulation that starts with reset already low.
  sdi_clock_gate u_beat_gate (
    .clk         (clk_video),
    .enable      (move | ~reset_n),
    .test_enable (test_mode),
    .gated_clk   (beat_gated_clk)
  );

  always_ff @(posedge beat_gated_clk) begin
    aud_data <= {pack_odd ? 32'd0 : pack_upper, pack_lower};
  end

  always_ff @(posedge beat_gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      aud_last <= 1'b0;
    end else begin
      aud_last <= pack_last;
    end
  end

endmodule
