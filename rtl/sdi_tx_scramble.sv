// ============================================================================
// sdi_tx_scramble.sv  Scrambler, NRZI encoder and output register
// ============================================================================

module sdi_tx_scramble (
  input  logic        clk_video,
  input  logic        reset,
  input  logic [19:0] crc_data,
  output logic [19:0] io_tx_data
);

  // The chain holds the last nine scrambled bits of the previous word below
  // the twenty of this one, bit 0 first in time.
  function automatic logic [19:0] scramble(input logic [8:0] history, input logic [19:0] data);
    logic [28:0] chain;
    chain[8:0] = history;
    for (int i = 0; i < 20; i++) begin
      chain[i + 9] = data[i] ^ chain[i + 5] ^ chain[i];
    end
    return chain[28:9];
  endfunction

  function automatic logic [19:0] nrzi(input logic last, input logic [19:0] data);
    logic [20:0] chain;
    chain[0] = last;
    for (int i = 0; i < 20; i++) begin
      chain[i + 1] = chain[i] ^ data[i];
    end
    return chain[20:1];
  endfunction

  // ---- Scramble, x^9 + x^4 + 1 -----------------------------------------------
  logic [19:0] scrambled;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      scrambled <= 20'd0;
    end else begin
      scrambled <= scramble(scrambled[19:11], crc_data);
    end
  end

  // ---- NRZI, x + 1 -----------------------------------------------------------
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      io_tx_data <= 20'd0;
    end else begin
      io_tx_data <= nrzi(io_tx_data[19], scrambled);
    end
  end

endmodule
