// ============================================================================
// sdi_audio_monitor.sv  Audio stream sink and packet check
// ============================================================================

module sdi_audio_monitor
  import sdi_model_pkg::*;
  import sdi_scoreboard_pkg::*;
(
  input  logic        clk_video,
  input  logic        quiet,
  input  logic [63:0] aud_data,
  input  logic        aud_valid,
  input  logic        aud_last,
  output logic        aud_ready
);

  logic [63:0] beats[$];
  logic        timer_check;
  logic [23:0] timer_seen;
  logic [23:0] timer_expected;
  int          reported;
  longint      idle_cycles;

  initial begin
    aud_ready      = 1'b0;
    timer_check    = 1'b0;
    timer_seen     = '0;
    timer_expected = '0;
    reported       = 0;
    idle_cycles    = 0;
  end

  // ==========================================================================
  // Ready pattern
  // ==========================================================================

  always @(posedge clk_video) begin
    case (ready_mode)
      READY_HIGH:   aud_ready <= 1'b1;
      READY_TOGGLE: aud_ready <= ~aud_ready;
      READY_LOW:    aud_ready <= 1'b0;
      READY_PULSE:  aud_ready <= (video_cycle >= pulse_start && video_cycle < pulse_start + pulse_cycles);
      default:      aud_ready <= ($urandom_range(0, 99) < ready_duty);
    endcase
  end

  // ==========================================================================
  // Packet match against the expected queues of its port
  // ==========================================================================

  function automatic bit same_packet(input logic [63:0] seen[$], input logic [63:0] expected[$]);
    if (seen.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (seen[i]) begin
      if (i == 0) begin
        if (seen[0][31:0] != expected[0][31:0] || seen[0][63:56] != expected[0][63:56]) begin
          return 1'b0;
        end
      end else if (seen[i] != expected[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void finish_packet();
    int          port;
    int          hit_fifo;
    int          hit_index;
    logic [31:0] words[$];
    logic [63:0] expected[$];
    rx_expect    item;
    bit          known;
    logic [23:0] timer;
    port      = int'(beats[0][29:28]);
    hit_fifo  = -1;
    hit_index = -1;
    for (int f = 0; f < 2 && hit_fifo < 0; f++) begin
      foreach (expected_rx[port * 2 + f][i]) begin
        item = expected_rx[port * 2 + f][i];
        words.delete();
        expected.delete();
        extract_words(item.packet, item.port, item.line, 24'd0, words);
        audio_beats(words, expected);
        if (same_packet(beats, expected)) begin
          hit_fifo  = f;
          hit_index = i;
          break;
        end
      end
    end
    if (hit_fifo < 0) begin
      if (reported < 12) begin
        fail($sformatf("audio packet of %0d beats matches no expected packet: %016h %016h", beats.size(),
                       beats[0], (beats.size() > 1) ? beats[1] : 64'd0));
      end
      reported++;
      return;
    end
    item = expected_rx[port * 2 + hit_fifo][hit_index];
    if (hit_index > 0 && rx_lossless && reported < 12) begin
      fail($sformatf("port %0d lost %0d packets ahead of %s line %0d", port, hit_index,
                     item.packet.describe(), item.line));
      reported++;
    end
    rx_dropped[port * 2 + hit_fifo] += hit_index;
    rx_delivered[port * 2 + hit_fifo]++;
    if (item.packet.stream == STREAM_C && item.packet.did == probe_did && item.packet.sdid == probe_sdid) begin
      probe_seen = 1'b1;
    end
    for (int i = 0; i <= hit_index; i++) begin
      void'(expected_rx[port * 2 + hit_fifo].pop_front());
    end
    timer = timer_value(strobe_cycle, strobe_frame, item.adf_cycle, known);
    if (known) begin
      timer_checks++;
    end
    if (rotation_window) begin
      audio_ports.push_back(port);
    end
    timer_check    <= known;
    timer_seen     <= beats[0][55:32];
    timer_expected <= timer;
  endfunction

  // ==========================================================================
  // Beat collection
  // ==========================================================================

  always @(posedge clk_video) begin
    timer_check <= 1'b0;
    idle_cycles = aud_valid ? 0 : idle_cycles + 1;
    if (quiet) begin
      beats.delete();
    end else if (aud_valid && aud_ready) begin
      beats.push_back(aud_data);
      if (aud_last) begin
        finish_packet();
        beats.delete();
      end
    end
  end

  // ==========================================================================
  // Stream rules and the house timer in each header
  // ==========================================================================

  assert property (@(posedge clk_video) disable iff (quiet) (aud_valid && aud_ready) |=> !aud_valid)
    else fail("aud_valid stays high after an accepted beat");

  assert property (@(posedge clk_video) disable iff (quiet)
                   (aud_valid && !aud_ready) |=> (aud_valid && aud_data == $past(aud_data)
                                                  && aud_last == $past(aud_last)))
    else fail("a waiting beat changes before aud_ready");

  assert property (@(posedge clk_video) disable iff (quiet) timer_check |-> (timer_seen == timer_expected))
    else fail($sformatf("house timer in header is %06h, expected %06h", timer_seen, timer_expected));

endmodule
