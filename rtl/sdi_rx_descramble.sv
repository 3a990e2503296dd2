// ============================================================================
// sdi_rx_descramble.sv  Receive input register, NRZI decode, descrambler
// ============================================================================

module sdi_rx_descramble (
  input  logic        clk_video,
  input  logic [19:0] io_rx_data,
  output logic [19:0] descrambled
);

  logic [19:0] line_bits;
  logic [9:0]  line_history;
  logic [29:0] line_window;
  logic [28:0] scrambled;
  logic [19:0] data_bits;

  // ---- Input register --------------------------------------------------------
  always_ff @(posedge clk_video) begin
    line_bits    <= io_rx_data;
    line_history <= line_bits[19:10];
  end

  // ---- NRZI decode -----------------------------------------------------------
  // Window bit 10 + n is line bit n of this word. Ten bits of the previous
  // word cover the x^9 tap of bit 0 and its NRZI neighbour.
  assign line_window = {line_bits, line_history};

  always_comb begin
    for (int i = 0; i < 29; i++) begin
      scrambled[i] = line_window[i+1] ^ line_window[i];
    end
  end

  // ---- Descramble x^9 + x^4 + 1 ----------------------------------------------
  // Scrambled bit n of this word sits at index n + 9.
  always_comb begin
    for (int n = 0; n < 20; n++) begin
      data_bits[n] = scrambled[n+9] ^ scrambled[n+5] ^ scrambled[n];
    end
  end

  always_ff @(posedge clk_video) begin
    descrambled <= data_bits;
  end

endmodule
