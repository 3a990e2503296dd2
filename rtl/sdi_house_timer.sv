// ============================================================================
// sdi_house_timer.sv  Word and line counters from the house strobes
// ============================================================================

module sdi_house_timer (
  input  logic        clk_video,
  input  logic        reset,
  input  logic        line_strobe,
  input  logic        frame_strobe,
  output logic [11:0] word_count,
  output logic [11:0] line_count
);

  // ---- Word count, saturating ----------------------------------------------
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      word_count <= '0;
    end else if (line_strobe) begin
      word_count <= '0;
    end else if (word_count != 12'hFFF) begin
      word_count <= word_count + 12'd1;
    end
  end

  // ---- Line count ----------------------------------------------------------
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      line_count <= '0;
    end else if (line_strobe) begin
      if (frame_strobe) begin
        line_count <= '0;
      end else begin
        line_count <= line_count + 12'd1;
      end
    end
  end

endmodule
