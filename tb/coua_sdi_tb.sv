// ============================================================================
// coua_sdi_tb.sv  Self-checking top-level testbench of coua_sdi
// ============================================================================

module coua_sdi_tb #(
  parameter bit OWN_RUNS = 1'b1
);

  import sdi_model_pkg::*;
  import sdi_scoreboard_pkg::*;
  import sdi_pkg::XB_WIDTH;

  // ==========================================================================
  // Clocks and run selection
  // ==========================================================================

  real   period_ns;
  real   ahb_period_ns;
  string test_name;
  int    seed;

  logic clk_video;
  logic clk_ahb;
  logic rst_video_n;
  logic ahb_hresetn;
  logic test_mode;

  initial begin
    clear_all();
    period_ns     = 6.734;
    ahb_period_ns = 10.0;
    test_name     = "workload";
    seed          = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
  end

  initial begin
    clk_video = 1'b0;
    #(1ns);
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk_video = ~clk_video;
    end
  end

  // The AHB clock starts at an unrelated phase
  initial begin
    clk_ahb = 1'b0;
    #(2.9ns);
    forever begin
      #(ahb_period_ns * 0.5 * 1ns);
      clk_ahb = ~clk_ahb;
    end
  end

  // ==========================================================================
  // Design and bench components
  // ==========================================================================

  logic [19:0]         io_rx[PORTS];
  logic [19:0]         io_tx[PORTS];
  logic [19:0]         xp_rx[PORTS];
  logic [19:0]         xp_tx[PORTS];
  logic [19:0]         tx_decoded[PORTS];
  logic                rx_expect_valid[PORTS];
  logic [19:0]         rx_expect_word[PORTS];
  logic                tx_plain_valid[PORTS];
  logic [XB_WIDTH-1:0] xb_in;
  logic [XB_WIDTH-1:0] xb_out;
  logic [63:0]         aud_data;
  logic                aud_valid;
  logic                aud_last;
  logic                aud_ready;
  logic                house_line;
  logic                house_frame;
  logic                ahb_hsel;
  logic [15:0]         ahb_haddr;
  logic [1:0]          ahb_htrans;
  logic                ahb_hwrite;
  logic [2:0]          ahb_hsize;
  logic [2:0]          ahb_hburst;
  logic [3:0]          ahb_hprot;
  logic                ahb_hmastlock;
  logic [31:0]         ahb_hwdata;
  logic [31:0]         ahb_hrdata;
  logic                ahb_hreadyout;
  logic                ahb_hresp;
  logic [19:0]         scan_out;
  logic                video_quiet;
  logic                ahb_judged;

  coua_sdi dut (
    .clk_video     (clk_video),
    .clk_ahb       (clk_ahb),
    .rst_video_n   (rst_video_n),
    .ahb_hresetn   (ahb_hresetn),
    .io_rx0_data   (io_rx[0]),
    .io_rx1_data   (io_rx[1]),
    .io_rx2_data   (io_rx[2]),
    .io_rx3_data   (io_rx[3]),
    .io_tx0_data   (io_tx[0]),
    .io_tx1_data   (io_tx[1]),
    .io_tx2_data   (io_tx[2]),
    .io_tx3_data   (io_tx[3]),
    .xp_rx0_data   (xp_rx[0]),
    .xp_rx1_data   (xp_rx[1]),
    .xp_rx2_data   (xp_rx[2]),
    .xp_rx3_data   (xp_rx[3]),
    .xp_tx0_data   (xp_tx[0]),
    .xp_tx1_data   (xp_tx[1]),
    .xp_tx2_data   (xp_tx[2]),
    .xp_tx3_data   (xp_tx[3]),
    .xb_in         (xb_in),
    .xb_out        (xb_out),
    .aud_data      (aud_data),
    .aud_valid     (aud_valid),
    .aud_last      (aud_last),
    .aud_ready     (aud_ready),
    .house_line    (house_line),
    .house_frame   (house_frame),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    sdi_source u_source (
      .clk_video       (clk_video),
      .port            (p),
      .io_rx_data      (io_rx[p]),
      .xp_tx_data      (xp_tx[p]),
      .rx_expect_valid (rx_expect_valid[p]),
      .rx_expect_word  (rx_expect_word[p]),
      .tx_plain_valid  (tx_plain_valid[p])
    );

    sdi_tx_monitor u_tx_monitor (
      .clk_video  (clk_video),
      .port       (p),
      .xp_tx_data (xp_tx[p]),
      .io_tx_data (io_tx[p]),
      .tx_decoded (tx_decoded[p])
    );

    // ---- Fixed latencies of the video paths --------------------------------
    assert property (@(posedge clk_video) disable iff (video_quiet)
                     $past(rx_expect_valid[p], 5) |-> (xp_rx[p] == $past(rx_expect_word[p], 5)))
      else fail($sformatf("port %0d receive word %05h, expected %05h five cycles after io_rx", p, xp_rx[p],
                          $past(rx_expect_word[p], 5)));

    assert property (@(posedge clk_video) disable iff (video_quiet)
                     $past(tx_plain_valid[p], 9) |-> (tx_decoded[p] == $past(xp_tx[p], 9)))
      else fail($sformatf("port %0d transmit word %05h, expected %05h nine cycles after xp_tx", p,
                          tx_decoded[p], $past(xp_tx[p], 9)));

    // ---- Outputs held low in a video reset, unless test mode holds it off ---
    assert property (@(posedge clk_video) (reset_cycles >= 10 && !rst_video_n) |-> (xp_rx[p] == 20'd0 && io_tx[p] == 20'd0))
      else fail($sformatf("port %0d video outputs not low in the video reset", p));
  end

  sdi_audio_monitor u_audio (
    .clk_video (clk_video),
    .quiet     (video_quiet),
    .aud_data  (aud_data),
    .aud_valid (aud_valid),
    .aud_last  (aud_last),
    .aud_ready (aud_ready)
  );

  // Test mode holds the slave out of reset, so the bus runs on with
  // ahb_hresetn low
  sdi_ahb_master u_ahb (
    .clk_ahb   (clk_ahb),
    .hresetn   (ahb_hresetn | test_mode),
    .judged    (ahb_judged),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // ==========================================================================
  // Expansion bus, strobes and the video reset count
  // ==========================================================================

  int     reset_cycles;
  int     xb_cycles;
  bit     strobe_on;
  int     strobe_period;
  int     strobe_frame_lines;
  int     strobe_count;
  int     strobe_line;
  bit     test_mode_strobe;
  longint house_plan_cycle[$];
  bit     house_plan_frame[$];

  initial begin
    reset_cycles       = 0;
    xb_cycles          = 0;
    strobe_on          = 1'b0;
    strobe_period      = 256;
    strobe_frame_lines = 8;
    strobe_count       = 0;
    strobe_line        = 0;
    test_mode_strobe   = 1'b0;
    xb_in              = '0;
    house_line         = 1'b0;
    house_frame        = 1'b0;
    video_quiet        = 1'b1;
    ahb_judged         = 1'b0;
  end

  always @(posedge clk_video) begin
    video_cycle <= video_cycle + 1;
    reset_cycles <= (rst_video_n || test_mode) ? 0 : reset_cycles + 1;
    for (int w = 0; w < XB_WIDTH; w += 32) begin
      xb_in[w +: 32] <= $urandom;
    end
    if (xb_cycles < 8) begin
      xb_cycles <= xb_cycles + 1;
    end

    // House strobes at a fixed period, the frame strobe on the first line
    house_line  <= 1'b0;
    house_frame <= 1'b0;
    if (strobe_on) begin
      if (strobe_count == 0) begin
        house_line  <= 1'b1;
        house_frame <= (strobe_line == 0);
        strobe_cycle.push_back(video_cycle + 1);
        strobe_frame.push_back(strobe_line == 0);
        schedule_strobe(strobe_line == 0);
        strobe_line = (strobe_line + 1 >= strobe_frame_lines) ? 0 : strobe_line + 1;
      end
      strobe_count = (strobe_count + 1 >= strobe_period) ? 0 : strobe_count + 1;
    end else begin
      strobe_count = 0;
      strobe_line  = 0;
    end

    // Strobes that a run places at chosen cycles
    if (house_plan_cycle.size() > 0 && video_cycle >= house_plan_cycle[0]) begin
      house_line  <= 1'b1;
      house_frame <= house_plan_frame[0];
      strobe_cycle.push_back(video_cycle + 1);
      strobe_frame.push_back(house_plan_frame[0]);
      void'(house_plan_cycle.pop_front());
      void'(house_plan_frame.pop_front());
    end

    // Test mode rises with a line strobe. The timers count lines from their
    // reset, which the model takes as a frame strobe just before.
    if (test_mode_strobe) begin
      test_mode_strobe = 1'b0;
      test_mode  <= 1'b1;
      house_line <= 1'b1;
      strobe_cycle.push_back(video_cycle - 3);
      strobe_frame.push_back(1'b1);
      strobe_cycle.push_back(video_cycle + 1);
      strobe_frame.push_back(1'b0);
    end
  end

  // The stations have no reset, so the bus is checked in every cycle
  assert property (@(posedge clk_video) (xb_cycles >= 6) |-> (xb_out == $past(xb_in, 4)))
    else fail("xb_out is not xb_in of four cycles earlier");

  assert property (@(posedge clk_video) (reset_cycles >= 10 && !rst_video_n) |-> !aud_valid)
    else fail("aud_valid high in the video reset");

  // aud_last is cleared by a video reset like every other register of the
  // domain, so it stays low until the first beat after the reset
  bit aud_last_cleared;

  initial begin
    aud_last_cleared = 1'b0;
  end

  // Test mode opens the beat gate, so aud_last is judged only outside it
  always @(posedge clk_video) begin
    if (test_mode || aud_valid) begin
      aud_last_cleared <= 1'b0;
    end else if (reset_cycles >= 10 && !rst_video_n) begin
      aud_last_cleared <= 1'b1;
    end
  end

  assert property (@(posedge clk_video) (aud_last_cleared && !aud_valid && !test_mode) |-> !aud_last)
    else fail("aud_last high after a video reset, before the first beat");

  // ==========================================================================
  // Transmit line numbers as the Y stream carries them on xp_tx
  // ==========================================================================

  logic [9:0] tx_y_words[PORTS][6];

  always @(posedge clk_video) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 5; k > 0; k--) begin
        tx_y_words[p][k] = tx_y_words[p][k - 1];
      end
      tx_y_words[p][0] = xp_tx[p][19:10];
      if (tx_y_words[p][5] == WORD_ONES && tx_y_words[p][4] == WORD_ZEROS && tx_y_words[p][3] == WORD_ZEROS
          && tx_y_words[p][2][9] && tx_y_words[p][2][6]) begin
        tx_line_number[p] = line_decode(tx_y_words[p][1], tx_y_words[p][0]);
        tx_lines_numbered[p]++;
      end
    end
  end

  // ==========================================================================
  // Receive word tally for the sustained rate
  // ==========================================================================

  logic        rx_valid_delay[PORTS][6];
  logic [19:0] rx_word_delay[PORTS][6];

  always @(posedge clk_video) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!video_quiet && rx_valid_delay[p][4]) begin
        rx_checked_cycles[p]++;
      end
      if (!video_quiet && rate_window && rx_valid_delay[p][4] && xp_rx[p] == rx_word_delay[p][4]) begin
        rx_good_words[p]++;
      end
      for (int k = 5; k > 0; k--) begin
        rx_valid_delay[p][k] = rx_valid_delay[p][k - 1];
        rx_word_delay[p][k]  = rx_word_delay[p][k - 1];
      end
      rx_valid_delay[p][0] = rx_expect_valid[p];
      rx_word_delay[p][0]  = rx_expect_word[p];
    end
    if (rate_window) begin
      rate_cycles++;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  localparam logic [15:0] HUB_ID            = 16'h0000;
  localparam logic [15:0] HUB_CONTROL       = 16'h0004;
  localparam logic [15:0] HUB_STATUS        = 16'h0008;
  localparam logic [15:0] HUB_SCHED_SKIPPED = 16'h000C;
  localparam logic [15:0] HUB_SCHED_SENT    = 16'h0010;
  localparam logic [15:0] HUB_HOUSE         = 16'h0014;
  localparam logic [15:0] LIBRARY_BASE      = 16'h1000;

  localparam int PORT_ID           = 'h000;
  localparam int PORT_CONTROL      = 'h001;
  localparam int PORT_STATUS       = 'h002;
  localparam int PORT_SWITCH       = 'h003;
  localparam int PORT_CRC_Y        = 'h010;
  localparam int PORT_CRC_C        = 'h011;
  localparam int PORT_LINE         = 'h012;
  localparam int PORT_CHECKSUM     = 'h013;
  localparam int PORT_RX_AUD       = 'h014;
  localparam int PORT_RX_META      = 'h015;
  localparam int PORT_RX_DROP_AUD  = 'h016;
  localparam int PORT_RX_DROP_META = 'h017;
  localparam int PORT_RX_CUT       = 'h018;
  localparam int PORT_OFFSET_MOVES = 'h019;
  localparam int PORT_TX_DELETED   = 'h01A;
  localparam int PORT_TX_INSERTED  = 'h01B;
  localparam int PORT_TX_DROPPED   = 'h01C;
  localparam int PORT_TX_CUT       = 'h01D;
  localparam int PORT_FILTER       = 'h100;

  function automatic logic [15:0] port_address(input int port, input int word);
    return 16'h4000 | 16'(port << 12) | 16'(word << 2);
  endfunction

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    result_t result;
    u_ahb.write(addr, data, result);
    if (result != RESULT_OKAY) begin
      fail($sformatf("AHB write %04h = %08h ended %s", addr, data, result.name()));
    end
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    result_t result;
    u_ahb.read(addr, data, result);
    if (result != RESULT_OKAY) begin
      fail($sformatf("AHB read %04h ended %s", addr, result.name()));
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %04h reads %08h, expected %08h", what, addr, data, expected));
    end
  endtask

  // A read that does not end within the bound fails here, since a reset held
  // in the bridge would leave hreadyout low for good
  localparam int READ_TIMEOUT = 300;

  task automatic expect_bounded_read(input logic [15:0] addr, input logic [31:0] expected,
                                     input logic [31:0] mask, input string what);
    int waited;
    int id;
    id     = u_ahb.queue_op(1'b0, addr, 32'd0);
    waited = 0;
    while (!u_ahb.result_kind.exists(id) && waited < READ_TIMEOUT) begin
      @(posedge clk_ahb);
      waited++;
    end
    if (!u_ahb.result_kind.exists(id)) begin
      fail($sformatf("%s: read of %04h not ended after %0d clk_ahb cycles", what, addr, READ_TIMEOUT));
    end else if (u_ahb.result_kind[id] != RESULT_OKAY) begin
      fail($sformatf("%s: read of %04h ended %s", what, addr, u_ahb.result_kind[id].name()));
    end else if ((u_ahb.result_data[id] & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, addr,
                     u_ahb.result_data[id], expected, mask));
    end
  endtask

  task automatic write_filter(input int port, input int index, input filter_entry_t entry);
    filters[port][index] = entry;
    ahb_write(port_address(port, PORT_FILTER + index), filter_register(entry));
  endtask

  task automatic write_port_control(input int port, input logic [2:0] value);
    port_control[port] = value;
    ahb_write(port_address(port, PORT_CONTROL), {29'd0, value});
  endtask

  // The image changes when the write completes, and a line that decides
  // while the write is in flight may take either value
  task automatic write_port_switch(input int port, input logic [31:0] value);
    switch_pending[port] = 1'b1;
    ahb_write(port_address(port, PORT_SWITCH), value);
    port_switch[port]    = value & SWITCH_WRITABLE;
    switch_written[port] = video_cycle;
    switch_pending[port] = 1'b0;
  endtask

  task automatic clear_port_counters(input int port);
    for (int w = PORT_CRC_Y; w <= PORT_TX_CUT; w++) begin
      ahb_write(port_address(port, w), 32'd0);
    end
  endtask

  function automatic filter_entry_t entry(input logic [7:0] did, input logic [7:0] sdid, input logic [7:0] mask,
                                          input bit aud, input bit meta, input bit del, input bit y, input bit c);
    filter_entry_t value;
    value.did      = did;
    value.sdid     = sdid;
    value.mask     = mask;
    value.ext_aud  = aud;
    value.ext_meta = meta;
    value.del      = del;
    value.match_y  = y;
    value.match_c  = c;
    return value;
  endfunction

  // Library packet at a 32-bit word address, written back to back
  task automatic write_library_packet(input int start, input anc_packet packet);
    logic [31:0] words[$];
    int          id;
    packet.insert_words(words);
    foreach (words[i]) begin
      library_image[start + i] = words[i];
      id = u_ahb.queue_op(1'b1, LIBRARY_BASE + 16'((start + i) * 4), words[i]);
    end
    u_ahb.wait_op(id);
  endtask

  task automatic write_schedule(input int n, input bit every_line, input int line, input logic [3:0] mask,
                                input int start, input anc_packet packet);
    schedule[n].enable     = 1'b1;
    schedule[n].every_line = every_line;
    schedule[n].port_mask  = mask;
    schedule[n].line       = line;
    schedule[n].start      = start;
    schedule[n].length     = packet.insert_length();
    schedule[n].packet     = packet;
    write_library_packet(start, packet);
    ahb_write(16'h0104 + 16'(8 * n), {6'd0, 10'(schedule[n].length), 6'd0, 10'(start)});
    ahb_write(16'h0100 + 16'(8 * n), {1'b1, every_line, 10'd0, mask, 4'd0, 12'(line)});
  endtask

  function automatic anc_packet library_packet(input int stream, input logic [7:0] did, input logic [7:0] sdid,
                                               input int dc, input int region);
    anc_packet packet;
    packet = new(stream, did, sdid);
    for (int i = 0; i < dc; i++) begin
      packet.add_word(10'(4 + $urandom_range(0, 1015)));
    end
    packet.region = region;
    return packet;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint release_cycle;

  task automatic disarm();
    video_quiet = 1'b1;
    rate_window = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_arm_request[p] = 1'b0;
      tx_arm_request[p] = 1'b0;
    end
  endtask

  // Everything that a video reset clears, in the bench's images
  function automatic void forget_video_state();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < FILTER_ENTRIES; i++) begin
        filters[p][i] = '0;
      end
      port_control[p] = '0;
      port_switch[p]  = SWITCH_RESET;
    end
    for (int n = 0; n < 16; n++) begin
      schedule[n].enable = 1'b0;
    end
    scheduler_on = 1'b0;
    clear_strobes();
    clear_tallies();
  endfunction

  // Asserted at a random phase for exactly `cycles` rising edges. With
  // `first_write`, a write is on the bus from the last clk_ahb edge of the
  // reset, which is then released 1 ns later, so the slave samples it in
  // the first clk_ahb cycle after the reset.
  task automatic video_reset(input int cycles, input bit first_write = 1'b0, input logic [15:0] addr = '0,
                             input logic [31:0] data = '0, output int id, input real release_ns = 1.0);
    real phase;
    disarm();
    strobe_on = 1'b0;
    phase = real'($urandom_range(50, 950)) / 1000.0;
    @(posedge clk_video);
    #(phase * period_ns * 1ns);
    rst_video_n = 1'b0;
    forget_video_state();
    #(cycles * period_ns * 1ns);
    id = -1;
    if (first_write) begin
      @(negedge clk_ahb);
      id = u_ahb.queue_op(1'b1, addr, data);
      @(posedge clk_ahb);
      #(release_ns * 1ns);
    end
    rst_video_n   = 1'b1;
    release_cycle = u_ahb.ahb_cycle;
  endtask

  // Released synchronously to clk_ahb, as the fabric does. With
  // `first_write`, the write is on the bus in the first cycle after it.
  // It changes on the falling edge, so the slave sees it from the next
  // rising edge on. `cycles` of 0 holds it until rst_video_n rises.
  task automatic ahb_reset(input int cycles, input bit first_write = 1'b0, input logic [15:0] addr = '0,
                           input logic [31:0] data = '0, output int id);
    @(negedge clk_ahb);
    ahb_hresetn = 1'b0;
    id = first_write ? u_ahb.queue_op(1'b1, addr, data) : -1;
    if (cycles > 0) begin
      repeat (cycles) @(negedge clk_ahb);
    end else begin
      @(posedge rst_video_n);
      @(negedge clk_ahb);
    end
    ahb_hresetn   = 1'b1;
    ahb_judged    = 1'b1;
    release_cycle = u_ahb.ahb_cycle;
  endtask

  // The write must be sampled in the first clk_ahb cycle after the release
  task automatic expect_first(input int id, input string what);
    u_ahb.wait_op(id);
    if (u_ahb.result_kind[id] != RESULT_OKAY) begin
      fail($sformatf("%s ended %s", what, u_ahb.result_kind[id].name()));
    end
    if (u_ahb.accepted_at[id] != release_cycle + 1) begin
      fail($sformatf("%s was sampled %0d cycles after the release", what, u_ahb.accepted_at[id] - release_cycle));
    end
  endtask

  // Minimum lengths of the specification in each reset's own clock
  localparam int VIDEO_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES   = 6;

  task automatic both_resets(input bit first_write = 1'b0, input logic [15:0] addr = '0,
                             input logic [31:0] data = '0, output int id);
    int unused;
    fork
      video_reset(VIDEO_RESET_CYCLES, 1'b0, '0, '0, unused);
      ahb_reset(0, first_write, addr, data, id);
    join
  endtask

  // Checks start once every partition has left reset and seen a TRS
  task automatic arm();
    repeat (24) @(posedge clk_video);
    video_quiet = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_arm_request[p] = 1'b1;
      tx_arm_request[p] = 1'b1;
    end
  endtask

  task automatic start_strobes(input int period, input int frame_lines);
    @(posedge clk_video);
    strobe_period      = period;
    strobe_frame_lines = frame_lines;
    strobe_on          = 1'b1;
  endtask

  task automatic wait_lines(input int port, input int lines);
    int target;
    target = rx_lines_sent[port] + lines;
    while (rx_lines_sent[port] < target) begin
      @(posedge clk_video);
    end
  endtask

  task automatic wait_tx_lines(input int port, input int lines);
    int target;
    target = tx_lines_sent[port] + lines;
    while (tx_lines_sent[port] < target) begin
      @(posedge clk_video);
    end
  endtask

  // ==========================================================================
  // Common set-up
  // ==========================================================================

  function automatic format_t make_format(input int words, input int hanc, input int lines, input int vanc_first,
                                          input int vanc_last);
    format_t format;
    format.line_words  = words;
    format.hanc_words  = hanc;
    format.frame_lines = lines;
    format.vanc_first  = vanc_first;
    format.vanc_last   = vanc_last;
    return format;
  endfunction

  task automatic set_streams(input format_t rx, input format_t tx);
    for (int p = 0; p < PORTS; p++) begin
      rx_format[p] = rx;
      tx_format[p] = tx;
      rx_plan[p]   = PLAN_QUIET;
      tx_plan[p]   = PLAN_QUIET;
    end
  endtask

  task automatic restart_streams();
    for (int p = 0; p < PORTS; p++) begin
      rx_restart[p] = 1'b1;
      tx_restart[p] = 1'b1;
    end
  endtask

  // Random start, both resets at their minimum length, then quiet lines
  task automatic bring_up(input format_t rx, input format_t tx);
    int          id;
    logic [31:0] value;
    rst_video_n = 1'b1;
    ahb_hresetn = 1'b1;
    set_streams(rx, tx);
    restart_streams();
    repeat (3) @(posedge clk_video);
    both_resets(1'b0, '0, '0, id);
    arm();
    ahb_read(port_address(0, PORT_ID), value);
    filter_count = int'(value[15:8]);
    if (filter_count < 8 || filter_count > FILTER_ENTRIES) begin
      fail($sformatf("port ID gives %0d filter entries", filter_count));
      filter_count = 8;
    end
    wait_lines(0, 3);
  endtask

  // Eight entries, the smallest table a build may have
  task automatic standard_filters(input int port);
    write_filter(port, 0, entry(8'hE7, 8'h00, 8'hFF, 1, 0, 0, 1, 1));
    write_filter(port, 1, entry(8'hE6, 8'h01, 8'hFF, 1, 0, 0, 1, 1));
    write_filter(port, 2, entry(8'hE5, 8'h00, 8'h00, 1, 0, 0, 1, 0));
    write_filter(port, 3, entry(8'hE4, 8'h00, 8'h00, 1, 1, 0, 1, 0));
    write_filter(port, 4, entry(8'h60, 8'h60, 8'hFF, 0, 1, 0, 0, 1));
    write_filter(port, 5, entry(8'h41, 8'h01, 8'hFF, 0, 1, 0, 1, 1));
    write_filter(port, 6, entry(8'h50, 8'h00, 8'h00, 1, 0, 0, 1, 1));
    write_filter(port, 7, entry(8'h61, 8'h01, 8'hFF, 0, 0, 1, 1, 1));
  endtask

  // Quiet lines until nothing is in flight
  task automatic quiet_streams();
    int waited;
    for (int p = 0; p < PORTS; p++) begin
      rx_plan[p] = PLAN_QUIET;
      tx_plan[p] = PLAN_QUIET;
    end
    wait_lines(0, 2);
    waited = 0;
    while (u_audio.idle_cycles < 1000 && waited < 100000) begin
      @(posedge clk_video);
      waited++;
    end
  endtask

  // Quiet lines, then the checked traffic from the next line on
  task automatic start_traffic(input plan_t rx, input plan_t tx, input logic [3:0] ports);
    quiet_streams();
    for (int p = 0; p < PORTS; p++) begin
      clear_port_counters(p);
    end
    ahb_write(HUB_SCHED_SKIPPED, 32'd0);
    ahb_write(HUB_SCHED_SENT, 32'd0);
    clear_tallies();
    rx_expect_enable = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        rx_plan[p] = rx;
        tx_plan[p] = tx;
      end
    end
  endtask

  // Quiet lines until the audio stream and the insertion FIFOs are empty
  task automatic drain();
    int waited;
    strobe_on = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_plan[p] = PLAN_QUIET;
      tx_plan[p] = PLAN_QUIET;
    end
    wait_lines(0, 2);
    waited = 0;
    while (u_audio.idle_cycles < 1500 && waited < 200000) begin
      @(posedge clk_video);
      waited++;
    end
    wait_tx_lines(0, 3);
    rate_window = 1'b0;
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  task automatic expect_counter(input int port, input int word, input int expected, input string what);
    expect_read(port_address(port, word), 32'(expected), $sformatf("port %0d %s", port, what));
  endtask

  task automatic check_receive(input int port, input bit allow_cut_in_count);
    logic [31:0] value;
    int          remaining;
    for (int f = 0; f < 2; f++) begin
      remaining = expected_rx[port * 2 + f].size();
      if (remaining > 0 && rx_lossless) begin
        fail($sformatf("port %0d: %0d extracted packets never arrived, first %s line %0d", port, remaining,
                       expected_rx[port * 2 + f][0].packet.describe(), expected_rx[port * 2 + f][0].line));
      end
      rx_dropped[port * 2 + f] += remaining;
      expected_rx[port * 2 + f].delete();
    end
    ahb_read(port_address(port, PORT_RX_AUD), value);
    if (value != rx_delivered[port * 2] && !(allow_cut_in_count && value > rx_delivered[port * 2]
                                             && value <= rx_delivered[port * 2] + rx_cut_expected[port])) begin
      fail($sformatf("port %0d RX_AUD %0d, %0d packets arrived", port, value, rx_delivered[port * 2]));
    end
    ahb_read(port_address(port, PORT_RX_META), value);
    if (value != rx_delivered[port * 2 + 1] && !(allow_cut_in_count && value > rx_delivered[port * 2 + 1]
                                                 && value <= rx_delivered[port * 2 + 1] + rx_cut_expected[port])) begin
      fail($sformatf("port %0d RX_META %0d, %0d packets arrived", port, value, rx_delivered[port * 2 + 1]));
    end
    expect_counter(port, PORT_RX_DROP_AUD, rx_dropped[port * 2], "RX_DROP_AUD");
    expect_counter(port, PORT_RX_DROP_META, rx_dropped[port * 2 + 1], "RX_DROP_META");
    expect_counter(port, PORT_RX_CUT, rx_cut_expected[port], "RX_CUT");
    expect_counter(port, PORT_CHECKSUM, rx_checksum_expected[port], "CHECKSUM");
    expect_counter(port, PORT_CRC_Y, rx_crc_expected_y[port], "CRC_Y");
    expect_counter(port, PORT_CRC_C, rx_crc_expected_c[port], "CRC_C");
    expect_counter(port, PORT_LINE, rx_line_expected[port], "LINE");
    $display("port %0d receive: %0d audio and %0d metadata packets, %0d and %0d dropped, %0d cut", port,
             rx_delivered[port * 2], rx_delivered[port * 2 + 1], rx_dropped[port * 2], rx_dropped[port * 2 + 1],
             rx_cut_expected[port]);
  endtask

  // Inserted plus dropped and skipped packets account for every scheduled one
  task automatic check_transmit();
    logic [31:0] value;
    logic [31:0] skipped;
    logic [31:0] sent;
    int          missing;
    int          dropped;
    missing = 0;
    dropped = 0;
    for (int p = 0; p < PORTS; p++) begin
      tx_missing[p] += expected_tx[p].size();
      expected_tx[p].delete();
      missing += tx_missing[p];
      ahb_read(port_address(p, PORT_STATUS), value);
      if (!value[7]) begin
        fail($sformatf("port %0d insertion FIFO not empty after the drain", p));
      end
      expect_counter(p, PORT_TX_INSERTED, tx_inserted_seen[p], "TX_INSERTED");
      expect_counter(p, PORT_TX_DELETED, tx_deleted_seen[p], "TX_DELETED");
      expect_counter(p, PORT_TX_CUT, tx_cut_seen[p], "TX_CUT");
      ahb_read(port_address(p, PORT_TX_DROPPED), value);
      dropped += value;
      if (tx_lossless && (tx_missing[p] != 0 || value != 0)) begin
        fail($sformatf("port %0d: %0d scheduled packets not inserted, TX_DROPPED %0d", p, tx_missing[p], value));
      end
      $display("port %0d transmit: %0d inserted (%0d HANC, %0d VANC), %0d deleted, %0d cut, %0d not inserted",
               p, tx_inserted_seen[p], tx_region_hits[p][0], tx_region_hits[p][1], tx_deleted_seen[p],
               tx_cut_seen[p], tx_missing[p]);
    end
    ahb_read(HUB_SCHED_SKIPPED, skipped);
    ahb_read(HUB_SCHED_SENT, sent);
    if (sent + skipped != scheduled_total) begin
      fail($sformatf("SCHED_SENT %0d and SCHED_SKIPPED %0d, %0d packets were due", sent, skipped, scheduled_total));
    end
    if (missing != dropped + skipped) begin
      fail($sformatf("%0d scheduled packets not inserted, but TX_DROPPED totals %0d and SCHED_SKIPPED %0d",
                     missing, dropped, skipped));
    end
  endtask

  // ==========================================================================
  // Result
  // ==========================================================================

  task automatic report_rate();
    real rate;
    real lowest;
    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      rate = (rate_cycles > 0) ? real'(rx_good_words[p]) * 20.0 / (real'(rate_cycles) * period_ns) : 0.0;
      lowest = (rate < lowest) ? rate : lowest;
      rate = (rate_cycles > 0) ? real'(tx_good_words[p]) * 20.0 / (real'(rate_cycles) * period_ns) : 0.0;
      lowest = (rate < lowest) ? rate : lowest;
      $display("port %0d: %0d receive and %0d transmit words good in %0d cycles", p, rx_good_words[p],
               tx_good_words[p], rate_cycles);
    end
    $display("FIGURE port_gbps %0.4f", lowest);
  endtask

  task automatic finish(input bit timers_used = 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      if (rx_checked_cycles[p] == 0 || tx_checked_cycles[p] == 0) begin
        fail($sformatf("port %0d: the video path checks never ran", p));
      end
    end
    if (timers_used && timer_checks == 0 && test_name != "ahb" && test_name != "bridge"
        && test_name != "align") begin
      fail("no header timer was checked");
    end
    $display("%0d header timers checked", timer_checks);
    $display("FIGURE cycles %0d", video_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(4ms);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---- Helpers shared by the runs --------------------------------------------

  task automatic configure_ports(input logic [3:0] ports, input logic [2:0] control);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        standard_filters(p);
        write_port_control(p, control);
      end
    end
  endtask

  task automatic enable_hub(input bit scheduler);
    ahb_write(HUB_CONTROL, {30'd0, scheduler, 1'b1});
    scheduler_on = scheduler;
  endtask

  task automatic check_all(input bit allow_cut_in_count);
    for (int p = 0; p < PORTS; p++) begin
      check_receive(p, allow_cut_in_count);
    end
    check_transmit();
  endtask

  // Insertion FIFOs empty, or the drain gives up after `lines` lines
  task automatic wait_insert_empty(input int lines);
    logic [31:0] value;
    bit          empty;
    for (int n = 0; n < lines; n++) begin
      empty = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        ahb_read(port_address(p, PORT_STATUS), value);
        empty = empty && value[7];
      end
      if (empty) begin
        return;
      end
      wait_tx_lines(0, 1);
    end
  endtask

  // The hub's timer, read across the bridge, lies within a few cycles of the
  // ports' timer over the time that the read takes
  task automatic check_house();
    logic [31:0] value;
    logic [23:0] early;
    logic [23:0] late;
    bit          known_early;
    bit          known_late;
    longint      start;
    start = video_cycle;
    ahb_read(HUB_HOUSE, value);
    early = timer_value(strobe_cycle, strobe_frame, start, known_early);
    late  = timer_value(strobe_cycle, strobe_frame, video_cycle, known_late);
    if (known_early && known_late && early[11:0] == late[11:0] && late[23:12] < 12'hFF0
        && (value[23:12] + 12'd8 < early[23:12] || value[23:12] > late[23:12] + 12'd8
            || value[11:0] != early[11:0])) begin
      fail($sformatf("HOUSE reads %06h, the port timers went from %06h to %06h", value[23:0], early, late));
    end
  endtask

  task automatic background_reads(input int count);
    logic [31:0] value;
    for (int i = 0; i < count; i++) begin
      ahb_read(HUB_STATUS, value);
      if (!value[0]) begin
        fail("hub STATUS shows the video side in reset");
      end
      ahb_read(port_address(i % PORTS, PORT_STATUS), value);
      if (!value[0]) begin
        fail($sformatf("port %0d STATUS not aligned", i % PORTS));
      end
      check_house();
      repeat (40) @(posedge clk_ahb);
    end
  endtask

  // ---- Sustained workload of all four ports -----------------------------------

  task automatic run_workload();
    format_t format;
    format = make_format(512, 200, 8, 1, 2);
    rx_offset[0] = 3;
    rx_offset[1] = 7;
    rx_offset[2] = 13;
    rx_offset[3] = 19;
    bring_up(format, format);
    configure_ports(4'hF, 3'b111);
    write_port_control(3, 3'b101);

    // The shortened frame has eight lines, so the reset switching lines
    // would keep out one line in eight instead of two in 1125, and ports 0
    // and 1 could no longer place the load below. Both lines are moved past
    // the frame, so the keep-out compares every line and matches none.
    for (int p = 0; p < PORTS; p++) begin
      write_port_switch(p, switch_register(1124, 1'b1, 562, 1'b1));
    end
    write_schedule(0, 1'b1, 0, 4'hF, 0, library_packet(STREAM_Y, 8'h45, 8'h01, 12, 0));
    write_schedule(1, 1'b1, 0, 4'hF, 16, library_packet(STREAM_C, 8'h46, 8'h02, 5, 2));
    write_schedule(2, 1'b0, 3, 4'h5, 32, library_packet(STREAM_Y, 8'h47, 8'h03, 30, 2));

    // Ports 0 and 1 insert in the same cycles, well past 256 words each
    write_schedule(3, 1'b1, 0, 4'h3, 64, library_packet(STREAM_Y, 8'h44, 8'h04, 60, 0));

    // Every other entry sends one short packet on one line of the frame
    for (int n = 4; n < 16; n++) begin
      write_schedule(n, 1'b0, n % 8, 4'(1 << (n % 4)), 96 + 4 * n,
                     library_packet(STREAM_C, 8'h30 + 8'(n), 8'(n), n % 3, 2));
    end
    enable_hub(1'b1);
    start_traffic(PLAN_WORKLOAD, PLAN_TX_WORKLOAD, 4'hF);
    start_strobes(512, 8);
    wait_lines(0, 2);
    rate_window = 1'b1;
    fork
      wait_lines(0, 20);
      background_reads(12);
    join
    rate_window = 1'b0;
    drain();
    wait_insert_empty(8);
    check_all(1'b0);
    report_rate();
  endtask

  // ---- Each reset alone, both together, in mid-traffic -------------------------

  task automatic traffic_phase(input int lines);
    format_t format;
    quiet_streams();
    configure_ports(4'hF, 3'b111);
    write_schedule(0, 1'b1, 0, 4'hF, 0, library_packet(STREAM_Y, 8'h45, 8'h01, 12, 0));
    enable_hub(1'b1);
    start_traffic(PLAN_WORKLOAD, PLAN_TX_WORKLOAD, 4'hF);
    start_strobes(400, 8);
    wait_lines(0, lines);
  endtask

  task automatic run_resets();
    format_t                 format;
    logic [31:0]             value;
    result_t result;
    int                      id;
    longint                  checked[PORTS];
    format = make_format(400, 160, 8, 1, 2);
    bring_up(format, format);
    ahb_write(LIBRARY_BASE + 16'(1000 * 4), 32'h1111_0000);
    ahb_write(LIBRARY_BASE + 16'(1001 * 4), 32'h2222_0000);
    traffic_phase(4);
    write_port_switch(2, switch_register(3, 1'b1, 1124, 1'b0));

    // AHB reset alone: the video paths and their checks run on
    // Another mask that still matches the 61h packets, so traffic is unchanged
    filters[1][7] = entry(8'h61, 8'h01, 8'h0F, 0, 0, 1, 1, 1);
    ahb_reset(AHB_RESET_CYCLES, 1'b1, port_address(1, PORT_FILTER + 7), filter_register(filters[1][7]), id);
    expect_first(id, "write in the first cycle after the AHB reset");
    expect_read(port_address(1, PORT_FILTER + 7), filter_register(filters[1][7]), "first access after AHB reset");
    expect_read(port_address(2, PORT_CONTROL), 32'h7, "port CONTROL across an AHB reset");
    expect_read(port_address(2, PORT_SWITCH), switch_register(3, 1'b1, 1124, 1'b0), "port SWITCH across an AHB reset");
    expect_read(HUB_CONTROL, 32'h3, "hub CONTROL across an AHB reset");
    wait_lines(0, 3);
    rx_lossless = 1'b1;

    // Video reset alone: accesses meeting it end with ERROR and no effect
    fork
      video_reset(VIDEO_RESET_CYCLES, 1'b1, LIBRARY_BASE + 16'(1001 * 4), 32'h2222_5555, id);
      begin
        repeat (3) @(posedge clk_ahb);
        u_ahb.write(LIBRARY_BASE + 16'(1000 * 4), 32'h1111_FFFF, result);
        if (result != RESULT_ERROR) begin
          fail($sformatf("library write in the video reset ended %s", result.name()));
        end
      end
    join
    expect_first(id, "write in the first cycle after the video reset");
    expect_read(LIBRARY_BASE + 16'(1001 * 4), 32'h2222_5555, "first access after the video reset");
    expect_read(LIBRARY_BASE + 16'(1000 * 4), 32'h1111_0000, "library write that met the video reset");
    expect_read(port_address(3, PORT_CONTROL), 32'h0, "port CONTROL after the video reset");
    expect_read(port_address(2, PORT_SWITCH), SWITCH_RESET, "port SWITCH after the video reset");
    expect_read(port_address(1, PORT_FILTER + 7), 32'h0, "filter after the video reset");
    expect_read(HUB_CONTROL, 32'h0, "hub CONTROL after the video reset");
    arm();
    wait_lines(0, 2);
    traffic_phase(4);
    strobe_on = 1'b0;
    drain();
    wait_insert_empty(8);
    check_all(1'b0);

    // Both resets together in mid-traffic, then an access in the first cycle after
    traffic_phase(3);
    both_resets(1'b1, port_address(0, PORT_FILTER + 3), 32'h0000_1234, id);
    expect_first(id, "write in the first cycle after both resets");
    expect_read(port_address(0, PORT_FILTER + 3), 32'h0000_1234, "first access after both resets");
    expect_read(port_address(2, PORT_CONTROL), 32'h0, "port CONTROL after both resets");
    arm();
    wait_lines(0, 2);
    traffic_phase(4);
    drain();
    wait_insert_empty(8);
    check_all(1'b0);

    // A port register write that meets a video reset
    fork
      video_reset(VIDEO_RESET_CYCLES, 1'b0, '0, '0, id);
      begin
        repeat (2) @(posedge clk_ahb);
        u_ahb.write(port_address(2, PORT_CONTROL), 32'h7, result);
        if (result != RESULT_ERROR) begin
          fail($sformatf("port write in the video reset ended %s", result.name()));
        end
      end
    join
    arm();
    expect_read(port_address(2, PORT_CONTROL), 32'h0, "port CONTROL after a write in the video reset");
    wait_lines(0, 2);

    // Hub reads in test mode, first with rst_video_n low and then with
    // ahb_hresetn low as well. Each reset is held for its minimum length
    // first, so that without the mode both halves of the bridge would be in
    // reset. Only constant registers are read, since the open gates load
    // every register from the bus.
    disarm();
    @(posedge clk_video);
    #(period_ns * 0.3 * 1ns);
    rst_video_n = 1'b0;
    forget_video_state();
    repeat (VIDEO_RESET_CYCLES) @(posedge clk_video);
    @(negedge clk_video);
    u_ahb.hold_idle = 1'b1;
    test_mode       = 1'b1;
    repeat (8) @(posedge clk_ahb);
    expect_bounded_read(HUB_ID, 32'h5D1C_0001, '1, "hub ID in test mode with rst_video_n low");
    expect_bounded_read(HUB_STATUS, 32'h1, 32'h1, "hub STATUS in test mode with rst_video_n low");

    @(negedge clk_ahb);
    ahb_hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(negedge clk_ahb);
    expect_bounded_read(HUB_ID, 32'h5D1C_0001, '1, "hub ID in test mode with both resets low");
    expect_bounded_read(HUB_STATUS, 32'h1, 32'h1, "hub STATUS in test mode with both resets low");

    // Test mode ends while both resets are low, and both then run their
    // minimum length. The open gates may have loaded any register from the
    // bus, so the control registers must read zero again.
    @(negedge clk_video);
    test_mode       = 1'b0;
    u_ahb.hold_idle = 1'b0;
    both_resets(1'b0, '0, '0, id);
    arm();
    expect_read(HUB_CONTROL, 32'h0, "hub CONTROL after test mode and both resets");
    expect_read(port_address(1, PORT_CONTROL), 32'h0, "port CONTROL after test mode and both resets");
    expect_read(port_address(1, PORT_FILTER), 32'h0, "filter after test mode and both resets");
    wait_lines(0, 2);

    // Test mode holds every internal reset inactive, so with rst_video_n low
    // both video paths and the expansion bus run on, and a line strobe in
    // the first cycle of the mode reaches every port's timer. Registers
    // behind clock gates take no defined value in the mode, so no register
    // is read there and the transmit monitor judges only the words that
    // pass unchanged.
    disarm();
    @(posedge clk_video);
    #(period_ns * 0.3 * 1ns);
    rst_video_n = 1'b0;
    forget_video_state();
    repeat (VIDEO_RESET_CYCLES) @(posedge clk_video);
    tx_words_only    = 1'b1;
    test_mode_strobe = 1'b1;
    @(posedge clk_video iff test_mode);
    arm();
    for (int p = 0; p < PORTS; p++) begin
      checked[p] = rx_checked_cycles[p];
    end
    wait_lines(0, 3);
    for (int p = 0; p < PORTS; p++) begin
      if (rx_checked_cycles[p] == checked[p]) begin
        fail($sformatf("port %0d: no receive video was checked in test mode", p));
      end
    end

    // Test mode ends after rst_video_n rises, so nothing is reset. The gated
    // registers are written again, and the header timers of the packets
    // that follow still count lines from the strobe above.
    rst_video_n = 1'b1;
    repeat (4) @(posedge clk_video);
    test_mode = 1'b0;
    configure_ports(4'hF, 3'b001);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 8; i < filter_count; i++) begin
        write_filter(p, i, '0);
      end
    end
    enable_hub(1'b0);
    start_traffic(PLAN_AUDIO_ONE, PLAN_QUIET, 4'hF);
    wait_lines(0, 6);
    drain();
    for (int p = 0; p < PORTS; p++) begin
      check_receive(p, 1'b0);
    end
  endtask

  // ---- A reset in each cycle of a bridge transfer -------------------------------

  task automatic run_bridge();
    format_t                 format;
    logic [31:0]             value;
    logic [31:0]             sentinel[8];
    logic [31:0]             old_word;
    result_t result;
    int                      id;
    longint                  started;
    int                      span;
    int                      word;
    int                      unused;
    format = make_format(256, 64, 8, 1, 0);
    bring_up(format, format);

    // Sentinels that no access in the sweep touches
    for (int i = 0; i < 8; i++) begin
      sentinel[i] = $urandom;
      ahb_write(LIBRARY_BASE + 16'((960 + i) * 4), sentinel[i]);
    end
    for (int p = 0; p < PORTS; p++) begin
      write_filter(p, 7, entry(8'(p + 1), 8'h5A, 8'hA5, 1, 0, 1, 1, 0));
    end

    // Length of one library write, in clk_ahb cycles from its address phase
    id = u_ahb.queue_op(1'b1, LIBRARY_BASE + 16'(900 * 4), 32'h0);
    u_ahb.wait_op(id);
    span = int'(u_ahb.ahb_cycle - u_ahb.accepted_at[id]) + 2;
    $display("a library write takes %0d clk_ahb cycles", span - 2);

    // AHB reset k cycles into a write: old or new value, never a replay
    for (int k = 0; k <= span; k++) begin
      word = 900 + k;
      ahb_read(LIBRARY_BASE + 16'(word * 4), old_word);
      id = u_ahb.queue_op(1'b1, LIBRARY_BASE + 16'(word * 4), ~old_word);
      while (!u_ahb.accepted_at.exists(id)) begin
        @(posedge clk_ahb);
      end
      repeat (k) @(posedge clk_ahb);
      ahb_reset(AHB_RESET_CYCLES, 1'b0, '0, '0, unused);
      u_ahb.wait_op(id);
      ahb_read(LIBRARY_BASE + 16'(word * 4), value);
      if (value != old_word && value != ~old_word) begin
        fail($sformatf("AHB reset %0d cycles into a write leaves %08h", k, value));
      end
      repeat (30) @(posedge clk_ahb);
      expect_read(LIBRARY_BASE + 16'(word * 4), value, $sformatf("replay after AHB reset at cycle %0d", k));
      for (int p = 0; p < PORTS; p++) begin
        expect_read(port_address(p, PORT_FILTER + 7), filter_register(filters[p][7]),
                    $sformatf("filter across AHB reset at cycle %0d", k));
      end
    end

    // AHB reset k cycles into a port 0 read: the next read, of port 3, gets its own data
    for (int k = 0; k <= span + 4; k++) begin
      ahb_write(port_address(0, PORT_FILTER + 5), 32'h0000_0A00 + k);
      ahb_write(port_address(3, PORT_FILTER + 5), 32'h0000_0B00 + k);
      id = u_ahb.queue_op(1'b0, port_address(0, PORT_FILTER + 5), 32'd0);
      while (!u_ahb.accepted_at.exists(id)) begin
        @(posedge clk_ahb);
      end
      repeat (k) @(posedge clk_ahb);
      ahb_reset(AHB_RESET_CYCLES, 1'b0, '0, '0, unused);
      u_ahb.wait_op(id);
      expect_read(port_address(3, PORT_FILTER + 5), 32'h0000_0B00 + k,
                  $sformatf("first read after an AHB reset %0d cycles into a read", k));
    end

    // Video reset k clk_video cycles into a write: OKAY means written, and nothing replays
    for (int k = 0; k <= span * 3 / 2 + 2; k++) begin
      word = 930 + k;
      ahb_read(LIBRARY_BASE + 16'(word * 4), old_word);
      id = u_ahb.queue_op(1'b1, LIBRARY_BASE + 16'(word * 4), ~old_word);
      while (!u_ahb.accepted_at.exists(id)) begin
        @(posedge clk_ahb);
      end
      repeat (k) @(posedge clk_video);
      video_reset(VIDEO_RESET_CYCLES, 1'b0, '0, '0, unused);
      u_ahb.wait_op(id);
      ahb_read(LIBRARY_BASE + 16'(word * 4), value);
      // A library write that meets the reset may already be in its SRAM
      if (u_ahb.result_kind[id] == RESULT_ERROR ? (value != old_word && value != ~old_word)
                                                 : value != ~old_word) begin
        fail($sformatf("video reset %0d cycles into a write: response %s, word %08h, old_word %08h", k,
                       u_ahb.result_kind[id].name(), value, old_word));
      end
      repeat (30) @(posedge clk_ahb);
      expect_read(LIBRARY_BASE + 16'(word * 4), value, $sformatf("replay after video reset at cycle %0d", k));
      expect_read(port_address(k % PORTS, PORT_FILTER + 7), 32'h0, "filter after a video reset");
      expect_read(port_address(k % PORTS, PORT_CONTROL), 32'h0, "control after a video reset");
    end

    // Near and far port writes in the first cycle after a video reset, over
    // one clk_video period of release phase
    for (int n = 0; n < 8; n++) begin
      word = (n % 2 == 0) ? 0 : 3;
      video_reset(VIDEO_RESET_CYCLES, 1'b1, port_address(word, PORT_FILTER + 6), 32'h0000_0C00 + n, id,
                  0.5 + n * period_ns / 8.0);
      expect_first(id, $sformatf("port %0d write in the first cycle after a video reset, phase %0d", word, n));
      expect_read(port_address(word, PORT_FILTER + 6), 32'h0000_0C00 + n, "port write after a video reset");
    end

    // AHB reset released first, a hub write in its first cycle, then the
    // video reset released in each of the next four clk_ahb cycles
    for (int n = 0; n < 4; n++) begin
      disarm();
      @(negedge clk_ahb);
      rst_video_n = 1'b0;
      ahb_hresetn = 1'b0;
      forget_video_state();
      #(VIDEO_RESET_CYCLES * period_ns * 1ns);
      @(negedge clk_ahb);
      id = u_ahb.queue_op(1'b1, HUB_CONTROL, 32'h3);
      @(negedge clk_ahb);
      ahb_hresetn   = 1'b1;
      repeat (n + 1) @(posedge clk_ahb);
      #(1ns);
      rst_video_n = 1'b1;
      u_ahb.wait_op(id);
      ahb_read(HUB_CONTROL, value);
      if (u_ahb.result_kind[id] == RESULT_OKAY ? value != 32'h3 : value != 32'h0) begin
        fail($sformatf("hub write with the video reset released %0d cycles after the AHB reset: %s, CONTROL %08h",
                       n + 1, u_ahb.result_kind[id].name(), value));
      end
      ahb_write(HUB_CONTROL, 32'h0);
    end

    for (int i = 0; i < 8; i++) begin
      expect_read(LIBRARY_BASE + 16'((960 + i) * 4), sentinel[i], "library word that no access touched");
    end
    arm();
    wait_lines(0, 2);
  endtask

  // ---- aud_ready toggling, held low and at the least duty -----------------------

  task automatic run_ready();
    format_t format;
    int      late;
    int      early;
    bit      kept;
    format = make_format(800, 140, 8, 1, 0);
    bring_up(format, format);
    configure_ports(4'hF, 3'b001);
    enable_hub(1'b0);

    // Toggling every cycle still carries a beat every two cycles
    ready_mode = READY_TOGGLE;
    start_traffic(PLAN_FULL_HANC, PLAN_QUIET, 4'hF);
    start_strobes(800, 8);
    wait_lines(0, 6);
    drain();
    check_all(1'b0);

    // Least duty of the specification with margin, lossless
    ready_mode = READY_DUTY;
    ready_duty = 85;
    start_traffic(PLAN_FULL_HANC, PLAN_QUIET, 4'hF);
    start_strobes(800, 8);
    wait_lines(0, 6);
    drain();
    check_all(1'b0);

    // Held low: the FIFOs overflow and drop whole packets. Long HANC drives
    // both drop counters and CHECKSUM past 2047, and sixteen-line frames
    // keep every packet of a FIFO distinct.
    ready_mode = READY_LOW;
    rx_lossless = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      write_filter(p, 4, entry(8'h60, 8'h00, 8'h00, 0, 1, 0, 0, 1));
    end
    start_traffic(PLAN_FULL_SPLIT, PLAN_QUIET, 4'hF);
    for (int p = 0; p < PORTS; p++) begin
      rx_format[p] = make_format(1920, 1792, 16, 1, 0);
    end
    start_strobes(800, 8);
    wait_lines(0, 9);

    // Every port is backlogged now, so packets must rotate over the ports
    audio_ports.delete();
    rotation_window = 1'b1;
    ready_mode = READY_HIGH;
    while (audio_ports.size() < 64) begin
      @(posedge clk_video);
    end
    rotation_window = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_format[p] = format;
    end
    for (int i = 1; i < audio_ports.size(); i++) begin
      if (audio_ports[i] != (audio_ports[i - 1] + 1) % PORTS) begin
        fail($sformatf("packet %0d after the backlog came from port %0d, after port %0d", i, audio_ports[i],
                       audio_ports[i - 1]));
        break;
      end
    end
    wait_lines(0, 2);
    drain();
    check_all(1'b0);
    for (int p = 0; p < PORTS; p++) begin
      if (rx_dropped[p * 2] < 2048 || rx_dropped[p * 2 + 1] < 2048 || rx_checksum_expected[p] < 2048) begin
        fail($sformatf("port %0d: %0d audio and %0d metadata drops and %0d checksum errors, all must pass 2047",
                       p, rx_dropped[p * 2], rx_dropped[p * 2 + 1], rx_checksum_expected[p]));
      end
    end

    // A packet is reserved at its own DC word, so a Y packet to the other
    // FIFO in that cycle never decides whether it fits. On each port in
    // turn, the pulse that frees the full metadata FIFO is moved until the
    // probe just fits, and then the probe goes with such a Y packet.
    for (int p = 0; p < PORTS; p++) begin
      rx_format[p] = make_format(900, 728, 8, 1, 0);
      write_filter(p, 5, entry(probe_did, 8'h00, 8'h00, 0, 1, 0, 0, 1));
    end
    start_traffic(PLAN_QUIET, PLAN_QUIET, 4'h0);
    rx_lossless = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      late  = 64;
      early = -64;
      boundary_trial(p, late, 1'b0, kept);
      if (kept) begin
        fail($sformatf("port %0d: the probe fitted with aud_ready pulsed long after its DC word", p));
      end
      boundary_trial(p, early, 1'b0, kept);
      if (!kept) begin
        fail($sformatf("port %0d: the probe never fitted, so the FIFO boundary was not found", p));
      end
      while (late - early > 1) begin
        boundary_trial(p, (late + early) / 2, 1'b0, kept);
        if (kept) begin
          early = (late + early) / 2;
        end else begin
          late = (late + early) / 2;
        end
      end
      boundary_trial(p, late, 1'b1, kept);
      if (kept) begin
        fail($sformatf("port %0d: a coincident Y packet let the probe fit with the pulse at %0d", p, late));
      end
      boundary_trial(p, early, 1'b1, kept);
      if (!kept) begin
        fail($sformatf("port %0d: a coincident Y packet dropped the probe with the pulse at %0d", p, early));
      end
      $display("port %0d: the probe fits with aud_ready pulsed from cycle %0d of its line", p, early);
    end
    drain();
    check_all(1'b0);
    rx_lossless = 1'b1;
  endtask

  // One trial from empty FIFOs: a HANC of C packets fills the port's
  // metadata FIFO with aud_ready low, and the next line opens with the
  // probe, while aud_ready is pulsed from `offset` cycles after that line
  // starts
  task automatic boundary_trial(input int port, input int offset, input bit pair, output bit kept);
    probe_seen  = 1'b0;
    ready_mode  = READY_PULSE;
    pulse_start = 0;
    rx_plan[port] = PLAN_BOUNDARY_FILL;
    wait_lines(port, 1);
    rx_plan[port] = pair ? PLAN_BOUNDARY_PAIR : PLAN_BOUNDARY_ALONE;
    pulse_start   = video_cycle + rx_format[port].line_words + offset;
    wait_lines(port, 1);
    rx_plan[port] = PLAN_QUIET;
    wait_lines(port, 1);
    ready_mode = READY_HIGH;
    while (u_audio.idle_cycles < 200) begin
      @(posedge clk_video);
    end
    kept = probe_seen;
  endtask

  // ---- Receive cases: coincident packets, block numbers, errors, cut packets ----

  task automatic run_receive();
    format_t format;
    format = make_format(400, 120, 8, 1, 0);
    bring_up(format, format);
    configure_ports(4'hF, 3'b001);
    enable_hub(1'b0);
    start_traffic(PLAN_COINCIDENT, PLAN_QUIET, 4'hF);
    start_strobes(400, 8);
    wait_lines(0, 4);
    for (int p = 0; p < PORTS; p++) begin
      rx_plan[p] = PLAN_AUDIO_DBN;
    end
    wait_lines(0, 23);
    for (int p = 0; p < PORTS; p++) begin
      rx_plan[p] = PLAN_ERRORS;
    end
    wait_lines(0, 1);
    rx_crc_error_y[0] = 1'b1;
    rx_crc_error_c[1] = 1'b1;
    wait_lines(0, 2);
    rx_line_skip[2]   = 1'b1;
    rx_crc_error_y[3] = 1'b1;
    rx_crc_error_c[3] = 1'b1;
    wait_lines(0, 3);

    // Every entry's compare, stream bits and actions, with the lowest entry winning
    for (int p = 0; p < PORTS; p++) begin
      rx_plan[p] = PLAN_QUIET;
    end
    wait_lines(0, 2);
    // The first pass compares every SDID bit in both streams. The others
    // take random masks and move the stream bits, so that every entry also
    // serves each stream alone.
    for (int i = 0; i < filter_count; i++) begin
      sweep_did[i]  = (i == filter_count - 1) ? 8'h23 : 8'h20 + 8'(i);
      sweep_sdid[i] = 8'($urandom);
    end
    for (int pass = 0; pass < 3; pass++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < filter_count; i++) begin
          write_filter(p, i, entry(sweep_did[i], sweep_sdid[i], (pass == 0) ? 8'hFF : 8'($urandom),
                                   i % 2 == 0, 1'b1, 1'b0, pass == 0 || (i + pass) % 3 != 1,
                                   pass == 0 || (i + pass) % 3 != 2));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        rx_plan[p] = PLAN_FILTER_SWEEP;
      end
      wait_lines(0, 9);
      for (int p = 0; p < PORTS; p++) begin
        rx_plan[p] = PLAN_QUIET;
      end
      wait_lines(0, 2);
    end

    // Entry priority on both paths. Every entry holds one DID. The entries
    // below the last compare the whole SDID and extract to the metadata
    // FIFO, and the last one takes any SDID, extracts to the audio FIFO and
    // deletes. A packet that matches a lower entry must keep that entry's
    // actions alone, on receive and on transmit.
    for (int i = 0; i < filter_count; i++) begin
      sweep_did[i] = 8'h24;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < filter_count; i++) begin
        if (i == filter_count - 1) begin
          write_filter(p, i, entry(8'h24, 8'h00, 8'h00, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1));
        end else begin
          write_filter(p, i, entry(8'h24, sweep_sdid[i], 8'hFF, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1));
        end
      end
      write_port_control(p, 3'b011);
      rx_plan[p] = PLAN_FILTER_SWEEP;
      tx_plan[p] = PLAN_FILTER_SWEEP;
    end
    wait_lines(0, 9);
    for (int p = 0; p < PORTS; p++) begin
      rx_plan[p] = PLAN_QUIET;
      tx_plan[p] = PLAN_QUIET;
    end
    wait_lines(0, 2);
    wait_tx_lines(0, 2);
    for (int p = 0; p < PORTS; p++) begin
      write_port_control(p, 3'b001);
      standard_filters(p);
      for (int i = 8; i < filter_count; i++) begin
        write_filter(p, i, '0);
      end
    end

    // SAV arrives after 50 data words of a DC = 200 packet
    for (int p = 0; p < PORTS; p++) begin
      rx_format[p] = make_format(400, 56, 8, 1, 0);
      rx_plan[p]   = PLAN_CUT;
    end
    wait_lines(0, 9);

    // The discarded words of a cut span take no credit, so the hub's
    // buffers must still not overflow while aud_ready is held low
    ready_mode = READY_LOW;
    wait_lines(0, 3);
    ready_mode = READY_HIGH;
    drain();
    check_all(1'b1);
    for (int p = 0; p < PORTS; p++) begin
      if (rx_cut_expected[p] == 0) begin
        fail("no cut packet was sent");
      end
    end
  endtask

  // ---- Bit offset changes -------------------------------------------------------

  task automatic run_align();
    format_t     format;
    logic [31:0] value;
    int          offsets[5];
    format = make_format(256, 64, 8, 1, 0);
    offsets = '{0, 5, 12, 19, 1};
    for (int p = 0; p < PORTS; p++) begin
      rx_offset[p] = p * 4;
    end
    bring_up(format, format);
    for (int n = 0; n < 5; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        rx_offset[p] = (offsets[n] + p) % 20;
      end
      wait_lines(0, 4);
      for (int p = 0; p < PORTS; p++) begin
        ahb_read(port_address(p, PORT_STATUS), value);
        if (!value[0] || value[5:1] != 5'(rx_offset[p])) begin
          fail($sformatf("port %0d STATUS %08h, expected offset %0d aligned", p, value, rx_offset[p]));
        end
      end
    end
    // One SAV at another offset, between TRSs at the locked one, moves nothing
    for (int p = 0; p < PORTS; p++) begin
      rx_glitch[p] = (rx_offset[p] + 7) % 20;
    end
    wait_lines(0, 4);
    for (int p = 0; p < PORTS; p++) begin
      ahb_read(port_address(p, PORT_STATUS), value);
      if (!value[0] || value[5:1] != 5'(rx_offset[p])) begin
        fail($sformatf("port %0d STATUS %08h after one TRS at another offset", p, value));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      ahb_read(port_address(p, PORT_OFFSET_MOVES), value);
      if (value != ((p == 0) ? 4 : 5)) begin
        fail($sformatf("port %0d OFFSET_MOVES %0d", p, value));
      end
    end
  endtask

  // ---- Oversized, never and VANC-only packets; HANC full ------------------------

  // Entries are switched off right after a strobe, well before the next one
  task automatic stop_schedule();
    @(posedge clk_video iff house_line);
    for (int n = 0; n < 16; n++) begin
      if (schedule[n].enable) begin
        schedule[n].enable = 1'b0;
        ahb_write(16'h0100 + 16'(8 * n), 32'h0);
      end
    end
  endtask

  task automatic run_insert();
    format_t     format;
    logic [31:0] value;
    int          dc[8];
    int          start;
    format = make_format(400, 100, 8, 1, 2);
    bring_up(format, format);
    configure_ports(4'hF, 3'b111);
    tx_lossless = 1'b0;

    // An oversized packet ahead of normal ones, a region 3 packet, VANC-only packets
    write_schedule(0, 1'b0, 1, 4'h2, 0, library_packet(STREAM_Y, 8'h48, 8'h01, 120, 0));
    write_schedule(1, 1'b1, 0, 4'hA, 64, library_packet(STREAM_Y, 8'h49, 8'h02, 10, 0));
    write_schedule(2, 1'b0, 2, 4'h8, 80, library_packet(STREAM_C, 8'h4A, 8'h03, 4, 3));
    write_schedule(3, 1'b0, 4, 4'h4, 96, library_packet(STREAM_C, 8'h4B, 8'h04, 20, 1));
    enable_hub(1'b1);
    start_traffic(PLAN_AUDIO_ONE, PLAN_TX_WORKLOAD, 4'hF);
    start_strobes(400, 8);
    wait_lines(0, 20);
    stop_schedule();
    wait_lines(0, 17);
    drain();
    wait_insert_empty(10);
    check_all(1'b0);
    expect_counter(1, PORT_TX_DROPPED, schedule_sent[0][1], "TX_DROPPED for the oversized packets");
    expect_counter(3, PORT_TX_DROPPED, schedule_sent[2][3], "TX_DROPPED for region 3 packets");
    if (tx_inserted_seen[1] != schedule_sent[1][1] || tx_region_hits[2][1] != schedule_sent[3][2]
        || tx_region_hits[2][0] != 0) begin
      fail("normal packets behind the oversized one, or VANC-only packets, were not all inserted");
    end

    // Full HANC: region 2 goes to VANC, region 0 waits two frame strobes and
    // is dropped, and VANC-only packets on every line fill port 3's FIFO
    write_schedule(0, 1'b0, 1, 4'h1, 0, library_packet(STREAM_Y, 8'h4C, 8'h05, 10, 2));
    write_schedule(1, 1'b0, 3, 4'h2, 64, library_packet(STREAM_C, 8'h4D, 8'h06, 10, 0));
    write_schedule(2, 1'b1, 0, 4'h8, 128, library_packet(STREAM_Y, 8'h4F, 8'h08, 240, 1));
    start_traffic(PLAN_AUDIO_ONE, PLAN_TX_HANC_FULL, 4'hF);
    wait_tx_lines(0, 2);
    start_strobes(400, 8);
    // Each waiting packet stays at the head for two frame strobes
    while (schedule_sent[1][1] < 2) begin
      @(posedge clk_video);
    end
    stop_schedule();
    wait_lines(0, 5 * 8);
    drain();
    wait_insert_empty(10);
    check_all(1'b0);
    expect_counter(1, PORT_TX_DROPPED, schedule_sent[1][1], "TX_DROPPED for packets that never found HANC space");
    ahb_read(HUB_SCHED_SKIPPED, value);
    if (value == 0) begin
      fail("no destination was skipped with port 3's insertion FIFO full");
    end
    if (tx_inserted_seen[0] != schedule_sent[0][0] || tx_region_hits[0][1] != schedule_sent[0][0]) begin
      fail("region 2 packets did not move to VANC with the HANC full");
    end

    // With insert off every packet waits. The packet sizes leave 1, 2, 4 and
    // up to 128 words behind the head's header, so that STATUS is read at
    // each bit of the FIFO count. Each frame strobe after the first then
    // drops one packet, since the strobe that drops a head counts as the
    // first for the packet queued behind it.
    dc = '{1, 0, 3, 9, 21, 45, 93, 189};
    for (int p = 0; p < PORTS; p++) begin
      write_port_control(p, 3'b001);
    end
    start = 0;
    for (int n = 0; n < 8; n++) begin
      write_schedule(n, 1'b0, n + 1, 4'hF, start, library_packet(STREAM_C, 8'h54, 8'(n), dc[n], 2));
      start += schedule[n].length;
    end
    start_traffic(PLAN_QUIET, PLAN_QUIET, 4'h0);
    start_strobes(1000, 64);

    // One packet after each line strobe, read before the next
    @(posedge clk_video iff house_line);
    for (int n = 0; n < 8; n++) begin
      @(posedge clk_video iff house_line);
      repeat (450) @(posedge clk_video);
      for (int p = 0; p < PORTS; p++) begin
        ahb_read(port_address(p, PORT_STATUS), value);
        if (value[7]) begin
          fail($sformatf("port %0d STATUS shows the insertion FIFO empty with %0d packets queued", p, n + 1));
        end
      end
    end
    stop_schedule();
    strobe_frame_lines = 2;

    // Frames of two lines, each read before the next frame strobe
    for (int k = 1; k <= 9; k++) begin
      @(posedge clk_video iff house_frame);
      repeat (450) @(posedge clk_video);
      for (int p = 0; p < PORTS; p++) begin
        expect_counter(p, PORT_TX_DROPPED, k - 1, $sformatf("TX_DROPPED after %0d frame strobes", k));
        ahb_read(port_address(p, PORT_STATUS), value);
        if (value[7] != (k > 8)) begin
          fail($sformatf("port %0d STATUS %08h after %0d of 8 queued packets were dropped", p, value, k - 1));
        end
      end
    end
    drain();
    check_all(1'b0);
  endtask

  // ---- Format change on xp_tx ----------------------------------------------------

  task automatic run_format();
    format_t     format;
    logic [31:0] value;
    format = make_format(512, 120, 8, 1, 0);
    bring_up(format, format);
    configure_ports(4'hF, 3'b111);
    tx_lossless = 1'b0;
    write_schedule(0, 1'b1, 0, 4'hF, 0, library_packet(STREAM_Y, 8'h4E, 8'h07, 40, 0));
    enable_hub(1'b1);
    start_traffic(PLAN_AUDIO_ONE, PLAN_TX_FORMAT, 4'hF);
    start_strobes(512, 8);
    wait_tx_lines(0, 6);

    // 1080p50 to 1080p59.94 in shortened form: the line and the EAV-to-SAV distance shrink
    for (int p = 0; p < PORTS; p++) begin
      tx_format[p] = make_format(480, 88, 8, 1, 0);
    end
    wait_tx_lines(0, 6);
    for (int p = 0; p < PORTS; p++) begin
      ahb_read(port_address(p, PORT_STATUS), value);
      if (!value[6]) begin
        fail($sformatf("port %0d transmit spacing not locked on the new format", p));
      end
    end
    drain();
    wait_insert_empty(20);
    check_all(1'b0);
    for (int p = 0; p < PORTS; p++) begin
      if (tx_cut_seen[p] == 0) begin
        fail($sformatf("port %0d: no inserted packet was cut by the early SAV", p));
      end
    end
  endtask

  // ---- Both ports of a pair at the peak rate --------------------------------------

  task automatic run_pair();
    format_t format;
    format = make_format(600, 140, 8, 1, 0);
    bring_up(format, make_format(256, 232, 8, 1, 0));
    configure_ports(4'hF, 3'b011);
    write_port_control(2, 3'b010);
    write_port_control(3, 3'b010);
    enable_hub(1'b0);

    // The transmit side deletes a full HANC of packets meanwhile, so that the
    // counters pass 2048
    start_traffic(PLAN_FULL_HANC, PLAN_TX_DELETE_FULL, 4'hF);
    start_strobes(600, 8);
    wait_lines(0, 16);
    drain();
    check_all(1'b0);

    // One port alone with a HANC of the shortest packets, Y to the audio
    // FIFO and C to the metadata FIFO. With aud_ready at 45% duty a
    // 1000-word HANC leaves about 400 words of backlog, which fits only
    // while the two FIFOs share the port's link and hold about half of it
    // each.
    write_filter(0, 4, entry(8'h60, 8'h00, 8'h00, 0, 1, 0, 0, 1));
    start_traffic(PLAN_QUIET, PLAN_QUIET, 4'h0);
    rx_format[0] = make_format(1600, 1000, 8, 1, 0);
    wait_lines(0, 1);
    start_strobes(1600, 8);
    ready_mode = READY_DUTY;
    ready_duty = 45;
    rx_plan[0] = PLAN_FULL_SPLIT;
    wait_lines(0, 1);
    rx_plan[0] = PLAN_QUIET;
    wait_lines(0, 1);
    ready_mode = READY_HIGH;
    drain();
    check_all(1'b0);
  endtask

  // ---- 1080p50 on four aligned ports at the load of the specification ------------

  task automatic run_hd1080p50();
    format_t format;
    format = make_format(2640, 708, 8, 1, 0);
    bring_up(format, format);
    configure_ports(4'hF, 3'b001);
    enable_hub(1'b0);

    // A frame of 1125 house lines, whose first 1030 strobes come four cycles
    // apart, so that the header line counts pass 1024 within a few lines
    start_traffic(PLAN_AUDIO_GROUPS, PLAN_QUIET, 4'hF);
    start_strobes(4, 1125);
    while (strobe_line < 1030) begin
      @(posedge clk_video);
    end
    strobe_period = 2640;
    wait_lines(0, 3);
    drain();
    check_all(1'b0);

    // Packets longer than a reassembly buffer: DC 255 alone, then DC 60 on a pair
    start_traffic(PLAN_LONG_ONE, PLAN_QUIET, 4'h1);
    start_strobes(2640, 8);
    wait_lines(0, 2);
    for (int p = 0; p < 2; p++) begin
      rx_plan[p] = PLAN_LONG_PAIR;
    end
    wait_lines(0, 2);
    drain();
    check_all(1'b0);

    // Full HANC of the shortest packets overflows whatever the duty
    rx_lossless = 1'b0;
    start_traffic(PLAN_FULL_HANC, PLAN_QUIET, 4'hF);
    start_strobes(2640, 8);
    wait_lines(0, 3);
    drain();
    check_all(1'b0);
    for (int p = 0; p < PORTS; p++) begin
      if (rx_dropped[p * 2] == 0) begin
        fail($sformatf("port %0d dropped nothing at 1080p50 with a full HANC", p));
      end
    end
  endtask

  // ---- AHB-Lite: wait states, back-to-back, ERROR and idle transfers ---------------

  task automatic run_ahb();
    format_t                 format;
    logic [31:0]             value;
    int                      ids[$];
    int                      id;
    result_t result;
    format = make_format(256, 64, 8, 1, 0);
    bring_up(format, format);

    // Identification and status
    expect_read(HUB_ID, 32'h5D1C_0001, "hub ID");
    expect_read(HUB_STATUS, 32'h1, "hub STATUS");
    for (int p = 0; p < PORTS; p++) begin
      expect_read(port_address(p, PORT_ID), port_id_word(filter_count, p), "port ID");
    end

    // Revision and SWITCH of every port: reset value, writable and reserved bits
    for (int p = 0; p < PORTS; p++) begin
      ahb_read(port_address(p, PORT_ID), value);
      if (value[7:4] != PORT_REVISION) begin
        fail($sformatf("port %0d ID %08h gives revision %0d, expected %0d", p, value, value[7:4], PORT_REVISION));
      end
      expect_read(port_address(p, PORT_SWITCH), SWITCH_RESET, $sformatf("port %0d SWITCH after reset", p));
      write_port_switch(p, 32'hFFFF_FFFF);
      expect_read(port_address(p, PORT_SWITCH), SWITCH_WRITABLE, $sformatf("port %0d SWITCH writable bits", p));
      write_port_switch(p, ~SWITCH_WRITABLE);
      expect_read(port_address(p, PORT_SWITCH), 32'h0, $sformatf("port %0d SWITCH reserved bits", p));
      for (int i = 0; i < 4; i++) begin
        value = $urandom;
        write_port_switch(p, value);
        expect_read(port_address(p, PORT_SWITCH), value & SWITCH_WRITABLE, $sformatf("port %0d SWITCH", p));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_read(port_address(p, PORT_SWITCH), port_switch[p], $sformatf("port %0d SWITCH after the others", p));
      write_port_switch(p, SWITCH_RESET);
    end

    // Register accesses wait for the bridge
    id = u_ahb.queue_op(1'b0, HUB_ID, 32'd0);
    u_ahb.wait_op(id);
    if (u_ahb.result_waits[id] == 0) begin
      fail("a bridged register read took no wait state");
    end

    // Back-to-back writes and reads across hub, library and ports
    for (int i = 0; i < 8; i++) begin
      ids.push_back(u_ahb.queue_op(1'b1, LIBRARY_BASE + 16'((508 + i) * 4), 32'hA000_0000 + i));
      ids.push_back(u_ahb.queue_op(1'b1, port_address(i % PORTS, PORT_FILTER + i), 32'h0100_0000 + i));
    end
    for (int i = 0; i < 8; i++) begin
      ids.push_back(u_ahb.queue_op(1'b0, LIBRARY_BASE + 16'((508 + i) * 4), 32'd0));
      ids.push_back(u_ahb.queue_op(1'b0, port_address(i % PORTS, PORT_FILTER + i), 32'd0));
    end
    u_ahb.wait_op(ids[$]);
    for (int i = 0; i < 16; i++) begin
      if (u_ahb.result_kind[ids[i]] != RESULT_OKAY) begin
        fail($sformatf("back-to-back write %0d ended %s", i, u_ahb.result_kind[ids[i]].name()));
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (u_ahb.result_data[ids[16 + 2 * i]] != 32'hA000_0000 + i) begin
        fail($sformatf("library word %0d reads %08h", 508 + i, u_ahb.result_data[ids[16 + 2 * i]]));
      end
      if (u_ahb.result_data[ids[17 + 2 * i]] != 32'h0100_0000 + i) begin
        fail($sformatf("filter %0d of port %0d reads %08h", i, i % PORTS, u_ahb.result_data[ids[17 + 2 * i]]));
      end
    end

    // ERROR: byte size, unmapped addresses; IDLE and BUSY get a zero-wait OKAY
    ids.delete();
    ids.push_back(u_ahb.queue_op(1'b1, port_address(0, PORT_CONTROL), 32'h7, 3'd0));
    ids.push_back(u_ahb.queue_op(1'b0, 16'h2000, 32'd0));
    ids.push_back(u_ahb.queue_op(1'b1, 16'h3FFC, 32'd0));
    ids.push_back(u_ahb.queue_op(1'b1, 16'h8000, 32'd0));
    ids.push_back(u_ahb.queue_op(1'b0, 16'hFFFC, 32'd0));
    ids.push_back(u_ahb.queue_op(1'b1, HUB_CONTROL, 32'h3, 3'd1));
    ids.push_back(u_ahb.queue_op(1'b1, HUB_CONTROL, 32'h3, 3'd2, 2'b00));
    ids.push_back(u_ahb.queue_op(1'b1, HUB_CONTROL, 32'h3, 3'd2, 2'b01));
    ids.push_back(u_ahb.queue_op(1'b0, HUB_ID, 32'd0, 3'd2, 2'b11));
    u_ahb.wait_op(ids[$]);
    for (int i = 0; i < 6; i++) begin
      if (u_ahb.result_kind[ids[i]] != RESULT_ERROR) begin
        fail($sformatf("transfer %0d should end with ERROR, ended %s", i, u_ahb.result_kind[ids[i]].name()));
      end
    end
    for (int i = 6; i < 8; i++) begin
      if (u_ahb.result_kind[ids[i]] != RESULT_OKAY || u_ahb.result_waits[ids[i]] != 0) begin
        fail($sformatf("idle transfer %0d ended %s after %0d waits", i, u_ahb.result_kind[ids[i]].name(),
                       u_ahb.result_waits[ids[i]]));
      end
    end
    if (u_ahb.result_data[ids[8]] != 32'h5D1C_0001) begin
      fail("SEQ read of the hub ID");
    end
    expect_read(port_address(0, PORT_CONTROL), 32'h0, "port CONTROL after a byte write");
    expect_read(HUB_CONTROL, 32'h0, "hub CONTROL after ERROR and idle writes");

    // Unlisted offsets read zero and ignore writes; counters clear on a write
    ahb_write(16'h0018, 32'hFFFF_FFFF);
    expect_read(16'h0018, 32'h0, "unlisted hub offset");
    ahb_write(port_address(1, 'h004), 32'hFFFF_FFFF);
    expect_read(port_address(1, 'h004), 32'h0, "unlisted port word");
    ahb_write(port_address(1, PORT_ID), 32'hFFFF_FFFF);
    expect_read(port_address(1, PORT_ID), port_id_word(filter_count, 1), "port ID after a write");
    if (filter_count < 32) begin
      ahb_write(port_address(1, PORT_FILTER + filter_count), 32'h37FF_FFFF);
      expect_read(port_address(1, PORT_FILTER + filter_count), 32'h0, "filter entry beyond the table");
    end
    expect_read(16'h0104, 32'h0, "schedule entry after reset");
    ahb_write(16'h0104, 32'hFFFF_FFFF);
    expect_read(16'h0104, 32'h03FF_03FF, "schedule B writable bits");
    ahb_write(16'h0100, 32'hFFFF_FFFF);
    expect_read(16'h0100, 32'hC00F_0FFF, "schedule A writable bits");
    ahb_write(16'h0100, 32'h0);
    ahb_write(port_address(2, PORT_FILTER), 32'hFFFF_FFFF);
    expect_read(port_address(2, PORT_FILTER), 32'h37FF_FFFF, "filter writable bits");
    ahb_write(port_address(2, PORT_CONTROL), 32'hFFFF_FFFF);
    expect_read(port_address(2, PORT_CONTROL), 32'h7, "port CONTROL writable bits");

    // Library banks on both sides of the bank boundary
    for (int i = 0; i < 16; i++) begin
      ahb_write(LIBRARY_BASE + 16'((i * 67) % 1024 * 4), 32'hC0DE_0000 + i);
    end
    for (int i = 0; i < 16; i++) begin
      expect_read(LIBRARY_BASE + 16'((i * 67) % 1024 * 4), 32'hC0DE_0000 + i, "library word");
    end
  endtask

  // ---- Switching-line cases, common steps -----------------------------------------

  // Library copy and length of an entry, enabled later by send_once
  task automatic prepare_entry(input int n, input logic [3:0] mask, input int start, input anc_packet packet);
    schedule[n].enable     = 1'b0;
    schedule[n].every_line = 1'b0;
    schedule[n].port_mask  = mask;
    schedule[n].line       = 0;
    schedule[n].start      = start;
    schedule[n].length     = packet.insert_length();
    schedule[n].packet     = packet;
    write_library_packet(start, packet);
    ahb_write(16'h0104 + 16'(8 * n), {6'd0, 10'(schedule[n].length), 6'd0, 10'(start)});
  endtask

  // The prepared entries send once, at the second line strobe from now.
  // They match that strobe's line alone and are switched off one line
  // later, since a disable that meets the scheduler's pass stops the
  // entries that it has not reached yet.
  task automatic send_once(input logic [15:0] entries);
    int next;
    @(posedge clk_video iff house_line);
    next = (schedule_line + 1 >= strobe_frame_lines) ? 0 : schedule_line + 1;
    for (int n = 0; n < 16; n++) begin
      if (entries[n]) begin
        schedule[n].every_line = 1'b0;
        schedule[n].line       = next;
        ahb_write(16'h0100 + 16'(8 * n), {1'b1, 1'b0, 10'd0, schedule[n].port_mask, 4'd0, 12'(next)});
        schedule[n].enable = 1'b1;
      end
    end
    @(posedge clk_video iff house_line);
    if (verbose) begin
      $display("[%0d] entries %04h sent at line %0d of port 0", video_cycle, entries, tx_line_number[0]);
    end
    stop_schedule();
  endtask

  // The line must start after the call, so that it follows the new plan
  task automatic wait_tx_number(input int port, input int number);
    int seen;
    seen = tx_lines_numbered[port];
    while (tx_lines_numbered[port] == seen || tx_line_number[port] != number) begin
      @(posedge clk_video);
    end
    if (verbose) begin
      $display("[%0d] port %0d line %0d on xp_tx", video_cycle, port, number);
    end
  endtask

  // Transmit stimulus of one case, on the next line of every port
  task automatic switch_stimulus(input format_t format, input int fill);
    for (int p = 0; p < PORTS; p++) begin
      tx_format[p]      = format;
      tx_fill_lines[p]  = fill;
      tx_vanc_chain[p]  = 1'b0;
      tx_audio_lines[p] = 1'b0;
      tx_numbers[p].delete();
    end
    start_traffic(PLAN_QUIET, PLAN_TX_SWITCH, 4'hF);
  endtask

  task automatic switch_case(input format_t format, input int fill);
    switch_stimulus(format, fill);
    start_strobes(format.line_words, 16);
  endtask

  task automatic numbers_from(input int port, input int first, input int lines);
    tx_numbers[port].delete();
    for (int k = 0; k < lines; k++) begin
      tx_numbers[port].push_back((first + k - 1) % 1125 + 1);
    end
  endtask

  // One insertion of the packet, in the given line and space
  task automatic expect_line(input string what, input int port, input anc_packet packet, input int line,
                             input int space);
    int found;
    found = 0;
    foreach (inserted_packet[port][i]) begin
      if (inserted_packet[port][i] == packet) begin
        found++;
        if (inserted_line[port][i] != line || inserted_space[port][i] != space) begin
          fail($sformatf("%s: port %0d %s went out in line %0d %s, expected line %0d %s", what, port,
                         packet.describe(), inserted_line[port][i], inserted_space[port][i] ? "VANC" : "HANC", line,
                         space ? "VANC" : "HANC"));
        end
      end
    end
    if (found != 1) begin
      fail($sformatf("%s: port %0d %s inserted %0d times, expected once in line %0d %s", what, port,
                     packet.describe(), found, line, space ? "VANC" : "HANC"));
    end
  endtask

  task automatic finish_case();
    drain();
    wait_insert_empty(4);
    check_all(1'b0);
  endtask

  // ---- Audio packet that meets the switching line -------------------------------

  // Lines 1 to 7 leave six words of HANC, so an audio packet queued in line 4
  // first fits in line 8. That line follows the switching line of SMPTE RP 168
  // and must carry no inserted packet, so the packet belongs in line 9.
  task automatic run_switch_line();
    format_t     format;
    format_t     vanc_format;
    format_t     hd_format;
    anc_packet   audio;
    anc_packet   packets[4];
    anc_packet   long_packet;
    int          found;
    int          line;
    longint      started;
    string       what;
    format = make_format(400, 100, 10, 1, 0);
    bring_up(format, format);
    configure_ports(4'hF, 3'b111);
    audio = library_packet(STREAM_C, 8'hE7, 8'h01, 24, 0);
    schedule[0].every_line = 1'b1;
    schedule[0].port_mask  = 4'hF;
    schedule[0].line       = 0;
    schedule[0].start      = 0;
    schedule[0].length     = audio.insert_length();
    schedule[0].packet     = audio;
    write_library_packet(0, audio);
    ahb_write(16'h0104, {6'd0, 10'(schedule[0].length), 16'd0});
    enable_hub(1'b1);
    start_traffic(PLAN_AUDIO_ONE, PLAN_TX_SWITCH, 4'hF);
    start_strobes(400, 8);

    // The entry sends one packet, at the first strobe after line 3 starts
    while (tx_line_number[0] != 3) begin
      @(posedge clk_video);
    end
    @(posedge clk_video iff house_line);
    ahb_write(16'h0100, {1'b1, 1'b1, 10'd0, 4'hF, 16'd0});
    schedule[0].enable = 1'b1;
    stop_schedule();
    wait_tx_lines(0, 10);
    drain();
    wait_insert_empty(4);

    for (int p = 0; p < PORTS; p++) begin
      found = 0;
      foreach (inserted_packet[p][i]) begin
        if (inserted_packet[p][i] == audio) begin
          found++;
          if (inserted_line[p][i] != 9 || inserted_space[p][i] != 0) begin
            fail($sformatf("port %0d: audio packet %s went out in line %0d %s, expected line 9 HANC %s", p,
                           audio.describe(), inserted_line[p][i], inserted_space[p][i] ? "VANC" : "HANC",
                           "(line 8 follows switching line 7)"));
          end
        end
      end
      if (found != 1) begin
        fail($sformatf("port %0d: audio packet %s inserted %0d times, expected once in line 9", p, audio.describe(),
                       found));
      end
    end
    check_all(1'b0);

    // Both streams, both spaces, lines 8 and 570 at the reset value. Each
    // port takes a HANC packet and a VANC packet behind it, and lines 1 to 7
    // have no VANC.
    vanc_format = make_format(600, 100, 10, 8, 10);
    packets[0] = library_packet(STREAM_C, 8'hE7, 8'h02, 24, 0);
    packets[1] = library_packet(STREAM_Y, 8'h44, 8'h01, 20, 1);
    packets[2] = library_packet(STREAM_Y, 8'h45, 8'h02, 12, 0);
    packets[3] = library_packet(STREAM_C, 8'h46, 8'h03, 16, 1);
    for (int n = 0; n < 4; n++) begin
      prepare_entry(n, (n < 2) ? 4'h5 : 4'hA, 100 * n, packets[n]);
    end
    for (int pass = 0; pass < 2; pass++) begin
      // The second pass writes both enables off and predicts release 1.0
      if (pass == 1) begin
        keep_out_model = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          write_port_switch(p, switch_register(7, 1'b0, 569, 1'b0));
        end
      end
      switch_case(vanc_format, 7);
      numbers_from(2, 563, 10);
      numbers_from(3, 563, 10);
      wait_tx_number(0, 3);
      send_once(16'h000F);
      wait_tx_lines(0, 9);
      finish_case();
      what = (pass == 0) ? "keep-out at reset" : "both enables off";
      for (int p = 0; p < PORTS; p++) begin
        line = ((p < 2) ? 8 : 570) + ((pass == 0) ? 1 : 0);
        expect_line(what, p, packets[(p % 2) * 2], line, 0);
        expect_line(what, p, packets[(p % 2) * 2 + 1], line, 1);
      end
    end
    keep_out_model = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      write_port_switch(p, SWITCH_RESET);
    end

    // Switching line 1125, as line A on ports 0 and 1 and as line B on
    // ports 2 and 3, keeps out no line when the number wraps to 1
    for (int p = 0; p < PORTS; p++) begin
      write_port_switch(p, (p < 2) ? switch_register(1125, 1'b1, 569, 1'b0) : switch_register(7, 1'b0, 1125, 1'b1));
    end
    switch_case(format, 7);
    for (int p = 0; p < PORTS; p++) begin
      numbers_from(p, 1119, 10);
    end
    schedule[0].port_mask = 4'hF;
    wait_tx_number(0, 1121);
    send_once(16'h0001);
    wait_tx_lines(0, 9);
    finish_case();
    for (int p = 0; p < PORTS; p++) begin
      expect_line("switching line 1125", p, packets[0], 1, 0);
      write_port_switch(p, SWITCH_RESET);
    end

    // Line numbers that jump at unchanged spacing. Ports 0 and 1 carry 8
    // after 6, which is kept out, and ports 2 and 3 carry 100 after 7,
    // which is not.
    switch_case(format, 7);
    for (int p = 0; p < PORTS; p++) begin
      numbers_from(p, 1, 10);
      if (p < 2) begin
        tx_fill_lines[p] = 6;
        for (int k = 6; k < 10; k++) begin
          tx_numbers[p][k]++;
        end
      end else begin
        for (int k = 7; k < 10; k++) begin
          tx_numbers[p][k] += 92;
        end
      end
    end
    wait_tx_number(0, 3);
    send_once(16'h0001);
    wait_tx_lines(0, 9);
    finish_case();
    for (int p = 0; p < PORTS; p++) begin
      expect_line((p < 2) ? "jump from 6 to 8" : "jump from 7 to 100", p, packets[0], (p < 2) ? 9 : 100, 0);
    end

    // SWITCH written after the SAV of line 8, well before its free VANC.
    // Line 8 keeps its own decision and line 9 takes the new value. Ports 0
    // and 1 enable line 7, which leaves line 8 open, and ports 2 and 3 move
    // line A to 8, which keeps out line 9 while line 8 stays kept out.
    for (int p = 0; p < PORTS; p++) begin
      write_port_switch(p, (p < 2) ? switch_register(7, 1'b0, 569, 1'b1) : SWITCH_RESET);
    end
    switch_case(vanc_format, 7);
    for (int p = 0; p < PORTS; p++) begin
      tx_vanc_chain[p] = 1'b1;
    end
    schedule[1].port_mask = 4'hF;
    wait_tx_number(0, 3);
    send_once(16'h0002);
    wait_tx_number(0, 8);
    repeat (vanc_format.hanc_words + 40) @(posedge clk_video);
    started = video_cycle;
    for (int p = 0; p < PORTS; p++) begin
      write_port_switch(p, (p < 2) ? SWITCH_RESET : switch_register(8, 1'b1, 569, 1'b1));
    end
    $display("four SWITCH writes took %0d cycles, from word %0d of line 8", video_cycle - started,
             vanc_format.hanc_words + 40);
    wait_tx_lines(0, 5);
    finish_case();
    for (int p = 0; p < PORTS; p++) begin
      expect_line("SWITCH written in line 8", p, packets[1], (p < 2) ? 8 : 10, 1);
      write_port_switch(p, SWITCH_RESET);
    end

    // 1080p 60, C stream: the packet fits an empty line 8 but not line 9,
    // where four audio control and four audio data packets leave 72 words
    hd_format = make_format(2200, 268, 10, 1, 0);
    long_packet = library_packet(STREAM_C, 8'h47, 8'h04, 93, 0);
    prepare_entry(4, 4'hF, 400, long_packet);
    switch_case(hd_format, 7);
    for (int p = 0; p < PORTS; p++) begin
      tx_audio_lines[p] = 1'b1;
    end
    wait_tx_number(0, 3);
    send_once(16'h0010);
    wait_tx_lines(0, 9);
    finish_case();
    for (int p = 0; p < PORTS; p++) begin
      expect_line("1080p 60 line 9 full of audio", p, long_packet, 10, 0);
    end

    // A frame strobe while the head waits through the kept-out line. Frame
    // strobes come in the middle of lines 2, 5 and 8 of ports 0 and 1, so
    // the packet queued in line 3 meets its second strobe in line 8 and is
    // dropped. Ports 2 and 3 number their lines from 4, so their line 8 is
    // the one with the first strobe, and the packet goes out in line 9.
    tx_lossless = 1'b0;
    switch_stimulus(format, 7);
    for (int p = 2; p < PORTS; p++) begin
      tx_fill_lines[p] = 4;
      numbers_from(p, 4, 10);
    end
    schedule[0].every_line = 1'b0;
    schedule[0].line       = 1;
    wait_tx_number(0, 2);
    repeat (200) @(posedge clk_video);
    start_strobes(format.line_words, 3);
    ahb_write(16'h0100, {1'b1, 1'b0, 10'd0, 4'hF, 16'd1});
    schedule[0].enable = 1'b1;
    stop_schedule();
    wait_tx_lines(0, 9);
    drain();
    wait_insert_empty(4);
    check_all(1'b0);
    for (int p = 0; p < PORTS; p++) begin
      if (p < 2) begin
        expect_counter(p, PORT_TX_DROPPED, 1, "TX_DROPPED for a packet that met its second strobe in line 8");
        if (tx_inserted_seen[p] != 0) begin
          fail($sformatf("frame strobe in line 8: port %0d inserted the packet that its second strobe drops", p));
        end
      end else begin
        expect_counter(p, PORT_TX_DROPPED, 0, "TX_DROPPED for a packet that met one strobe in line 8");
        expect_line("frame strobe in line 8", p, packets[0], 9, 0);
      end
    end
    tx_lossless = 1'b1;
  endtask

  initial begin
    rst_video_n = 1'b1;
    ahb_hresetn = 1'b1;
    test_mode   = 1'b0;
    #(5ns);

    // A bench that instantiates this one clears OWN_RUNS and starts its own runs
    if (OWN_RUNS) begin
      case (test_name)
        "workload":    run_workload();
        "resets":      run_resets();
        "bridge":      run_bridge();
        "ready":       run_ready();
        "receive":     run_receive();
        "align":       run_align();
        "insert":      run_insert();
        "format":      run_format();
        "pair":        run_pair();
        "hd1080p50":   run_hd1080p50();
        "ahb":         run_ahb();
        "switch_line": run_switch_line();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
      finish();
    end
  end

endmodule
