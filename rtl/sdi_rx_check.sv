// ============================================================================
// sdi_rx_check.sv  TRS decode, line number and line CRC checks
// ============================================================================

module sdi_rx_check (
  input  logic        clk_video,
  input  logic        reset,
  input  logic [19:0] xp_rx_data,
  input  logic        trs_start,
  output logic        trs_valid,
  output logic        trs_eav,
  output logic        trs_vertical,
  output logic [10:0] line_y,
  output logic [10:0] line_c,
  output logic [1:0]  event_crc_y,
  output logic [1:0]  event_crc_c,
  output logic [1:0]  event_line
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

  logic [9:0]  word_y;
  logic [9:0]  word_c;
  logic [2:0]  trs_delay;
  logic        xyz_cycle;
  logic        xyz_f;
  logic        xyz_v;
  logic        xyz_h;
  logic        xyz_protected;
  logic [3:0]  eav_delay;
  logic        ln0_cycle;
  logic        ln1_cycle;
  logic        cr0_cycle;
  logic        cr1_cycle;
  logic [17:0] crc_y;
  logic [17:0] crc_c;
  logic        crc_armed;
  logic        low_ok_y;
  logic        low_ok_c;
  logic        high_ok_y;
  logic        high_ok_c;
  logic [6:0]  ln0_y;
  logic [6:0]  ln0_c;
  logic [10:0] decoded_y;
  logic [10:0] decoded_c;
  logic        line_known;
  logic        line_bad_y;
  logic        line_bad_c;

  assign word_y = xp_rx_data[19:10];
  assign word_c = xp_rx_data[9:0];

  // ---- TRS decode ------------------------------------------------------------
  // The XYZ word follows the three preamble words. F, V and H are taken from
  // Y, where a failed protection check leaves the line structure alone.
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      trs_delay <= 3'd0;
    end else begin
      trs_delay <= {trs_delay[1:0], trs_start};
    end
  end

  assign xyz_cycle     = trs_delay[2];
  assign xyz_f         = word_y[8];
  assign xyz_v         = word_y[7];
  assign xyz_h         = word_y[6];
  assign xyz_protected = word_y[9]
                       & (word_y[5:2] == {xyz_v ^ xyz_h, xyz_f ^ xyz_h, xyz_f ^ xyz_v, xyz_f ^ xyz_v ^ xyz_h})
                       & (word_y[1:0] == 2'b00);

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      trs_valid    <= 1'b0;
      trs_eav      <= 1'b0;
      trs_vertical <= 1'b0;
      eav_delay    <= 4'd0;
    end else begin
      trs_valid <= xyz_cycle & xyz_protected;
      if (xyz_cycle & xyz_protected) begin
        trs_eav      <= xyz_h;
        trs_vertical <= xyz_v;
      end
      eav_delay <= {eav_delay[2:0], xyz_cycle & xyz_protected & xyz_h};
    end
  end

  assign ln0_cycle = eav_delay[0];
  assign ln1_cycle = eav_delay[1];
  assign cr0_cycle = eav_delay[2];
  assign cr1_cycle = eav_delay[3];

  // ---- Line CRC --------------------------------------------------------------
  // Runs from the word after SAV to LN1, then holds over CR0 and CR1.
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      crc_y     <= 18'd0;
      crc_c     <= 18'd0;
      crc_armed <= 1'b0;
    end else begin
      if (xyz_cycle & xyz_protected & ~xyz_h) begin
        crc_y     <= 18'd0;
        crc_c     <= 18'd0;
        crc_armed <= 1'b1;
      end else if (!(cr0_cycle | cr1_cycle)) begin
        crc_y <= crc_step(crc_y, word_y);
        crc_c <= crc_step(crc_c, word_c);
      end
      if (cr1_cycle) begin
        crc_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_video) begin
    low_ok_y <= (word_y == {~crc_y[8], crc_y[8:0]});
    low_ok_c <= (word_c == {~crc_c[8], crc_c[8:0]});
  end

  assign high_ok_y = (word_y == {~crc_y[17], crc_y[17:9]});
  assign high_ok_c = (word_c == {~crc_c[17], crc_c[17:9]});

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      event_crc_y <= 2'd0;
      event_crc_c <= 2'd0;
    end else begin
      event_crc_y <= {1'b0, cr1_cycle & crc_armed & ~(low_ok_y & high_ok_y)};
      event_crc_c <= {1'b0, cr1_cycle & crc_armed & ~(low_ok_c & high_ok_c)};
    end
  end

  // ---- Line numbers ----------------------------------------------------------
  always_ff @(posedge clk_video) begin
    if (ln0_cycle) begin
      ln0_y <= word_y[8:2];
      ln0_c <= word_c[8:2];
    end
  end

  assign decoded_y  = {word_y[5:2], ln0_y};
  assign decoded_c  = {word_c[5:2], ln0_c};
  assign line_bad_y = (decoded_y != line_y + 11'd1) & (decoded_y != 11'd1);
  assign line_bad_c = (decoded_c != line_c + 11'd1) & (decoded_c != 11'd1);

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      line_y     <= 11'd0;
      line_c     <= 11'd0;
      line_known <= 1'b0;
      event_line <= 2'd0;
    end else begin
      event_line <= 2'd0;
      if (ln1_cycle) begin
        line_y     <= decoded_y;
        line_c     <= decoded_c;
        line_known <= 1'b1;
        event_line <= {1'b0, line_known & line_bad_y} + {1'b0, line_known & line_bad_c};
      end
    end
  end

endmodule
