// ============================================================================
// sdi_tx_crc.sv  Line CRC rebuild for both streams
// ============================================================================

module sdi_tx_crc (
  input  logic        clk_video,
  input  logic        reset,
  input  logic [19:0] tx_data,
  input  logic        tx_crc_start,
  input  logic        tx_crc_enable,
  input  logic        tx_crc_word0,
  input  logic        tx_crc_word1,
  output logic [19:0] crc_data
);

  // x^18 + x^5 + x^4 + 1, bit 0 of the word first. The register is kept
  // reflected, so bit 0 holds C0, the first CRC bit on the line.
  function automatic logic [17:0] crc_step(input logic [17:0] state, input logic [9:0] word);
    logic [17:0] next;
    logic        feedback;
    next = state;
    for (int i = 0; i < 10; i++) begin
      feedback = next[0] ^ word[i];
      next     = {feedback, next[17:1]} ^ {4'd0, feedback, feedback, 12'd0};
    end
    return next;
  endfunction

  // ---- Accumulate ------------------------------------------------------------
  logic [17:0] crc_y;
  logic [17:0] crc_c;
  logic [17:0] seed_y;
  logic [17:0] seed_c;

  assign seed_y = tx_crc_start ? 18'd0 : crc_y;
  assign seed_c = tx_crc_start ? 18'd0 : crc_c;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      crc_y <= 18'd0;
      crc_c <= 18'd0;
    end else if (tx_crc_enable) begin
      crc_y <= crc_step(seed_y, tx_data[19:10]);
      crc_c <= crc_step(seed_c, tx_data[9:0]);
    end
  end

  // ---- Replace CR0 and CR1 ---------------------------------------------------
  logic [9:0] word_y;
  logic [9:0] word_c;

  always_comb begin
    word_y = tx_data[19:10];
    word_c = tx_data[9:0];
    if (tx_crc_word0) begin
      word_y = {~crc_y[8], crc_y[8:0]};
      word_c = {~crc_c[8], crc_c[8:0]};
    end else if (tx_crc_word1) begin
      word_y = {~crc_y[17], crc_y[17:9]};
      word_c = {~crc_c[17], crc_c[17:9]};
    end
  end

  always_ff @(posedge clk_video) begin
    crc_data <= {word_y, word_c};
  end

endmodule
