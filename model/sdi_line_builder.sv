// ============================================================================
// sdi_line_builder.sv  Builds one stream line with packets and line words
// ============================================================================

import sdi_model_pkg::*;

class sdi_line_builder;

  // ---- Format ----------------------------------------------------------------
  int line_words;
  int hanc_words;
  int frame_lines;
  int vanc_first;
  int vanc_last;

  // ---- Line state --------------------------------------------------------------
  int         line;
  int         sent_line;
  logic [17:0] crc_y;
  logic [17:0] crc_c;
  bit         vanc;

  // ---- Content of the next line --------------------------------------------------
  anc_packet  hanc_y[$];
  anc_packet  hanc_c[$];
  anc_packet  vanc_y[$];
  anc_packet  vanc_c[$];
  bit         corrupt_crc_y;
  bit         corrupt_crc_c;
  int         line_override;
  bit         random_active;

  // ---- Built line ----------------------------------------------------------------
  logic [9:0] words_y[$];
  logic [9:0] words_c[$];
  bit         plain[$];

  // Placed packets: stream, region (0 HANC, 1 VANC), first word, cut flag
  anc_packet  placed_packet[$];
  int         placed_stream[$];
  int         placed_region[$];
  int         placed_start[$];
  bit         placed_cut[$];

  function new(input int words, input int hanc, input int lines);
    line_words    = words;
    hanc_words    = hanc;
    frame_lines   = lines;
    vanc_first    = 1;
    vanc_last     = 0;
    line          = 0;
    sent_line     = 0;
    crc_y         = '0;
    crc_c         = '0;
    vanc          = 1'b0;
    corrupt_crc_y = 1'b0;
    corrupt_crc_c = 1'b0;
    line_override = 0;
    random_active = 1'b1;
  endfunction

  function automatic int sav_position();
    return 8 + hanc_words;
  endfunction

  function automatic int active_position();
    return 12 + hanc_words;
  endfunction

  function automatic logic [9:0] active_word();
    return random_active ? 10'(4 + $urandom_range(0, 1015)) : 10'h1A5;
  endfunction

  // Packets of one space, back to back from `first`, cut at `limit`
  function automatic void place(ref anc_packet packets[$], input int stream, input int region,
                                input int first, input int limit, ref logic [9:0] words[$]);
    int          position;
    logic [9:0]  stream_data[$];
    position = first;
    foreach (packets[i]) begin
      if (position >= limit) begin
        break;
      end
      stream_data.delete();
      packets[i].stream = stream;
      packets[i].stream_words(stream_data);
      placed_packet.push_back(packets[i]);
      placed_stream.push_back(stream);
      placed_region.push_back(region);
      placed_start.push_back(position);
      placed_cut.push_back(position + stream_data.size() > limit);
      foreach (stream_data[k]) begin
        if (position < limit) begin
          words[position] = stream_data[k];
          position++;
        end
      end
    end
  endfunction

  function automatic void build();
    int         number;
    logic [9:0] xyz_eav;
    logic [9:0] xyz_sav;

    // Advance the line
    line   = (line >= frame_lines) ? 1 : line + 1;
    vanc   = (line >= vanc_first) && (line <= vanc_last);
    number = (line_override != 0) ? line_override : line;
    sent_line     = number;
    line_override = 0;
    words_y.delete();
    words_c.delete();
    plain.delete();
    placed_packet.delete();
    placed_stream.delete();
    placed_region.delete();
    placed_start.delete();
    placed_cut.delete();
    xyz_eav = trs_xyz(1'b0, vanc, 1'b1);
    xyz_sav = trs_xyz(1'b0, vanc, 1'b0);

    // Blanking and active fill
    for (int i = 0; i < line_words; i++) begin
      if (i < active_position()) begin
        words_y.push_back(BLANK_Y);
        words_c.push_back(BLANK_C);
      end else if (vanc) begin
        words_y.push_back(BLANK_Y);
        words_c.push_back(BLANK_C);
      end else begin
        words_y.push_back(active_word());
        words_c.push_back(active_word());
      end
      plain.push_back(i < 4 || (i >= sav_position() && i < active_position()) || (i >= active_position() && !vanc));
    end

    // EAV, line number and CRC over the previous active line
    words_y[0] = WORD_ONES;
    words_y[1] = WORD_ZEROS;
    words_y[2] = WORD_ZEROS;
    words_y[3] = xyz_eav;
    words_c[0] = WORD_ONES;
    words_c[1] = WORD_ZEROS;
    words_c[2] = WORD_ZEROS;
    words_c[3] = xyz_eav;
    words_y[4] = line_word0(number);
    words_y[5] = line_word1(number);
    words_c[4] = line_word0(number);
    words_c[5] = line_word1(number);
    for (int i = 0; i < 6; i++) begin
      crc_y = crc18_word(crc_y, words_y[i]);
      crc_c = crc18_word(crc_c, words_c[i]);
    end
    if (corrupt_crc_y) begin
      crc_y = crc_y ^ 18'h00101;
    end
    if (corrupt_crc_c) begin
      crc_c = crc_c ^ 18'h00202;
    end
    corrupt_crc_y = 1'b0;
    corrupt_crc_c = 1'b0;
    words_y[6] = crc_word0(crc_y);
    words_y[7] = crc_word1(crc_y);
    words_c[6] = crc_word0(crc_c);
    words_c[7] = crc_word1(crc_c);

    // SAV
    words_y[sav_position()]     = WORD_ONES;
    words_y[sav_position() + 1] = WORD_ZEROS;
    words_y[sav_position() + 2] = WORD_ZEROS;
    words_y[sav_position() + 3] = xyz_sav;
    words_c[sav_position()]     = WORD_ONES;
    words_c[sav_position() + 1] = WORD_ZEROS;
    words_c[sav_position() + 2] = WORD_ZEROS;
    words_c[sav_position() + 3] = xyz_sav;

    // Ancillary spaces
    place(hanc_y, STREAM_Y, 0, 8, sav_position(), words_y);
    place(hanc_c, STREAM_C, 0, 8, sav_position(), words_c);
    if (vanc) begin
      place(vanc_y, STREAM_Y, 1, active_position(), line_words, words_y);
      place(vanc_c, STREAM_C, 1, active_position(), line_words, words_c);
    end
    hanc_y.delete();
    hanc_c.delete();
    vanc_y.delete();
    vanc_c.delete();

    // CRC restarts after SAV
    crc_y = '0;
    crc_c = '0;
    for (int i = active_position(); i < line_words; i++) begin
      crc_y = crc18_word(crc_y, words_y[i]);
      crc_c = crc18_word(crc_c, words_c[i]);
    end
  endfunction

endclass
