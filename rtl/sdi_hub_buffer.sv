// ============================================================================
// sdi_hub_buffer.sv  Sixteen-word reassembly buffer of one port
// ============================================================================

module sdi_hub_buffer (
  input  logic        clk_video,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [32:0] wr_word,
  input  logic        rd_en,
  output logic [32:0] head_word,
  output logic        not_empty
);

  logic [15:0][32:0] word;
  logic [3:0]        wr_ptr;
  logic [3:0]        rd_ptr;
  logic [4:0]        count;

  // ---- Storage -------------------------------------------------------------
  // Credits bound the writes, so the buffer is never written when full.
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic        slot_write;
    logic        slot_gated_clk;
    logic [32:0] slot_word;

    assign slot_write = wr_en & (wr_ptr == slot);

    sdi_clock_gate u_slot_gate (
      .clk         (clk_video),
      .enable      (slot_write),
      .test_enable (test_mode),
      .gated_clk   (slot_gated_clk)
    );

    always_ff @(posedge slot_gated_clk) begin
      slot_word <= wr_word;
    end

    assign word[slot] = slot_word;
  end

  // ---- Pointers ------------------------------------------------------------
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      wr_ptr <= 4'd0;
      rd_ptr <= 4'd0;
      count  <= 5'd0;
    end else begin
      wr_ptr <= wr_ptr + {3'd0, wr_en};
      rd_ptr <= rd_ptr + {3'd0, rd_en};
      count  <= count + {4'd0, wr_en} - {4'd0, rd_en};
    end
  end

  assign head_word = word[rd_ptr];
  assign not_empty = count != 5'd0;

endmodule
