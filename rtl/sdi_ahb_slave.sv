// ============================================================================
// sdi_ahb_slave.sv  AHB-Lite slave in front of the clock-domain bridge
// ============================================================================

module sdi_ahb_slave (
  input  logic        clk_ahb,
  input  logic        reset_n,
  input  logic        test_mode,

  // AHB-Lite
  input  logic        hsel,
  // Only the page bits of haddr are decoded here, and NONSEQ and SEQ are
  // served alike, so the other bits are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Bridge
  input  logic        video_ready,
  output logic        address_capture,
  output logic        access_start,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // Data-phase cycles that a transfer waits for the video side to leave
  // reset. The flag lags the pin by four clk_ahb edges, and a transfer
  // sampled in the first cycle after rst_video_n rises must be served.
  localparam logic [1:0] READY_WAIT_LAST = 2'd3;

  logic       transfer;
  logic       mapped;
  logic       refused;
  logic       check_q;
  logic       wait_q;
  logic [1:0] ready_wait_q;
  logic       check_give_up;
  logic       error_first;
  logic       rdata_gated_clk;

  // ---- Address phase decode ------------------------------------------------
  assign transfer = hsel & hready & htrans[1];

  assign mapped = (haddr[15:13] == 3'b000) | (haddr[15:14] == 2'b01);

  assign refused = (hsize != 3'b010) | ~mapped;

  assign address_capture = transfer & ~refused;

  // ---- Data phase ----------------------------------------------------------
  // A transfer already passed on ends with ERROR as soon as the flag shows a
  // video reset. The reset has by then cleared the AHB half of the bridge,
  // so no acknowledge can complete it.
  assign access_start = check_q & video_ready;

  assign check_give_up = check_q & ~video_ready & (ready_wait_q == READY_WAIT_LAST);

  assign error_first = check_give_up | (wait_q & ~video_ready) | (transfer & refused);

  always_ff @(posedge clk_ahb or negedge reset_n) begin
    if (!reset_n) begin
      check_q      <= 1'b0;
      wait_q       <= 1'b0;
      ready_wait_q <= 2'd0;
    end else begin
      check_q      <= address_capture | (check_q & ~video_ready & ~check_give_up);
      wait_q       <= access_start | (wait_q & video_ready & ~access_done);
      ready_wait_q <= check_q ? ready_wait_q + 2'd1 : 2'd0;
    end
  end

  // ---- Response ------------------------------------------------------------
  // ERROR takes two cycles, the first with hreadyout low.
  always_ff @(posedge clk_ahb or negedge reset_n) begin
    if (!reset_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      hreadyout <= ~(address_capture | error_first | check_q | (wait_q & ~access_done));
      hresp     <= error_first | (hresp & ~hreadyout);
    end
  end

  sdi_clock_gate u_rdata_gate (
    .clk         (clk_ahb),
    .enable      (wait_q & access_done),
    .test_enable (test_mode),
    .gated_clk   (rdata_gated_clk)
  );

  always_ff @(posedge rdata_gated_clk) begin
    hrdata <= access_rdata;
  end

endmodule
