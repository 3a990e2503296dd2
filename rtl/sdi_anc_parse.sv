// ============================================================================
// sdi_anc_parse.sv  HANC and VANC packet walker for Y and C
// ============================================================================

module sdi_anc_parse (
  input  logic            clk_video,
  input  logic            reset,
  input  logic [19:0]     xp_rx_data,
  input  logic            trs_start,
  input  logic            trs_valid,
  input  logic            trs_eav,
  input  logic            trs_vertical,
  output logic [1:0]      anc_start,
  output logic [1:0]      anc_lookup,
  output logic [1:0][7:0] anc_did,
  output logic [1:0][7:0] anc_sdid,
  output logic [1:0]      anc_dc_valid,
  output logic [1:0][7:0] anc_dc,
  output logic [1:0][6:0] anc_span,
  output logic [1:0]      anc_data_valid,
  output logic [1:0][9:0] anc_data,
  output logic [1:0]      anc_data_last,
  output logic [1:0]      anc_checksum_error,
  output logic [1:0]      anc_cut,
  output logic [1:0]      event_checksum
);

  // Index 1 is Y and index 0 is C, as in the filter's lookup_stream.

  typedef enum logic [3:0] {
    IDLE,
    ADF0,
    ADF1,
    ADF2,
    DID,
    SDID,
    DC,
    UDW,
    CS
  } parse_state_t;

  logic [1:0][9:0] word;
  logic            trs_here;
  logic [3:0]      hanc_delay;
  logic            space_start;
  parse_state_t    state [2];
  parse_state_t    state_next [2];
  logic [1:0][7:0] remaining;
  logic [1:0][8:0] sum;
  logic [1:0]      in_packet;
  logic [1:0]      checksum_bad;
  logic [1:0]      checksum_error;

  // ---- Input register --------------------------------------------------------
  // trs_start comes with the first TRS word, so trs_here marks that word and
  // cuts a packet before any preamble word is taken as packet data.
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      trs_here <= 1'b0;
    end else begin
      trs_here <= trs_start;
    end
  end

  always_ff @(posedge clk_video) begin
    word <= {xp_rx_data[19:10], xp_rx_data[9:0]};
  end

  // ---- Ancillary spaces ------------------------------------------------------
  // HANC opens after CR1 (EAV + 8) and VANC after the SAV of a blanking line.
  // trs_valid comes with the XYZ word in this stage.
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      hanc_delay <= 4'd0;
    end else begin
      hanc_delay <= {hanc_delay[2:0], trs_valid & trs_eav};
    end
  end

  assign space_start = hanc_delay[3] | (trs_valid & ~trs_eav & trs_vertical);

  // ---- Packet walk -----------------------------------------------------------
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      in_packet[s]    = (state[s] == DID) | (state[s] == SDID) | (state[s] == DC)
                      | (state[s] == UDW) | (state[s] == CS);
      checksum_bad[s]   = (word[s][8:0] != sum[s]) | (word[s][9] == word[s][8]);
      checksum_error[s] = ~trs_here & (state[s] == CS) & checksum_bad[s];
      case (state[s])
        ADF0: state_next[s] = (word[s] == 10'h000) ? ADF1 : IDLE;
        ADF1: state_next[s] = (word[s] == 10'h3FF) ? ADF2 : IDLE;
        ADF2: state_next[s] = (word[s] == 10'h3FF) ? DID : IDLE;
        DID:  state_next[s] = SDID;
        SDID: state_next[s] = DC;
        DC:   state_next[s] = (word[s][7:0] == 8'd0) ? CS : UDW;
        UDW:  state_next[s] = (remaining[s] == 8'd1) ? CS : UDW;
        CS:   state_next[s] = ADF0;
        default: state_next[s] = IDLE;
      endcase
      if (trs_here) begin
        state_next[s] = IDLE;
      end else if (space_start) begin
        state_next[s] = ADF0;
      end
    end
  end

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      for (int s = 0; s < 2; s++) begin
        state[s] <= IDLE;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        state[s] <= state_next[s];
      end
    end
  end

  // ---- Packet fields and checksum --------------------------------------------
  always_ff @(posedge clk_video) begin
    for (int s = 0; s < 2; s++) begin
      case (state[s])
        DID: begin
          anc_did[s] <= word[s][7:0];
          sum[s]     <= word[s][8:0];
        end
        SDID: begin
          anc_sdid[s] <= word[s][7:0];
          sum[s]      <= sum[s] + word[s][8:0];
        end
        DC: begin
          remaining[s] <= word[s][7:0];
          sum[s]       <= sum[s] + word[s][8:0];
        end
        UDW: begin
          remaining[s] <= remaining[s] - 8'd1;
          sum[s]       <= sum[s] + word[s][8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ---- Span length ---------------------------------------------------------
  // 2 + ceil((DC + 1) / 3) FIFO words, looked up in a constant table, which
  // maps to fewer cells than a divider or a multiply by the reciprocal.
  typedef logic [6:0] span_table_t [256];

  function automatic span_table_t span_table();
    span_table_t spans;
    for (int dc = 0; dc < 256; dc++) begin
      spans[dc] = 7'(2 + (dc + 3) / 3);
    end
    return spans;
  endfunction

  localparam span_table_t SPAN = span_table();

  // ---- Output register -------------------------------------------------------
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      anc_start          <= 2'd0;
      anc_lookup         <= 2'd0;
      anc_dc_valid       <= 2'd0;
      anc_data_valid     <= 2'd0;
      anc_data_last      <= 2'd0;
      anc_checksum_error <= 2'd0;
      anc_cut            <= 2'd0;
      event_checksum     <= 2'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        anc_start[s]          <= ~trs_here & (state[s] == ADF0) & (word[s] == 10'h000);
        anc_lookup[s]         <= ~trs_here & (state[s] == SDID);
        anc_dc_valid[s]       <= ~trs_here & (state[s] == DC);
        anc_data_valid[s]     <= ~trs_here & ((state[s] == UDW) | (state[s] == CS));
        anc_data_last[s]      <= ~trs_here & (state[s] == CS);
        anc_checksum_error[s] <= checksum_error[s];
        anc_cut[s]            <= trs_here & in_packet[s];
      end
      event_checksum <= {1'b0, checksum_error[1]} + {1'b0, checksum_error[0]};
    end
  end

  // DC and span are held until the next DC word, so a reservation that waits
  // one cycle still finds them.
  always_ff @(posedge clk_video) begin
    for (int s = 0; s < 2; s++) begin
      anc_data[s] <= word[s];
      if (state[s] == DC) begin
        anc_dc[s]   <= word[s][7:0];
        anc_span[s] <= SPAN[word[s][7:0]];
      end
    end
  end

endmodule
