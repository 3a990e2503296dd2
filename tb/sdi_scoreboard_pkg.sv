// ============================================================================
// sdi_scoreboard_pkg.sv  Bench configuration, expected traffic and tallies
// ============================================================================

package sdi_scoreboard_pkg;

  import sdi_model_pkg::*;

  localparam int PORTS = 4;
  localparam int FIFO_AUD  = 0;
  localparam int FIFO_META = 1;

  // ==========================================================================
  // Shared time base and result
  // ==========================================================================

  longint video_cycle = 0;
  int     errors      = 0;
  bit     verbose     = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR [%0d] %s", video_cycle, message);
    if (errors > 40) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Stimulus settings, read by the sources at each line start
  // ==========================================================================

  typedef struct {
    int line_words;
    int hanc_words;
    int frame_lines;
    int vanc_first;
    int vanc_last;
  } format_t;

  typedef enum int {
    PLAN_QUIET,
    PLAN_WORKLOAD,
    PLAN_AUDIO_DBN,
    PLAN_FULL_HANC,
    PLAN_FULL_SPLIT,
    PLAN_BOUNDARY_FILL,
    PLAN_BOUNDARY_ALONE,
    PLAN_BOUNDARY_PAIR,
    PLAN_COINCIDENT,
    PLAN_CUT,
    PLAN_ERRORS,
    PLAN_AUDIO_GROUPS,
    PLAN_AUDIO_ONE,
    PLAN_FILTER_SWEEP,
    PLAN_LONG_ONE,
    PLAN_LONG_PAIR,
    PLAN_TX_DELETE_FULL,
    PLAN_TX_WORKLOAD,
    PLAN_TX_HANC_FULL,
    PLAN_TX_FORMAT,
    PLAN_TX_SWITCH
  } plan_t;

  format_t rx_format[PORTS];
  format_t tx_format[PORTS];
  int      rx_offset[PORTS];
  plan_t   rx_plan[PORTS];
  plan_t   tx_plan[PORTS];
  bit      rx_arm_request[PORTS];
  bit      tx_arm_request[PORTS];
  bit      rx_crc_error_y[PORTS];
  bit      rx_crc_error_c[PORTS];
  bit      rx_line_skip[PORTS];
  int      rx_glitch[PORTS];
  int      rx_lines_sent[PORTS];
  int      tx_lines_sent[PORTS];
  int      tx_line_number[PORTS];
  int      tx_lines_numbered[PORTS];

  // Switching-line stimulus: the numbers that the transmit lines of a frame
  // carry (empty for 1 up), how many lines open with a full HANC, and the
  // VANC and audio content of the later lines
  int      tx_numbers[PORTS][$];
  int      tx_fill_lines[PORTS];
  bit      tx_vanc_chain[PORTS];
  bit      tx_audio_lines[PORTS];
  bit      rx_restart[PORTS];
  bit      tx_restart[PORTS];
  bit      tx_words_only = 1'b0;

  typedef enum int {RESULT_OKAY, RESULT_ERROR, RESULT_ABORTED} result_t;

  typedef enum int {READY_HIGH, READY_TOGGLE, READY_LOW, READY_DUTY, READY_PULSE} ready_t;

  ready_t  ready_mode = READY_HIGH;
  int      ready_duty = 100;
  longint  pulse_start = 0;
  int      pulse_cycles = 12;

  // Delivery of one probe packet, seen by the audio monitor
  logic [7:0] probe_did  = 8'h62;
  logic [7:0] probe_sdid = 8'hEE;
  bit         probe_seen = 1'b0;

  // ==========================================================================
  // Register images
  // ==========================================================================

  filter_entry_t filters[PORTS][FILTER_ENTRIES];
  int            filter_count = 8;
  logic [7:0]    sweep_did[FILTER_ENTRIES];
  logic [7:0]    sweep_sdid[FILTER_ENTRIES];
  logic [2:0]    port_control[PORTS];

  // SWITCH images. A write in flight leaves the keep-out of the line that
  // decides meanwhile open, since the register changes before the response.
  logic [31:0]   port_switch[PORTS];
  bit            switch_pending[PORTS];
  longint        switch_written[PORTS];
  bit            keep_out_model = 1'b1;

  // ==========================================================================
  // Expected extracted packets, kept per port and FIFO
  // ==========================================================================

  class rx_expect;
    anc_packet packet;
    int        port;
    int        fifo;
    int        line;
    longint    adf_cycle;
    int        reserve;
  endclass

  rx_expect expected_rx[PORTS * 2][$];
  int       rx_delivered[PORTS * 2];
  int       rx_dropped[PORTS * 2];
  int       rx_cut_expected[PORTS];
  int       rx_checksum_expected[PORTS];
  int       rx_crc_expected_y[PORTS];
  int       rx_crc_expected_c[PORTS];
  int       rx_line_expected[PORTS];
  bit       rx_expect_enable = 1'b0;
  bit       rx_lossless = 1'b1;

  // House strobes as the partitions' timers see them
  longint strobe_cycle[$];
  bit     strobe_frame[$];

  function automatic void clear_strobes();
    strobe_cycle.delete();
    strobe_frame.delete();
  endfunction

  // ==========================================================================
  // Expected inserted packets, kept per port
  // ==========================================================================

  anc_packet expected_tx[PORTS][$];
  longint    expected_tx_time[PORTS][$];
  int        tx_inserted_seen[PORTS];
  int        tx_missing[PORTS];
  int        tx_cut_seen[PORTS];
  int        tx_deleted_seen[PORTS];
  int        tx_region_hits[PORTS][2];

  // Every inserted packet with the number of its line and its space
  anc_packet inserted_packet[PORTS][$];
  int        inserted_line[PORTS][$];
  int        inserted_space[PORTS][$];
  int        kept_lines[PORTS];
  bit        tx_lossless = 1'b1;
  int        scheduled_total = 0;

  // Packet library image, 32-bit words
  logic [31:0] library_image[1024];

  typedef struct {
    bit         enable;
    bit         every_line;
    logic [3:0] port_mask;
    int         line;
    int         length;
    int         start;
    anc_packet  packet;
  } schedule_t;

  schedule_t schedule[16];
  int        schedule_sent[16][PORTS];
  bit        scheduler_on = 1'b0;
  int        schedule_line = 0;

  // Packets that one house line strobe sends, in entry and then port order
  function automatic void schedule_strobe(input bit frame);
    schedule_line = frame ? 0 : schedule_line + 1;
    if (!scheduler_on) begin
      return;
    end
    for (int n = 0; n < 16; n++) begin
      if (schedule[n].enable && (schedule[n].every_line || schedule[n].line == schedule_line)) begin
        for (int p = 0; p < PORTS; p++) begin
          if (schedule[n].port_mask[p]) begin
            expected_tx[p].push_back(schedule[n].packet);
            expected_tx_time[p].push_back(video_cycle);
            scheduled_total++;
            schedule_sent[n][p]++;
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Throughput tally for the eight video paths
  // ==========================================================================

  // Activity of each check, so that a check that never ran fails the run
  longint rx_checked_cycles[PORTS];
  longint tx_checked_cycles[PORTS];
  int     timer_checks = 0;
  int     audio_ports[$];
  bit     rotation_window = 1'b0;

  bit     rate_window = 1'b0;
  longint rate_cycles = 0;
  longint rx_good_words[PORTS];
  longint tx_good_words[PORTS];

  function automatic void clear_tallies();
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < 2; f++) begin
        expected_rx[p * 2 + f].delete();
        rx_delivered[p * 2 + f] = 0;
        rx_dropped[p * 2 + f]   = 0;
      end
      rx_cut_expected[p]      = 0;
      rx_checksum_expected[p] = 0;
      rx_crc_expected_y[p]    = 0;
      rx_crc_expected_c[p]    = 0;
      rx_line_expected[p]     = 0;
      expected_tx[p].delete();
      expected_tx_time[p].delete();
      tx_inserted_seen[p]     = 0;
      tx_missing[p]           = 0;
      tx_cut_seen[p]          = 0;
      tx_deleted_seen[p]      = 0;
      tx_region_hits[p][0]    = 0;
      tx_region_hits[p][1]    = 0;
      inserted_packet[p].delete();
      inserted_line[p].delete();
      inserted_space[p].delete();
      kept_lines[p]           = 0;
      rx_good_words[p]        = 0;
      tx_good_words[p]        = 0;
    end
    for (int n = 0; n < 16; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        schedule_sent[n][p] = 0;
      end
    end
    scheduled_total = 0;
    rate_cycles     = 0;
  endfunction

  // Every bench variable starts known, whatever the simulator fills in
  function automatic void clear_all();
    format_t idle;
    idle.line_words  = 256;
    idle.hanc_words  = 64;
    idle.frame_lines = 8;
    idle.vanc_first  = 1;
    idle.vanc_last   = 0;
    video_cycle      = 0;
    errors           = 0;
    verbose          = 1'b0;
    ready_mode       = READY_HIGH;
    ready_duty       = 100;
    pulse_start      = 0;
    probe_seen       = 1'b0;
    rx_expect_enable = 1'b0;
    rx_lossless      = 1'b1;
    tx_lossless      = 1'b1;
    scheduler_on     = 1'b0;
    schedule_line    = 0;
    timer_checks     = 0;
    rotation_window  = 1'b0;
    rate_window      = 1'b0;
    tx_words_only    = 1'b0;
    keep_out_model   = 1'b1;
    audio_ports.delete();
    for (int p = 0; p < PORTS; p++) begin
      rx_format[p]         = idle;
      tx_format[p]         = idle;
      rx_offset[p]         = 0;
      rx_plan[p]           = PLAN_QUIET;
      tx_plan[p]           = PLAN_QUIET;
      rx_arm_request[p]    = 1'b0;
      tx_arm_request[p]    = 1'b0;
      rx_crc_error_y[p]    = 1'b0;
      rx_crc_error_c[p]    = 1'b0;
      rx_line_skip[p]      = 1'b0;
      rx_glitch[p]         = -1;
      rx_lines_sent[p]     = 0;
      tx_lines_sent[p]     = 0;
      tx_line_number[p]    = 0;
      tx_lines_numbered[p] = 0;
      tx_numbers[p].delete();
      tx_fill_lines[p]     = 7;
      tx_vanc_chain[p]     = 1'b0;
      tx_audio_lines[p]    = 1'b0;
      rx_restart[p]        = 1'b0;
      tx_restart[p]        = 1'b0;
      port_control[p]      = '0;
      port_switch[p]       = SWITCH_RESET;
      switch_pending[p]    = 1'b0;
      switch_written[p]    = 0;
      rx_checked_cycles[p] = 0;
      tx_checked_cycles[p] = 0;
      for (int i = 0; i < FILTER_ENTRIES; i++) begin
        filters[p][i] = '0;
      end
    end
    for (int n = 0; n < 16; n++) begin
      schedule[n].enable = 1'b0;
    end
    for (int i = 0; i < 1024; i++) begin
      library_image[i] = '0;
    end
    clear_strobes();
    clear_tallies();
  endfunction

endpackage
