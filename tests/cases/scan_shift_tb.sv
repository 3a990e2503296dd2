// ============================================================================
// scan_shift_tb.sv  Shift-mode flush of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 16384;

  int max_cycles = MAX_CYCLES;
  int scan_flops = 0;

  // ---- Shift clock, 40 ns --------------------------------------------------
  logic clk = 1'b0;

  always #20.0 clk = ~clk;

  // ---- Design ----------------------------------------------------------------
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // Both clocks shift in phase, since no chain mixes them. The resets are
  // held inactive as well as bypassed by test_mode.
  coua_sdi dut (
    .clk_video     (clk),
    .clk_ahb       (clk),
    .rst_video_n   (1'b1),
    .ahb_hresetn   (1'b1),
    .io_rx0_data   (20'd0),
    .io_rx1_data   (20'd0),
    .io_rx2_data   (20'd0),
    .io_rx3_data   (20'd0),
    .io_tx0_data   (),
    .io_tx1_data   (),
    .io_tx2_data   (),
    .io_tx3_data   (),
    .xp_rx0_data   (),
    .xp_rx1_data   (),
    .xp_rx2_data   (),
    .xp_rx3_data   (),
    .xp_tx0_data   (20'd0),
    .xp_tx1_data   (20'd0),
    .xp_tx2_data   (20'd0),
    .xp_tx3_data   (20'd0),
    .xb_in         (168'd0),
    .xb_out        (),
    .aud_data      (),
    .aud_valid     (),
    .aud_last      (),
    .aud_ready     (1'b0),
    .house_line    (1'b0),
    .house_frame   (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  sdi_port dut (
    .clk_video  (clk),
    .port_id    (2'd0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .io_rx_data (20'd0),
    .io_tx_data (),
    .xp_rx_data (),
    .xp_tx_data (20'd0),
    .xb_in      (168'd0),
    .xb_out     (),
    .lk_w_up_i  (72'd0),
    .lk_w_up_o  (),
    .lk_w_dn_i  (90'd0),
    .lk_w_dn_o  (),
    .lk_e_up_i  (72'd0),
    .lk_e_up_o  (),
    .lk_e_dn_i  (90'd0),
    .lk_e_dn_o  (),
    .ft_w_i     (66'd0),
    .ft_e_o     (),
    .ft_e_i     (34'd0),
    .ft_w_o     ()
  );
`endif

  // ---- Pattern -----------------------------------------------------------------
  // Each chain gets its own 31-bit LFSR sequence. in_bits[k][m] is the bit on
  // scan_in[k] at rising edge m.
  logic [30:0]       lfsr [CHAINS];
  logic [MAX_CYCLES:0] in_bits [CHAINS];
  int                  edge_count = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 31'h5D10_0000 + 31'(k * 32'h0135_79BD) + 31'd1;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    for (int k = 0; k < CHAINS; k++) begin
      in_bits[k][edge_count + 1] <= scan_in[k];
    end
  end

  always @(negedge clk) begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k]    = {lfsr[k][29:0], lfsr[k][30] ^ lfsr[k][27]};
      scan_in[k] <= lfsr[k][0];
    end
  end

  // ---- Chain outputs -------------------------------------------------------
  // A chain of L flops shows X for its first L samples, since no flop starts
  // defined, and then in_bits[m - L + 1] after rising edge m.
  int  length   [CHAINS];
  bit  found    [CHAINS];
  int  compared [CHAINS];
  int  wrong    [CHAINS];
  int  first_wrong [CHAINS];
  int  longest = 0;
  bit  done = 1'b0;

  always @(negedge clk) begin
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      if (!found[k]) begin
        if (scan_out[k] === 1'b0 || scan_out[k] === 1'b1) begin
          found[k]  = 1'b1;
          length[k] = edge_count;
          if (edge_count > longest) longest = edge_count;
        end
      end
      if (found[k]) begin
        if (edge_count - length[k] + 1 < 1 || scan_out[k] !== in_bits[k][edge_count - length[k] + 1]) begin
          if (wrong[k] == 0) first_wrong[k] = edge_count;
          wrong[k]++;
        end
        compared[k]++;
      end
    end
  end

  // ---- End -----------------------------------------------------------------
  // The run stops once every chain has passed a pattern longer than the
  // longest chain.
  int total;
  int failures;

  always @(posedge clk) begin
    if (!done) begin
      done = 1'b1;
      for (int k = 0; k < CHAINS; k++) begin
        if (!found[k] || compared[k] <= longest) done = 1'b0;
      end
      if (edge_count >= max_cycles) done = 1'b1;
      if (done) finish_run();
    end
  end

  task automatic finish_run();
    total    = 0;
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!found[k]) begin
        failures++;
        $display("FAIL chain %0d: scan_out[%0d] gave no defined bit in %0d cycles", k, k, edge_count);
      end else if (length[k] == 0) begin
        failures++;
        $display("FAIL chain %0d: scan_out[%0d] is defined before any shift, so the chain holds no flop", k, k);
      end else if (wrong[k] > 0) begin
        failures++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, the first after cycle %0d",
                 k, length[k], wrong[k], compared[k], first_wrong[k]);
      end else if (compared[k] <= longest) begin
        failures++;
        $display("FAIL chain %0d: %0d flops, only %0d bits compared", k, length[k], compared[k]);
      end else begin
        $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0d bits unchanged",
                 k, k, k, length[k], compared[k]);
      end
      total += length[k];
    end
    if (scan_flops > 0 && total != scan_flops) begin
      failures++;
      $display("FAIL the chains hold %0d flops, the netlist %0d scan flops", total, scan_flops);
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, longest %0d", CHAINS, total, longest);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains or counts wrong", failures, CHAINS);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    if (max_cycles > MAX_CYCLES) max_cycles = MAX_CYCLES;
  end

endmodule
