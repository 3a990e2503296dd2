// ============================================================================
// sdi_model_pkg.sv  Reference model of the Coua-SDI stream rules
// ============================================================================

package sdi_model_pkg;

  // ==========================================================================
  // Word coding
  // ==========================================================================

  localparam logic [9:0] WORD_ONES  = 10'h3FF;
  localparam logic [9:0] WORD_ZEROS = 10'h000;
  localparam logic [9:0] DID_DELETED = 10'h180;
  localparam logic [9:0] BLANK_Y    = 10'h040;
  localparam logic [9:0] BLANK_C    = 10'h200;

  localparam int STREAM_C = 0;
  localparam int STREAM_Y = 1;

  // 8-bit value with even parity in bit 8 and its inverse in bit 9
  function automatic logic [9:0] anc_word(input logic [7:0] value);
    logic parity;
    parity = ^value;
    return {~parity, parity, value};
  endfunction

  function automatic logic [9:0] trs_xyz(input logic f, input logic v, input logic h);
    logic [3:0] protect;
    protect = {v ^ h, f ^ h, f ^ v, f ^ v ^ h};
    return {1'b1, f, v, h, protect, 2'b00};
  endfunction

  function automatic logic [9:0] line_word0(input int line);
    logic [10:0] number;
    number = 11'(line);
    return {~number[6], number[6:0], 2'b00};
  endfunction

  function automatic logic [9:0] line_word1(input int line);
    logic [10:0] number;
    number = 11'(line);
    return {4'b1000, number[10:7], 2'b00};
  endfunction

  // Line number back from LN0 and LN1
  function automatic int line_decode(input logic [9:0] ln0, input logic [9:0] ln1);
    return int'({ln1[5:2], ln0[8:2]});
  endfunction

  // ==========================================================================
  // CRC-18 and checksum
  // ==========================================================================

  // x^18 + x^5 + x^4 + 1, bit 0 of each word first, register bit 0 is C0
  function automatic logic [17:0] crc18_word(input logic [17:0] crc, input logic [9:0] word);
    logic [17:0] state;
    logic        feedback;
    state = crc;
    for (int i = 0; i < 10; i++) begin
      feedback = state[0] ^ word[i];
      state    = state >> 1;
      if (feedback) begin
        state = state ^ 18'h23000;
      end
    end
    return state;
  endfunction

  function automatic logic [9:0] crc_word0(input logic [17:0] crc);
    return {~crc[8], crc[8:0]};
  endfunction

  function automatic logic [9:0] crc_word1(input logic [17:0] crc);
    return {~crc[17], crc[17:9]};
  endfunction

  function automatic logic [9:0] checksum_word(input logic [8:0] sum);
    return {~sum[8], sum};
  endfunction

  // ==========================================================================
  // Channel coding, x^9 + x^4 + 1 then NRZI, bit 0 first
  // ==========================================================================

  class sdi_encoder;
    logic [8:0] scrambled;     // s[n-1] in bit 0 up to s[n-9] in bit 8
    logic       line_bit;

    function new();
      scrambled = '0;
      line_bit  = 1'b0;
    endfunction

    function automatic logic [19:0] encode(input logic [19:0] data);
      logic [19:0] line;
      logic        s;
      for (int i = 0; i < 20; i++) begin
        s         = data[i] ^ scrambled[3] ^ scrambled[8];
        scrambled = {scrambled[7:0], s};
        line_bit  = s ^ line_bit;
        line[i]   = line_bit;
      end
      return line;
    endfunction
  endclass

  class sdi_decoder;
    logic [8:0] scrambled;
    logic       line_bit;

    function new();
      scrambled = '0;
      line_bit  = 1'b0;
    endfunction

    function automatic logic [19:0] decode(input logic [19:0] line);
      logic [19:0] data;
      logic        s;
      for (int i = 0; i < 20; i++) begin
        s         = line[i] ^ line_bit;
        line_bit  = line[i];
        data[i]   = s ^ scrambled[3] ^ scrambled[8];
        scrambled = {scrambled[7:0], s};
      end
      return data;
    endfunction
  endclass

  // ==========================================================================
  // Ancillary packets
  // ==========================================================================

  class anc_packet;
    int          stream;       // STREAM_Y or STREAM_C
    logic [7:0]  did;
    logic [7:0]  sdid;
    logic [7:0]  dc;
    logic [9:0]  udw[$];
    bit          bad_checksum;
    int          region;       // insertion only: 0 HANC, 1 VANC, 2 either, 3 never

    function new(input int stream_sel, input logic [7:0] did_value, input logic [7:0] sdid_value);
      stream       = stream_sel;
      did          = did_value;
      sdid         = sdid_value;
      dc           = 8'd0;
      bad_checksum = 1'b0;
      region       = 0;
    endfunction

    function automatic void add_word(input logic [9:0] word);
      udw.push_back(word);
      dc = 8'(udw.size());
    endfunction

    function automatic logic [8:0] sum(input logic [9:0] did_word);
      logic [8:0] total;
      total = did_word[8:0] + anc_word(sdid) + anc_word(dc);
      foreach (udw[i]) begin
        total = total + udw[i][8:0];
      end
      return total;
    endfunction

    function automatic logic [9:0] checksum();
      logic [8:0] total;
      total = sum(anc_word(did));
      if (bad_checksum) begin
        total = total ^ 9'h011;
      end
      return checksum_word(total);
    endfunction

    // Stream words, ADF to CS
    function automatic void stream_words(ref logic [9:0] words[$]);
      words.push_back(WORD_ZEROS);
      words.push_back(WORD_ONES);
      words.push_back(WORD_ONES);
      words.push_back(anc_word(did));
      words.push_back(anc_word(sdid));
      words.push_back(anc_word(dc));
      foreach (udw[i]) begin
        words.push_back(udw[i]);
      end
      words.push_back(checksum());
    endfunction

    function automatic int length();
      return int'(dc) + 7;
    endfunction

    function automatic bit type1();
      return did >= 8'h80;
    endfunction

    // Insertion FIFO words, header first
    function automatic void insert_words(ref logic [31:0] words[$]);
      logic [31:0] word;
      int          count;
      words.push_back({stream == STREAM_Y, 2'(region), 5'd0, did, sdid, dc});
      count = (int'(dc) + 2) / 3;
      for (int k = 0; k < count; k++) begin
        word = '0;
        for (int j = 0; j < 3; j++) begin
          if (3 * k + j < int'(dc)) begin
            word[10 * j +: 10] = udw[3 * k + j];
          end
        end
        word[31] = (k == count - 1);
        words.push_back(word);
      end
    endfunction

    function automatic int insert_length();
      return 1 + (int'(dc) + 2) / 3;
    endfunction

    function automatic string describe();
      return $sformatf("%s DID %02h SDID %02h DC %0d", (stream == STREAM_Y) ? "Y" : "C", did, sdid, dc);
    endfunction
  endclass

  // ==========================================================================
  // Filter table
  // ==========================================================================

  // Image of the largest table a build accepts; unused entries stay zero
  localparam int FILTER_ENTRIES = 32;

  typedef struct packed {
    logic [7:0] did;
    logic [7:0] sdid;
    logic [7:0] mask;
    logic       ext_aud;
    logic       ext_meta;
    logic       del;
    logic       match_y;
    logic       match_c;
  } filter_entry_t;

  typedef enum int {ACTION_NONE, ACTION_AUD, ACTION_META} extract_action_t;

  function automatic logic [31:0] filter_register(input filter_entry_t entry);
    return {2'b00, entry.match_c, entry.match_y, 1'b0, entry.del, entry.ext_meta, entry.ext_aud,
            entry.mask, entry.sdid, entry.did};
  endfunction

  // Lowest matching entry, or -1
  function automatic int filter_match(input filter_entry_t table_entries[FILTER_ENTRIES], input int stream,
                                      input logic [7:0] did, input logic [7:0] sdid);
    for (int i = 0; i < FILTER_ENTRIES; i++) begin
      if (((stream == STREAM_Y) ? table_entries[i].match_y : table_entries[i].match_c)
          && table_entries[i].did == did
          && (did >= 8'h80 || ((sdid ^ table_entries[i].sdid) & table_entries[i].mask) == 8'h00)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic extract_action_t filter_extract(input filter_entry_t table_entries[FILTER_ENTRIES],
                                                     input int stream, input logic [7:0] did,
                                                     input logic [7:0] sdid);
    int hit;
    hit = filter_match(table_entries, stream, did, sdid);
    if (hit < 0) begin
      return ACTION_NONE;
    end
    if (table_entries[hit].ext_aud) begin
      return ACTION_AUD;
    end
    if (table_entries[hit].ext_meta) begin
      return ACTION_META;
    end
    return ACTION_NONE;
  endfunction

  function automatic bit filter_delete(input filter_entry_t table_entries[FILTER_ENTRIES], input int stream,
                                       input logic [7:0] did, input logic [7:0] sdid);
    int hit;
    hit = filter_match(table_entries, stream, did, sdid);
    return hit >= 0 && table_entries[hit].del;
  endfunction

  // ==========================================================================
  // Receive FIFO packet and audio beats
  // ==========================================================================

  // Span of an extracted packet in FIFO words
  function automatic int span_words(input int dc);
    return 2 + (dc + 3) / 3;
  endfunction

  // Extracted packet as FIFO words, the timer given as {word count, line count}
  function automatic void extract_words(input anc_packet packet, input int port, input int line,
                                        input logic [23:0] timer, ref logic [31:0] words[$]);
    logic [9:0]  data[$];
    logic [31:0] word;
    int          count;
    words.push_back({1'b0, packet.bad_checksum, 2'(port), packet.stream == STREAM_Y, 11'(line),
                     packet.did, packet.dc});
    words.push_back({packet.sdid, timer});
    foreach (packet.udw[i]) begin
      data.push_back(packet.udw[i]);
    end
    data.push_back(packet.checksum());
    count = (data.size() + 2) / 3;
    for (int k = 0; k < count; k++) begin
      word = '0;
      for (int j = 0; j < 3; j++) begin
        if (3 * k + j < data.size()) begin
          word[10 * j +: 10] = data[3 * k + j];
        end
      end
      word[31] = (k == count - 1);
      words.push_back(word);
    end
  endfunction

  // Audio stream beats of one packet, word 2k in the lower half
  function automatic void audio_beats(input logic [31:0] words[$], ref logic [63:0] beats[$]);
    for (int k = 0; k < words.size(); k += 2) begin
      beats.push_back({(k + 1 < words.size()) ? words[k + 1] : 32'd0, words[k]});
    end
  endfunction

  // ==========================================================================
  // Port identity and switching-line keep-out
  // ==========================================================================

  localparam logic [3:0]  PORT_REVISION   = 4'd1;
  localparam logic [31:0] SWITCH_RESET    = 32'h8239_8007;
  localparam logic [31:0] SWITCH_WRITABLE = 32'h87FF_87FF;

  function automatic logic [31:0] port_id_word(input int entries, input int port);
    return {16'h5D10, 8'(entries), PORT_REVISION, 2'd0, 2'(port)};
  endfunction

  function automatic logic [31:0] switch_register(input int line_a, input bit enable_a, input int line_b,
                                                  input bit enable_b);
    return {enable_b, 4'd0, 11'(line_b), enable_a, 4'd0, 11'(line_a)};
  endfunction

  // A line is kept out when its own number is one more than an enabled
  // switching line. The sum is taken wider than the line number, so a
  // switching line of 2047 keeps out nothing.
  function automatic bit keeps_out(input int line, input logic [31:0] switch_value);
    return (switch_value[15] && line == int'(switch_value[10:0]) + 1)
           || (switch_value[31] && line == int'(switch_value[26:16]) + 1);
  endfunction

  // ==========================================================================
  // House timer
  // ==========================================================================

  localparam int STROBE_CYCLES = 4;

  // Timer value {word count, line count} in cycle `at`, given the cycles of
  // the house line strobes and which of them were frame strobes. Returns 0
  // in `known` before the first frame strobe has taken effect.
  function automatic logic [23:0] timer_value(input longint line_cycle[$], input bit frame_flag[$],
                                              input longint at, output bit known);
    int     last;
    int     frame;
    longint words;
    last  = -1;
    frame = -1;
    for (int i = 0; i < line_cycle.size(); i++) begin
      if (line_cycle[i] + STROBE_CYCLES + 1 <= at) begin
        last = i;
        if (frame_flag[i]) begin
          frame = i;
        end
      end
    end
    known = (last >= 0) && (frame >= 0);
    if (!known) begin
      return '0;
    end
    // The word count holds at FFFh when no strobe restarts it
    words = at - line_cycle[last] - STROBE_CYCLES - 1;
    if (words > 4095) begin
      words = 4095;
    end
    return {12'(words), 12'(last - frame)};
  endfunction

endpackage
