// ============================================================================
// sdi_source.sv  Receive and transmit stimulus of one port
// ============================================================================

module sdi_source
  import sdi_model_pkg::*;
  import sdi_scoreboard_pkg::*;
(
  input  logic        clk_video,
  input  int          port,
  output logic [19:0] io_rx_data,
  output logic [19:0] xp_tx_data,
  output logic        rx_expect_valid,
  output logic [19:0] rx_expect_word,
  output logic        tx_plain_valid
);

  sdi_line_builder rx_line;
  sdi_line_builder tx_line;
  sdi_encoder      encoder;
  int              rx_position;
  int              tx_position;
  int              offset;
  logic [19:0]     previous_word;
  bit              rx_armed;
  bit              tx_armed;
  bit              rx_line_checked;
  bit              skip_followup;
  bit              rearm_hold;
  int              glitch_offset;
  int              dbn[8];
  int              sequence_number;
  int              sweep_step;
  int              tx_sweep_step;

  initial begin
    rx_line         = new(256, 64, 8);
    tx_line         = new(256, 64, 8);
    encoder         = new();
    rx_position     = 1 << 20;
    tx_position     = 1 << 20;
    offset          = 0;
    previous_word   = '0;
    rx_armed        = 1'b0;
    tx_armed        = 1'b0;
    rx_line_checked = 1'b0;
    skip_followup   = 1'b0;
    rearm_hold      = 1'b0;
    glitch_offset   = -1;
    sequence_number = 0;
    sweep_step      = 0;
    tx_sweep_step   = 0;
    for (int g = 0; g < 8; g++) begin
      dbn[g] = 1;
    end
    io_rx_data      = '0;
    xp_tx_data      = '0;
    rx_expect_valid = 1'b0;
    rx_expect_word  = '0;
    tx_plain_valid  = 1'b0;
  end

  // ==========================================================================
  // Packet helpers
  // ==========================================================================

  function automatic anc_packet make_packet(input int stream, input logic [7:0] did, input logic [7:0] sdid,
                                            input int dc);
    anc_packet packet;
    packet = new(stream, did, sdid);
    for (int i = 0; i < dc; i++) begin
      packet.add_word(10'(4 + $urandom_range(0, 1015)));
    end
    return packet;
  endfunction

  function automatic logic [7:0] next_dbn(input int group);
    logic [7:0] value;
    value = 8'(dbn[group]);
    dbn[group] = (dbn[group] >= 255) ? 1 : dbn[group] + 1;
    return value;
  endfunction

  function automatic logic [7:0] flip(input int bit_index);
    return (bit_index < 8) ? 8'(1 << bit_index) : 8'h00;
  endfunction

  // Fill the HANC of one stream with the shortest packets, SDID counting up
  function automatic void fill_short(input sdi_line_builder b, input int stream, input logic [7:0] did = 8'h50,
                                     input bit bad = 1'b0);
    anc_packet packet;
    for (int i = 0; i + 7 <= b.hanc_words; i += 7) begin
      packet = make_packet(stream, did, 8'(sequence_number), 0);
      packet.bad_checksum = bad;
      sequence_number++;
      if (stream == STREAM_Y) begin
        b.hanc_y.push_back(packet);
      end else begin
        b.hanc_c.push_back(packet);
      end
    end
  endfunction

  // ==========================================================================
  // Receive line content
  // ==========================================================================

  function automatic void plan_rx(input sdi_line_builder b);
    anc_packet packet;
    int        next_line;
    next_line = (b.line >= b.frame_lines) ? 1 : b.line + 1;
    case (rx_plan[port])
      PLAN_WORKLOAD: begin
        for (int g = 0; g < 4; g++) begin
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'hE7 - 8'(g), next_dbn(g), 24));
        end
        b.hanc_c.push_back(make_packet(STREAM_C, 8'h60, 8'h60, 16));
        b.hanc_c.push_back(make_packet(STREAM_C, 8'h50, 8'h02, 8));
        if (next_line % 2 == 0) begin
          b.hanc_c.push_back(make_packet(STREAM_C, 8'h52, 8'h07, 3));
        end
        b.vanc_c.push_back(make_packet(STREAM_C, 8'h41, 8'h01, 4));
        b.vanc_y.push_back(make_packet(STREAM_Y, 8'h51, 8'h05, 20));
      end
      PLAN_AUDIO_DBN: begin
        for (int i = 0; i < 12; i++) begin
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'hE7, next_dbn(0), 2));
        end
        for (int i = 0; i < 6; i++) begin
          b.hanc_c.push_back(make_packet(STREAM_C, 8'hE6, next_dbn(1), 1));
          b.hanc_c.push_back(make_packet(STREAM_C, 8'h53, next_dbn(2), 0));
        end
      end
      PLAN_FULL_HANC: begin
        fill_short(b, STREAM_Y);
        fill_short(b, STREAM_C);
      end
      PLAN_BOUNDARY_FILL: begin
        fill_short(b, STREAM_C, 8'h60);
      end
      PLAN_BOUNDARY_ALONE: begin
        b.hanc_c.push_back(make_packet(STREAM_C, probe_did, probe_sdid, 0));
      end
      PLAN_BOUNDARY_PAIR: begin
        // A Y packet to the audio FIFO in the probe's DC cycle
        b.hanc_c.push_back(make_packet(STREAM_C, probe_did, probe_sdid, 0));
        b.hanc_y.push_back(make_packet(STREAM_Y, 8'h50, probe_sdid, 0));
      end
      PLAN_FULL_SPLIT: begin
        // Y to the audio FIFO and C to the metadata FIFO, every checksum bad
        fill_short(b, STREAM_Y, 8'h50, 1'b1);
        fill_short(b, STREAM_C, 8'h60, 1'b1);
      end
      PLAN_COINCIDENT: begin
        // Even lines meet in the audio FIFO, odd lines in the metadata FIFO and across both
        if (next_line % 2 == 0) begin
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'hE7, next_dbn(0), 24));
          b.hanc_c.push_back(make_packet(STREAM_C, 8'hE7, next_dbn(1), 5));
          b.hanc_c.push_back(make_packet(STREAM_C, 8'h50, 8'h01, 19));
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'h50, 8'h02, 3));
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'h50, 8'h03, 0));
          b.hanc_c.push_back(make_packet(STREAM_C, 8'h50, 8'h04, 0));
        end else begin
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'h41, 8'h01, 4));
          b.hanc_c.push_back(make_packet(STREAM_C, 8'h60, 8'h60, 4));
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'h41, 8'h01, 2));
          b.hanc_c.push_back(make_packet(STREAM_C, 8'hE7, next_dbn(1), 2));
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'hE7, next_dbn(0), 9));
          b.hanc_c.push_back(make_packet(STREAM_C, 8'h41, 8'h01, 9));
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'h50, 8'h05, 0));
          b.hanc_c.push_back(make_packet(STREAM_C, 8'h70, 8'h05, 0));
        end
      end
      PLAN_FILTER_SWEEP: begin
        // Each entry's SDID with one bit flipped, or none, in both streams.
        // Nine sweep lines give every entry each of the nine flips in both.
        for (int i = 0; i < filter_count && i < 16; i++) begin
          b.hanc_y.push_back(make_packet(STREAM_Y, sweep_did[i], sweep_sdid[i] ^ flip((sweep_step + i) % 9), 0));
          b.hanc_c.push_back(make_packet(STREAM_C, sweep_did[i], sweep_sdid[i] ^ flip((sweep_step + i + 4) % 9), 0));
        end
        sweep_step++;
      end
      PLAN_CUT: begin
        // The long packet starts the HANC, so SAV arrives after 50 of its 200 data words
        if (next_line % 3 == 0) begin
          b.hanc_c.push_back(make_packet(STREAM_C, 8'h50, 8'h09, 200));
        end else begin
          b.hanc_c.push_back(make_packet(STREAM_C, 8'h50, 8'h0A, 10));
        end
        b.hanc_y.push_back(make_packet(STREAM_Y, 8'hE7, next_dbn(0), 24));
      end
      PLAN_ERRORS: begin
        packet = make_packet(STREAM_Y, 8'hE7, next_dbn(0), 24);
        packet.bad_checksum = (next_line % 2 == 1);
        b.hanc_y.push_back(packet);
        packet = make_packet(STREAM_C, 8'h70, 8'h01, 4);
        packet.bad_checksum = (next_line % 4 == 2);
        b.hanc_c.push_back(packet);
        b.hanc_c.push_back(make_packet(STREAM_C, 8'h60, 8'h60, 16));
      end
      PLAN_LONG_ONE: begin
        b.hanc_y.push_back(make_packet(STREAM_Y, 8'h50, 8'h60, 255));
      end
      PLAN_LONG_PAIR: begin
        for (int i = 0; i < 4; i++) begin
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'h50, 8'(8'h61 + i), 60));
          b.hanc_c.push_back(make_packet(STREAM_C, 8'h50, 8'(8'h71 + i), 60));
        end
      end
      PLAN_AUDIO_ONE: begin
        b.hanc_y.push_back(make_packet(STREAM_Y, 8'hE7, next_dbn(0), 24));
      end
      PLAN_AUDIO_GROUPS: begin
        for (int g = 0; g < 4; g++) begin
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'hE7 - 8'(g), next_dbn(g), 24));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // ==========================================================================
  // Transmit line content
  // ==========================================================================

  function automatic void plan_tx(input sdi_line_builder b);
    int next_line;
    next_line = (b.line >= b.frame_lines) ? 1 : b.line + 1;
    case (tx_plan[port])
      PLAN_TX_WORKLOAD: begin
        b.hanc_y.push_back(make_packet(STREAM_Y, 8'h61, 8'h01, 6));
        b.hanc_y.push_back(make_packet(STREAM_Y, 8'h70, 8'h01, 10));
        b.hanc_c.push_back(make_packet(STREAM_C, 8'h62, 8'h02, 3));
        b.vanc_y.push_back(make_packet(STREAM_Y, 8'h61, 8'h01, 9));
      end
      PLAN_TX_HANC_FULL: begin
        // Leaves six free HANC words in each stream
        b.hanc_y.push_back(make_packet(STREAM_Y, 8'h70, 8'h02, b.hanc_words - 13));
        b.hanc_c.push_back(make_packet(STREAM_C, 8'h70, 8'h03, b.hanc_words - 13));
      end
      PLAN_TX_DELETE_FULL: begin
        for (int i = 0; i + 7 <= b.hanc_words; i += 7) begin
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'h61, 8'h01, 0));
          b.hanc_c.push_back(make_packet(STREAM_C, 8'h61, 8'h01, 0));
        end
      end
      PLAN_TX_FORMAT: begin
        b.hanc_y.push_back(make_packet(STREAM_Y, 8'h70, 8'h04, 53));
      end
      PLAN_TX_SWITCH: begin
        // Full HANC up to the switching line, so that a queued packet waits for line 8
        if (next_line <= tx_fill_lines[port]) begin
          b.hanc_y.push_back(make_packet(STREAM_Y, 8'h70, 8'h02, b.hanc_words - 13));
          b.hanc_c.push_back(make_packet(STREAM_C, 8'h70, 8'h03, b.hanc_words - 13));
        end

        // Packets that open every VANC, so that its free space starts late
        if (tx_vanc_chain[port] && next_line >= b.vanc_first && next_line <= b.vanc_last) begin
          b.vanc_y.push_back(make_packet(STREAM_Y, 8'h71, 8'h01, 255));
          b.vanc_y.push_back(make_packet(STREAM_Y, 8'h71, 8'h02, 100));
          b.vanc_c.push_back(make_packet(STREAM_C, 8'h71, 8'h03, 255));
          b.vanc_c.push_back(make_packet(STREAM_C, 8'h71, 8'h04, 100));
        end

        // Audio of four groups from line 9 on, with the control packets in line 9
        if (tx_audio_lines[port] && next_line >= 9) begin
          if (next_line == 9) begin
            for (int g = 0; g < 4; g++) begin
              b.hanc_c.push_back(make_packet(STREAM_C, 8'hE3 - 8'(g), 8'h00, 11));
            end
          end
          for (int g = 0; g < 4; g++) begin
            b.hanc_c.push_back(make_packet(STREAM_C, 8'hE7 - 8'(g), next_dbn(g), 24));
          end
        end
        if (tx_numbers[port].size() >= next_line) begin
          b.line_override = tx_numbers[port][next_line - 1];
        end
      end
      PLAN_FILTER_SWEEP: begin
        // The receive sweep's packets, so that the transmit filter sees them too
        for (int i = 0; i < filter_count && i < 16; i++) begin
          b.hanc_y.push_back(make_packet(STREAM_Y, sweep_did[i], sweep_sdid[i] ^ flip((tx_sweep_step + i) % 9), 0));
          b.hanc_c.push_back(make_packet(STREAM_C, sweep_did[i], sweep_sdid[i] ^ flip((tx_sweep_step + i + 4) % 9), 0));
        end
        tx_sweep_step++;
      end
      default: begin
      end
    endcase
  endfunction

  // ==========================================================================
  // Expected extraction of one built receive line
  // ==========================================================================

  function automatic void expect_line(input sdi_line_builder b, input longint first_cycle);
    rx_expect        item;
    rx_expect        line_items[$];
    extract_action_t action;
    for (int i = 0; i < b.placed_packet.size(); i++) begin
      if (b.placed_packet[i].bad_checksum && !b.placed_cut[i]) begin
        rx_checksum_expected[port]++;
      end
      action = filter_extract(filters[port], b.placed_stream[i], b.placed_packet[i].did,
                              b.placed_packet[i].sdid);
      if (action == ACTION_NONE || !port_control[port][0]) begin
        continue;
      end
      if (b.placed_cut[i]) begin
        rx_cut_expected[port]++;
        continue;
      end
      item           = new();
      item.packet    = b.placed_packet[i];
      item.port      = port;
      item.fifo      = (action == ACTION_AUD) ? FIFO_AUD : FIFO_META;
      item.line      = b.sent_line;
      item.adf_cycle = first_cycle + b.placed_start[i] + ((offset > 0) ? 1 : 0) + 6;
      item.reserve   = 2 * b.placed_start[i] + ((b.placed_stream[i] == STREAM_Y) ? 0 : 1);
      line_items.push_back(item);
    end

    // A FIFO holds spans in the order of their DC words, Y first in a tie
    line_items.sort(x) with (x.reserve);
    foreach (line_items[i]) begin
      expected_rx[port * 2 + line_items[i].fifo].push_back(line_items[i]);
    end
  endfunction

  function automatic void apply_format(input sdi_line_builder b, input format_t format);
    b.line_words  = format.line_words;
    b.hanc_words  = format.hanc_words;
    b.frame_lines = format.frame_lines;
    b.vanc_first  = format.vanc_first;
    b.vanc_last   = format.vanc_last;
  endfunction

  // ==========================================================================
  // Receive stream, coded and shifted by the bit offset
  // ==========================================================================

  always @(posedge clk_video) begin
    logic [19:0] word;
    logic [19:0] data;
    int          word_offset;
    if (!rx_arm_request[port]) begin
      rx_armed        = 1'b0;
      rx_line_checked = 1'b0;
    end
    if (rx_position >= rx_line.line_words || rx_restart[port]) begin
      rx_restart[port] = 1'b0;
      apply_format(rx_line, rx_format[port]);
      // A new offset is taken after TRS twice at it, so this line stays unchecked
      rearm_hold = 1'b0;
      if (rx_offset[port] != offset) begin
        offset     = rx_offset[port];
        rx_armed   = 1'b0;
        rearm_hold = 1'b1;
      end

      // Only this line's SAV comes at another offset, once
      glitch_offset = rx_glitch[port];
      rx_glitch[port] = -1;
      if (glitch_offset >= 0) begin
        rx_armed   = 1'b0;
        rearm_hold = 1'b1;
      end
      plan_rx(rx_line);
      // A skipped number fails twice in each stream, unless the next line is line 1
      if (skip_followup) begin
        skip_followup = 1'b0;
        if (rx_line.line + 1 <= rx_line.frame_lines) begin
          rx_line_expected[port] += 2;
        end
      end
      if (rx_line_skip[port]) begin
        rx_line_skip[port]    = 1'b0;
        rx_line.line_override = rx_line.line + 101;
        rx_line_expected[port] += 2;
        skip_followup = 1'b1;
      end
      if (rx_crc_error_y[port]) begin
        rx_crc_error_y[port]  = 1'b0;
        rx_line.corrupt_crc_y = 1'b1;
      end
      if (rx_crc_error_c[port]) begin
        rx_crc_error_c[port]  = 1'b0;
        rx_line.corrupt_crc_c = 1'b1;
      end
      if (rx_line.corrupt_crc_y && rx_expect_enable) begin
        rx_crc_expected_y[port]++;
      end
      if (rx_line.corrupt_crc_c && rx_expect_enable) begin
        rx_crc_expected_c[port]++;
      end
      rx_line.build();
      rx_lines_sent[port]++;
      rx_position     = 0;
      rx_line_checked = rx_armed && rx_expect_enable;
      if (rx_line_checked) begin
        expect_line(rx_line, video_cycle);
      end else if (rx_expect_enable) begin
        for (int i = 0; i < rx_line.placed_packet.size(); i++) begin
          if (rx_line.placed_packet[i].bad_checksum) begin
            rx_checksum_expected[port]++;
          end
        end
      end
    end

    // The offset is fixed for a whole line, but for a glitch at SAV
    word = {rx_line.words_y[rx_position], rx_line.words_c[rx_position]};
    word_offset = offset;
    if (glitch_offset >= 0 && rx_position >= rx_line.sav_position() && rx_position < rx_line.active_position()) begin
      word_offset = glitch_offset;
    end
    if (word_offset == 0) begin
      data = word;
    end else begin
      data = 20'((word << word_offset) | (previous_word >> (20 - word_offset)));
    end
    io_rx_data <= encoder.encode(data);

    // Arm at the EAV's XYZ word, so the aligner has locked on its first TRS
    if (rx_arm_request[port] && !rx_armed && !rearm_hold && rx_position == 3) begin
      rx_armed = 1'b1;
    end
    rx_expect_valid <= rx_armed;
    rx_expect_word  <= (offset == 0) ? word : previous_word;
    previous_word   = word;
    rx_position++;
  end

  // ==========================================================================
  // Transmit stream, aligned words
  // ==========================================================================

  always @(posedge clk_video) begin
    if (!tx_arm_request[port]) begin
      tx_armed = 1'b0;
    end
    if (tx_position >= tx_line.line_words || tx_restart[port]) begin
      tx_restart[port] = 1'b0;
      apply_format(tx_line, tx_format[port]);
      plan_tx(tx_line);
      tx_line.build();
      tx_lines_sent[port]++;
      tx_position = 0;
      if (tx_arm_request[port]) begin
        tx_armed = 1'b1;
      end
    end
    xp_tx_data     <= {tx_line.words_y[tx_position], tx_line.words_c[tx_position]};
    tx_plain_valid <= tx_armed && tx_line.plain[tx_position];
    tx_position++;
  end

endmodule
