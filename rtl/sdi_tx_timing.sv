// ============================================================================
// sdi_tx_timing.sv  Transmit line spacing, lock and free space
// ============================================================================

module sdi_tx_timing (
  input  logic        clk_video,
  input  logic        reset,
  input  logic        y_trs,
  input  logic        c_trs,
  input  logic        y_vbit,
  input  logic        y_hbit,
  input  logic [9:0]  y_word,
  input  logic [11:0] switch_after_a,
  input  logic        switch_enable_a,
  input  logic [11:0] switch_after_b,
  input  logic        switch_enable_b,
  output logic        keep_out,
  output logic        space_open,
  output logic        space_vanc,
  output logic [11:0] room_next,
  output logic [11:0] hanc_size,
  output logic [11:0] vanc_size,
  output logic        locked,
  output logic        crc_start,
  output logic        crc_enable,
  output logic        crc_word0,
  output logic        crc_word1
);

  // ---- Line position ---------------------------------------------------------
  // The position counts from the first word of EAV and is held at FFFh when
  // no EAV comes, which is also its value until the first EAV.
  logic        eav_here;
  logic        sav_here;
  logic [11:0] position;
  logic [3:0]  sav_delay;
  logic        vanc_line;

  assign eav_here = y_trs & y_hbit;
  assign sav_here = y_trs & ~y_hbit;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      position  <= 12'hFFF;
      sav_delay <= 4'd0;
      vanc_line <= 1'b0;
    end else begin
      if (eav_here) begin
        position <= 12'd1;
      end else if (position != 12'hFFF) begin
        position <= position + 12'd1;
      end
      sav_delay <= {sav_delay[2:0], sav_here};
      if (sav_here) begin
        vanc_line <= y_vbit;
      end
    end
  end

  // ---- Spacing lock ----------------------------------------------------------
  logic [11:0] eav_span;
  logic [11:0] sav_span;
  logic [11:0] sav_now;
  logic [1:0]  lines;
  logic        sav_match;
  logic        mismatch;

  assign mismatch = y_trs ^ c_trs;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      eav_span  <= 12'd0;
      sav_span  <= 12'd0;
      sav_now   <= 12'd0;
      lines     <= 2'd0;
      sav_match <= 1'b0;
      locked    <= 1'b0;
    end else begin
      if (eav_here) begin
        locked    <= (lines == 2'd2) & (position == eav_span) & sav_match;
        eav_span  <= position;
        sav_span  <= sav_now;
        sav_now   <= 12'd0;
        sav_match <= 1'b0;
        if (lines != 2'd2) begin
          lines <= lines + 2'd1;
        end
      end
      if (sav_here) begin
        sav_now   <= position;
        sav_match <= position == sav_span;
        if (position != sav_span) begin
          locked <= 1'b0;
        end
      end
      if (mismatch) begin
        locked    <= 1'b0;
        sav_match <= 1'b0;
      end
    end
  end

  // ---- Space sizes on an empty line ------------------------------------------
  logic [12:0] hanc_diff;
  logic [12:0] vanc_diff;

  assign hanc_diff = {1'b0, sav_span} - 13'd8;
  assign vanc_diff = {1'b0, eav_span} - {1'b0, sav_span} - 13'd4;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      hanc_size <= 12'd0;
      vanc_size <= 12'd0;
    end else begin
      hanc_size <= hanc_diff[12] ? 12'd0 : hanc_diff[11:0];
      vanc_size <= vanc_diff[12] ? 12'd0 : vanc_diff[11:0];
    end
  end

  // ---- Free space ------------------------------------------------------------
  // HANC opens at EAV+8 and VANC at SAV+4 of a line with V set. The room
  // counts down to the TRS position that the last line predicts. Both opens
  // are taken from registers alone, since the room feeds the fit compare in
  // the same cycle.
  logic        hanc_open_next;
  logic        vanc_open_next;
  logic [11:0] room;

  assign hanc_open_next = position == 12'd7;
  assign vanc_open_next = sav_delay[2] & vanc_line;

  always_comb begin
    room_next = 12'd0;
    if (hanc_open_next) begin
      room_next = hanc_size;
    end else if (vanc_open_next) begin
      room_next = vanc_size;
    end else if (room != 12'd0) begin
      room_next = room - 12'd1;
    end
  end

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      room       <= 12'd0;
      space_open <= 1'b0;
      space_vanc <= 1'b0;
    end else begin
      room       <= room_next;
      space_open <= hanc_open_next | vanc_open_next;
      if (hanc_open_next) begin
        space_vanc <= 1'b0;
      end else if (vanc_open_next) begin
        space_vanc <= 1'b1;
      end
    end
  end

  // ---- Switching-line keep-out -----------------------------------------------
  // The line number comes from the line's own LN0 and LN1 in the input
  // register (positions 1 and 2). The decision is registered at position 3,
  // well ahead of the first HANC offer at position 8, and holds for the
  // whole line, so a SWITCH write acts from the next line on.
  logic [6:0]  line_low;
  logic [10:0] line_number;

  assign line_number = {y_word[5:2], line_low};

  always_ff @(posedge clk_video) begin
    if (position == 12'd1) begin
      line_low <= y_word[8:2];
    end
  end

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      keep_out <= 1'b0;
    end else if (position == 12'd2) begin
      keep_out <= (switch_enable_a & ({1'b0, line_number} == switch_after_a)) | (switch_enable_b & ({1'b0, line_number} == switch_after_b));
    end
  end

  // ---- CRC span --------------------------------------------------------------
  // Both line CRCs run from the first word after SAV to LN1.
  logic crc_run;
  logic ln1_here;

  assign ln1_here   = ~eav_here & (position == 12'd5);
  assign crc_start  = sav_delay[3];
  assign crc_enable = sav_delay[3] | crc_run;
  assign crc_word0  = ~eav_here & (position == 12'd6);
  assign crc_word1  = ~eav_here & (position == 12'd7);

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      crc_run <= 1'b0;
    end else if (ln1_here) begin
      crc_run <= 1'b0;
    end else if (sav_delay[3]) begin
      crc_run <= 1'b1;
    end
  end

endmodule
