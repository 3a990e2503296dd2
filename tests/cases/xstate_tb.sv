// ============================================================================
// xstate_tb.sv  Four-state reset harness for coua_sdi
// ============================================================================

`timescale 1ns / 1ps

module xstate_tb;

  // ---- Run length and reset lengths ------------------------------------------
  localparam int VIDEO_RESET_CYCLES = 16;
  localparam int VIDEO_RESET_AHB    = 4;
  localparam int AHB_RESET_CYCLES   = 4;
  localparam int AHB_RESET_VIDEO    = 8;

  int run_cycles = 400;

  // ---- Clocks ------------------------------------------------------------------
  logic clk_video = 1'b0;
  logic clk_ahb   = 1'b0;

  always #3.367 clk_video = ~clk_video;
  always #5.0   clk_ahb   = ~clk_ahb;

  // ---- Design ------------------------------------------------------------------
  logic         rst_video_n;
  logic         ahb_hresetn;
  logic [19:0]  io_rx_data [4];
  logic [19:0]  io_tx_data [4];
  logic [19:0]  xp_rx_data [4];
  logic [19:0]  xp_tx_data [4];
  logic [167:0] xb_in;
  logic [167:0] xb_out;
  logic [63:0]  aud_data;
  logic         aud_valid;
  logic         aud_last;
  logic         aud_ready;
  logic         house_line;
  logic         house_frame;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [19:0]  scan_out;

  coua_sdi dut (
    .clk_video     (clk_video),
    .clk_ahb       (clk_ahb),
    .rst_video_n   (rst_video_n),
    .ahb_hresetn   (ahb_hresetn),
    .io_rx0_data   (io_rx_data[0]),
    .io_rx1_data   (io_rx_data[1]),
    .io_rx2_data   (io_rx_data[2]),
    .io_rx3_data   (io_rx_data[3]),
    .io_tx0_data   (io_tx_data[0]),
    .io_tx1_data   (io_tx_data[1]),
    .io_tx2_data   (io_tx_data[2]),
    .io_tx3_data   (io_tx_data[3]),
    .xp_rx0_data   (xp_rx_data[0]),
    .xp_rx1_data   (xp_rx_data[1]),
    .xp_rx2_data   (xp_rx_data[2]),
    .xp_rx3_data   (xp_rx_data[3]),
    .xp_tx0_data   (xp_tx_data[0]),
    .xp_tx1_data   (xp_tx_data[1]),
    .xp_tx2_data   (xp_tx_data[2]),
    .xp_tx3_data   (xp_tx_data[3]),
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
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // ---- Cycle counts ------------------------------------------------------------
  int video_cycle   = 0;
  int ahb_cycle     = 0;
  int video_release = 0;
  int ahb_release   = 0;

  always @(posedge clk_video) video_cycle <= video_cycle + 1;
  always @(posedge clk_ahb)   ahb_cycle   <= ahb_cycle + 1;

  // ---- Resets at their minimum length ----------------------------------------
  // Both start low with the first edge. The video reset is released after a
  // video falling edge, since it is asynchronous, and the AHB reset with a
  // clk_ahb rising edge, as the fabric releases it.
  initial begin
    rst_video_n = 1'b0;
    ahb_hresetn = 1'b0;
  end

  always @(negedge clk_video) begin
    if (!rst_video_n && video_cycle >= VIDEO_RESET_CYCLES && ahb_cycle >= VIDEO_RESET_AHB) begin
      rst_video_n   <= 1'b1;
      video_release <= video_cycle;
    end
  end

  always @(posedge clk_ahb) begin
    if (!ahb_hresetn && ahb_cycle + 1 >= AHB_RESET_CYCLES && video_cycle >= AHB_RESET_VIDEO) begin
      ahb_hresetn <= 1'b1;
      ahb_release <= ahb_cycle + 1;
    end
  end

  // ---- Video inputs ------------------------------------------------------------
  // Every stream input carries a defined pseudo-random word from the first
  // cycle, so that unreset registers fill with known values.
  logic [31:0] lfsr = 32'h1D0C_5D10;

  always @(posedge clk_video) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  end

  always @(lfsr) begin
    for (int p = 0; p < 4; p++) begin
      io_rx_data[p] = lfsr[19:0] ^ 20'(p * 32'h0_9E37);
      xp_tx_data[p] = lfsr[31:12] ^ 20'(p * 32'h0_7F4A);
    end
    xb_in = {6{lfsr[27:0]}};
  end

  always @(posedge clk_video) begin
    house_line  <= (video_cycle % 64) == 40;
    house_frame <= (video_cycle % 256) == 40;
  end

  initial begin
    aud_ready   = 1'b1;
    house_line  = 1'b0;
    house_frame = 1'b0;
  end

  // ---- AHB reads after both resets -----------------------------------------
  // One read each of the hub ID, port 0 ID and port 3 ID, so that the wait
  // states and the response pass through the bridge and both feedthroughs.
  logic [15:0] read_addresses [3] = '{16'h0000, 16'h4000, 16'h7000};
  int          reads_done = 0;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = 16'd0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = 32'd0;
    wait (ahb_hresetn && rst_video_n);
    repeat (40) @(posedge clk_ahb);
    for (int i = 0; i < 3; i++) begin
      ahb_hsel   <= 1'b1;
      ahb_haddr  <= read_addresses[i];
      ahb_htrans <= 2'd2;
      @(posedge clk_ahb);
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 2'd0;
      @(posedge clk_ahb);
      while (ahb_hreadyout !== 1'b1) begin
        @(posedge clk_ahb);
      end
      $display("read %04h: %08h resp %b", read_addresses[i], ahb_hrdata, ahb_hresp);
      if (ahb_hresp === 1'b0 && ^ahb_hrdata === 1'bx) begin
        report_unknown(13, "ahb_hrdata", "clk_ahb", ahb_cycle);
      end
      reads_done++;
      repeat (4) @(posedge clk_ahb);
    end
  end

  // ---- Checks ------------------------------------------------------------------
  // Each output is reported once, at its first bad sample, and counted in
  // every one.
  int    failures = 0;
  bit    reported [32];
  int    bad_samples [32];
  int    last_bad [32];
  string bad_name [32];

  task automatic report_unknown(input int index, input string name, input string clock, input int cycle);
    failures++;
    bad_samples[index]++;
    last_bad[index] = cycle;
    bad_name[index] = {name, " in ", clock};
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("FAIL %s is unknown in %s cycle %0d", name, clock, cycle);
    end
  endtask

  task automatic report_value(input int index, input string name, input int cycle);
    failures++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("FAIL %s is not low at the end of the video reset, clk_video cycle %0d", name, cycle);
    end
  endtask

  // Every video output is sampled at the falling edge from the release of the
  // video reset on.
  always @(negedge clk_video) begin
    if (rst_video_n) begin
      for (int p = 0; p < 4; p++) begin
        if (^io_tx_data[p] === 1'bx) report_unknown(p, $sformatf("io_tx%0d_data", p), "clk_video", video_cycle);
        if (^xp_rx_data[p] === 1'bx) report_unknown(4 + p, $sformatf("xp_rx%0d_data", p), "clk_video", video_cycle);
      end
      if (^aud_valid === 1'bx) report_unknown(8, "aud_valid", "clk_video", video_cycle);
      if (^aud_last === 1'bx)  report_unknown(9, "aud_last", "clk_video", video_cycle);
      if (^scan_out === 1'bx)  report_unknown(10, "scan_out", "clk_video", video_cycle);
    end
  end

  // The last cycle of the video reset must show its outputs low.
  always @(negedge clk_video) begin
    if (!rst_video_n && video_cycle >= VIDEO_RESET_CYCLES && ahb_cycle >= VIDEO_RESET_AHB) begin
      for (int p = 0; p < 4; p++) begin
        if (io_tx_data[p] !== 20'd0) report_value(16 + p, $sformatf("io_tx%0d_data", p), video_cycle);
        if (xp_rx_data[p] !== 20'd0) report_value(20 + p, $sformatf("xp_rx%0d_data", p), video_cycle);
      end
      if (aud_valid !== 1'b0) report_value(24, "aud_valid", video_cycle);
    end
  end

  always @(negedge clk_ahb) begin
    if (ahb_hresetn) begin
      if (^ahb_hreadyout === 1'bx) report_unknown(11, "ahb_hreadyout", "clk_ahb", ahb_cycle);
      if (^ahb_hresp === 1'bx)     report_unknown(12, "ahb_hresp", "clk_ahb", ahb_cycle);
    end
  end

  // ---- End ---------------------------------------------------------------------
  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    wait (rst_video_n && ahb_hresetn);
    repeat (run_cycles) @(posedge clk_video);
    if (reads_done != 3) begin
      failures++;
      $display("FAIL only %0d of 3 AHB reads completed", reads_done);
    end
    $display("rst_video_n released after clk_video cycle %0d, ahb_hresetn with clk_ahb edge %0d",
             video_release, ahb_release);
    for (int i = 0; i < 32; i++) begin
      if (bad_samples[i] > 0) begin
        $display("unknown %s: %0d samples, the last in cycle %0d", bad_name[i], bad_samples[i], last_bad[i]);
      end
    end
    if (bad_samples[10] > 0) begin
      $display("unknown scan_out at the end: %b", scan_out);
    end
    if (failures == 0) begin
      $display("XSTATE PASS: %0d clk_video cycles after reset, no unknown control output", run_cycles);
    end else begin
      $display("XSTATE FAIL: %0d unknown or wrong samples", failures);
    end
    $finish;
  end

endmodule
