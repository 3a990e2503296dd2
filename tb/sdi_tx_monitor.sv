// ============================================================================
// sdi_tx_monitor.sv  Transmit output check of one port against its input
// ============================================================================

module sdi_tx_monitor
  import sdi_model_pkg::*;
  import sdi_scoreboard_pkg::*;
(
  input  logic        clk_video,
  input  int          port,
  input  logic [19:0] xp_tx_data,
  input  logic [19:0] io_tx_data,
  output logic [19:0] tx_decoded
);

  localparam int LATENCY = 9;
  localparam int DEPTH   = 16;

  typedef enum int {SPACE_NONE, SPACE_LINE, SPACE_HANC, SPACE_VANC, SPACE_ACTIVE} space_t;

  logic [19:0] line_previous;
  logic [19:0] history[DEPTH];
  longint      sample;
  bit          armed;
  int          reported;

  // Per stream state, index 1 for Y and 0 for C
  space_t      space[2];
  int          trs_left[2];
  bit          trs_eav[2];
  bit          trs_vanc[2];
  bit          line_vanc[2];
  int          line_left[2];
  logic [9:0]  line_word[2];
  int          line_number[2];
  bit          line_kept;
  bit          line_unsure;
  bit          chain_open[2];
  int          packet_left[2];
  int          packet_index[2];
  bit          packet_delete[2];
  logic [8:0]  packet_sum[2];
  int          insert_left[2];
  int          insert_index[2];
  logic [9:0]  insert_head[2][6];
  anc_packet   insert_packet[2];
  logic [9:0]  insert_words[2][$];
  longint      insert_start[2];
  longint      insert_end[2];
  logic [17:0] crc[2];
  bit          crc_known[2];
  longint      eav_at[2];
  longint      sav_at[2];
  longint      eav_spacing[2][2];
  longint      sav_spacing[2][2];

  // ==========================================================================
  // Decoding from the previous and the present line word
  // ==========================================================================

  function automatic logic [19:0] decode_pair(input logic [19:0] previous, input logic [19:0] present);
    logic [39:0] line;
    logic [39:0] scrambled;
    logic [19:0] data;
    line = {present, previous};
    scrambled = '0;
    for (int i = 1; i < 40; i++) begin
      scrambled[i] = line[i] ^ line[i - 1];
    end
    for (int i = 0; i < 20; i++) begin
      data[i] = scrambled[20 + i] ^ scrambled[16 + i] ^ scrambled[11 + i];
    end
    return data;
  endfunction

  assign tx_decoded = decode_pair(line_previous, io_tx_data);

  initial begin
    line_previous = '0;
    sample        = 0;
    armed         = 1'b0;
    reported      = 0;
    line_kept     = 1'b0;
    line_unsure   = 1'b0;
    for (int s = 0; s < 2; s++) begin
      space[s]        = SPACE_NONE;
      trs_left[s]     = 0;
      line_left[s]    = 0;
      line_number[s]  = 0;
      chain_open[s]   = 1'b0;
      packet_left[s]  = 0;
      insert_left[s]  = 0;
      insert_end[s]   = 0;
      crc_known[s]    = 1'b0;
      eav_at[s]       = -1;
      sav_at[s]       = -1;
      for (int k = 0; k < 2; k++) begin
        eav_spacing[s][k] = -1;
        sav_spacing[s][k] = -1;
      end
    end
  end

  function automatic logic [9:0] input_word(input int ahead, input int stream);
    logic [19:0] word;
    word = history[(sample - LATENCY + ahead) % DEPTH];
    return (stream == STREAM_Y) ? word[19:10] : word[9:0];
  endfunction

  function automatic void miss(input int stream, input string what, input logic [9:0] seen,
                               input logic [9:0] expected);
    if (!armed) begin
      return;
    end
    if (reported < 12) begin
      fail($sformatf("port %0d transmit %s: %s is %03h, expected %03h", port,
                     (stream == STREAM_Y) ? "Y" : "C", what, seen, expected));
    end
    reported++;
  endfunction

  // Spacing lock as the previous two lines give it
  function automatic bit spacing_locked(input int stream);
    return eav_spacing[stream][0] > 0 && eav_spacing[stream][0] == eav_spacing[stream][1]
           && sav_spacing[stream][0] > 0 && sav_spacing[stream][0] == sav_spacing[stream][1];
  endfunction

  // A head packet that has long been queued must take free space that holds
  // it. The FIFO has one head, so an insertion in the other stream that is
  // running or ended within the look-ahead window excuses it.
  localparam int READY_MARGIN  = 400;
  localparam int HEAD_MARGIN   = 8;
  localparam int SWITCH_MARGIN = 16;

  function automatic void check_missed(input int stream);
    anc_packet head;
    longint    limit;
    if (!armed || !tx_lossless || !port_control[port][2] || !spacing_locked(stream) || line_kept || line_unsure
        || expected_tx[port].size() == 0 || insert_left[1 - stream] > 0
        || insert_end[1 - stream] + HEAD_MARGIN > sample) begin
      return;
    end
    head  = expected_tx[port][0];
    limit = eav_at[stream] + ((space[stream] == SPACE_HANC) ? sav_spacing[stream][0] : eav_spacing[stream][0]);
    if (head.stream == stream && head.region != 3 && expected_tx_time[port][0] + READY_MARGIN < sample - LATENCY
        && (space[stream] == SPACE_HANC ? head.region != 1 : head.region != 0)
        && sample + head.length() <= limit) begin
      miss(stream, $sformatf("%s not inserted into free space at word %0d that holds it", head.describe(),
                             sample - eav_at[stream]), 10'h000, 10'h000);
    end
  endfunction

  // ==========================================================================
  // One word of one stream
  // ==========================================================================

  function automatic bit check_word(input int stream, input logic [9:0] seen);
    logic [9:0] in_word;
    logic [9:0] expected;
    bit         good;
    int         found;
    int         dropped;
    int         length;
    longint     limit;
    bit         in_active;
    in_word  = input_word(0, stream);
    expected = in_word;
    good     = 1'b1;

    // TRS start, which ends any space
    if (trs_left[stream] == 0 && in_word == WORD_ONES && input_word(1, stream) == WORD_ZEROS
        && input_word(2, stream) == WORD_ZEROS) begin
      if (insert_left[stream] > 0) begin
        tx_cut_seen[port]++;
        insert_left[stream] = 0;
      end
      if (packet_left[stream] > 0) begin
        miss(stream, "input packet cut on transmit", in_word, in_word);
        packet_left[stream] = 0;
      end
      trs_left[stream] = 4;
      trs_eav[stream]  = input_word(3, stream)[6];
      trs_vanc[stream] = input_word(3, stream)[7];
      if (trs_eav[stream]) begin
        eav_spacing[stream][1] = eav_spacing[stream][0];
        eav_spacing[stream][0] = (eav_at[stream] >= 0) ? sample - eav_at[stream] : -1;
        sav_spacing[stream][1] = sav_spacing[stream][0];
        sav_spacing[stream][0] = (eav_at[stream] >= 0 && sav_at[stream] > eav_at[stream])
                                 ? sav_at[stream] - eav_at[stream] : -1;
        eav_at[stream] = sample;
      end else begin
        sav_at[stream] = sample;
      end
      space[stream] = SPACE_NONE;
    end
    in_active = trs_left[stream] == 0 && (space[stream] == SPACE_ACTIVE || space[stream] == SPACE_VANC);

    if (trs_left[stream] > 0) begin
      // TRS words pass unchanged and restart the CRC or the line words
      if (trs_eav[stream]) begin
        crc[stream] = crc18_word(crc[stream], seen);
      end
      trs_left[stream]--;
      if (trs_left[stream] == 0) begin
        if (trs_eav[stream]) begin
          space[stream]     = SPACE_LINE;
          line_left[stream] = 4;
          line_vanc[stream] = trs_vanc[stream];
        end else begin
          space[stream]      = trs_vanc[stream] ? SPACE_VANC : SPACE_ACTIVE;
          chain_open[stream] = 1'b1;
          crc[stream]        = '0;
          crc_known[stream]  = 1'b1;
        end
      end
    end else if (space[stream] == SPACE_LINE) begin
      // LN0 and LN1 pass, CR0 and CR1 are rebuilt over the transmitted words
      if (line_left[stream] == 4) begin
        line_word[stream] = in_word;
      end else if (line_left[stream] == 3) begin
        line_number[stream] = line_decode(line_word[stream], in_word);
        // The keep-out of the line follows its Y line number and SWITCH
        if (stream == STREAM_Y) begin
          line_unsure = switch_pending[port] || switch_written[port] + SWITCH_MARGIN > video_cycle;
          line_kept   = keep_out_model && keeps_out(line_number[stream], port_switch[port]);
          if (armed && line_kept) begin
            kept_lines[port]++;
          end
          if (verbose && (line_kept || line_unsure)) begin
            $display("[%0d] port %0d line %0d %s, SWITCH %08h", video_cycle, port, line_number[stream],
                     line_unsure ? "may be kept out" : "kept out", port_switch[port]);
          end
        end
      end
      if (line_left[stream] > 2) begin
        crc[stream] = crc18_word(crc[stream], seen);
      end else if (line_left[stream] == 2) begin
        expected = crc_word0(crc[stream]);
      end else begin
        expected = crc_word1(crc[stream]);
      end
      if (line_left[stream] <= 2 && !crc_known[stream]) begin
        expected = seen;
      end
      line_left[stream]--;
      if (line_left[stream] == 0) begin
        space[stream]      = SPACE_HANC;
        chain_open[stream] = 1'b1;
        crc_known[stream]  = 1'b0;
      end
    end else if (space[stream] == SPACE_HANC || space[stream] == SPACE_VANC) begin
      if (packet_left[stream] > 0) begin
        // Input packet, deleted or passed
        if (packet_delete[stream]) begin
          if (packet_index[stream] == 3) begin
            expected = DID_DELETED;
          end
          if (packet_left[stream] == 1) begin
            expected = checksum_word(packet_sum[stream]);
          end else if (packet_index[stream] >= 3) begin
            packet_sum[stream] = packet_sum[stream] + expected[8:0];
          end
        end
        packet_index[stream]++;
        packet_left[stream]--;
        if (packet_left[stream] == 0 && packet_delete[stream] && armed) begin
          tx_deleted_seen[port]++;
        end
      end else if (insert_left[stream] > 0) begin
        // Inserted packet, identified at its DC word
        if (insert_index[stream] < 6) begin
          insert_head[stream][insert_index[stream]] = seen;
          expected = seen;
          if (insert_index[stream] == 5) begin
            found   = -1;
            dropped = 0;
            foreach (expected_tx[port][i]) begin
              if (expected_tx[port][i].stream == stream) begin
                if (anc_word(expected_tx[port][i].did) == insert_head[stream][3]
                    && anc_word(expected_tx[port][i].sdid) == insert_head[stream][4]
                    && anc_word(expected_tx[port][i].dc) == insert_head[stream][5]) begin
                  found = i;
                  break;
                end
                dropped++;
              end
            end
            if (found < 0 || insert_head[stream][0] != WORD_ZEROS || insert_head[stream][1] != WORD_ONES
                || insert_head[stream][2] != WORD_ONES) begin
              miss(stream, "inserted packet header matches no queued packet", insert_head[stream][3], 10'h000);
              insert_left[stream] = 0;
              good = 1'b0;
            end else begin
              insert_packet[stream] = expected_tx[port][found];
              for (int i = found; i >= 0; i--) begin
                if (expected_tx[port][i].stream == stream) begin
                  expected_tx[port].delete(i);
                  expected_tx_time[port].delete(i);
                end
              end
              tx_missing[port] += dropped;
              tx_inserted_seen[port]++;
              insert_words[stream].delete();
              insert_packet[stream].stream_words(insert_words[stream]);
              insert_left[stream] = insert_words[stream].size() - 5;
              length = insert_words[stream].size();
              tx_region_hits[port][(space[stream] == SPACE_VANC) ? 1 : 0]++;
              inserted_packet[port].push_back(insert_packet[stream]);
              inserted_line[port].push_back(line_number[STREAM_Y]);
              inserted_space[port].push_back((space[stream] == SPACE_VANC) ? 1 : 0);
              if (verbose) begin
                $display("[%0d] port %0d inserted %s at word %0d after EAV of line %0d in %s, region %0d", video_cycle,
                         port, insert_packet[stream].describe(), insert_start[stream] - eav_at[stream],
                         line_number[STREAM_Y], (space[stream] == SPACE_VANC) ? "VANC" : "HANC",
                         insert_packet[stream].region);
              end
              if (space[stream] == SPACE_HANC ? insert_packet[stream].region == 1
                                               : insert_packet[stream].region == 0) begin
                miss(stream, "packet inserted outside its region", 10'(insert_packet[stream].region), 10'h000);
              end
              if (!port_control[port][2]) begin
                miss(stream, "insertion with insert enable off", insert_head[stream][3], 10'h000);
              end
              if (!spacing_locked(stream)) begin
                miss(stream, "insertion before two lines of equal spacing", insert_head[stream][3], 10'h000);
              end
              if (line_kept && !line_unsure) begin
                miss(stream, $sformatf("%s inserted in line %0d, which follows a switching line (SWITCH %08h)",
                                       insert_packet[stream].describe(), line_number[STREAM_Y], port_switch[port]),
                     insert_head[stream][3], 10'h000);
              end
              limit = eav_at[stream] + ((space[stream] == SPACE_HANC) ? sav_spacing[stream][0]
                                                                       : eav_spacing[stream][0]);
              if (insert_start[stream] + length > limit) begin
                miss(stream, "inserted packet runs past the predicted TRS", 10'(length), 10'(limit - insert_start[stream]));
              end
            end
          end
        end else begin
          expected = insert_words[stream][insert_index[stream]];
        end
        insert_index[stream]++;
        if (insert_index[stream] > 5 && insert_left[stream] > 0) begin
          insert_left[stream]--;
        end
        if (insert_left[stream] == 0) begin
          insert_end[stream] = sample;
        end
      end else if (chain_open[stream] && in_word == WORD_ZEROS && input_word(1, stream) == WORD_ONES
                   && input_word(2, stream) == WORD_ONES) begin
        // Input packet starts
        packet_left[stream]   = int'(input_word(5, stream)[7:0]) + 7;
        packet_index[stream]  = 0;
        packet_delete[stream] = port_control[port][1]
                                && filter_delete(filters[port], stream, input_word(3, stream)[7:0],
                                                 input_word(4, stream)[7:0]);
        packet_sum[stream]    = '0;
        packet_index[stream]++;
        packet_left[stream]--;
      end else if (chain_open[stream] && seen == WORD_ZEROS && in_word != WORD_ZEROS) begin
        // Inserted packet starts at the end of the chain
        insert_left[stream]      = 6;
        insert_index[stream]     = 1;
        insert_head[stream][0]   = seen;
        insert_start[stream]     = sample;
        expected                 = seen;
      end else begin
        if (chain_open[stream]) begin
          check_missed(stream);
        end
        chain_open[stream] = 1'b0;
      end
    end

    if (in_active) begin
      crc[stream] = crc18_word(crc[stream], seen);
    end

    if (seen != expected) begin
      good = 1'b0;
      if (armed) begin
        miss(stream, $sformatf("word %0d after EAV", sample - eav_at[stream]), seen, expected);
      end
    end
    return good;
  endfunction

  // ==========================================================================
  // Cycle by cycle
  // ==========================================================================

  always @(posedge clk_video) begin
    bit good_y;
    bit good_c;
    logic [19:0] decoded;
    decoded = tx_decoded;
    history[sample % DEPTH] = xp_tx_data;
    if (!tx_arm_request[port] || tx_words_only) begin
      armed = 1'b0;
    end
    if (sample >= LATENCY) begin
      if (!armed && tx_arm_request[port] && !tx_words_only && input_word(0, STREAM_Y) == WORD_ONES
          && input_word(1, STREAM_Y) == WORD_ZEROS && input_word(3, STREAM_Y)[6]) begin
        armed = 1'b1;
        for (int s = 0; s < 2; s++) begin
          crc_known[s]   = 1'b0;
          packet_left[s] = 0;
          insert_left[s] = 0;
        end
      end
      good_y = check_word(STREAM_Y, decoded[19:10]);
      good_c = check_word(STREAM_C, decoded[9:0]);
      if (armed) begin
        tx_checked_cycles[port]++;
      end
      if (armed && rate_window && good_y && good_c) begin
        tx_good_words[port]++;
      end
    end
    line_previous <= io_tx_data;
    sample++;
  end

endmodule
