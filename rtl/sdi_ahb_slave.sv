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
  // reset, and that an acknowledge sent just before a video reset needs to
  // cross. Both cover the two synchronizer stages and one cycle of doubt.
  localparam logic [1:0] READY_WAIT_LAST = 2'd2;
  localparam logic [1:0] ACK_FLIGHT_LAST = 2'd3;

  logic       transfer;
  logic       mapped;
  logic       refused;
  logic       check_q;
  logic       wait_q;
  logic [1:0] count_q;
  logic       check_give_up;
  logic       wait_give_up;
  logic       error_first;
  logic       rdata_gated_clk;

  // ---- Address phase decode ------------------------------------------------
  assign transfer = hsel & hready & htrans[1];

  assign mapped = (haddr[15:13] == 3'b000) | (haddr[15:14] == 2'b01);

  assign refused = (hsize != 3'b010) | ~mapped;

  assign address_capture = transfer & ~refused;

  // ---- Data phase ----------------------------------------------------------
  // A transfer sampled just after rst_video_n rises waits until the
  // synchronized flag agrees. Once a transfer has been passed on, a video
  // reset ends it with ERROR only if no acknowledge arrives within the
  // crossing time, counted from the first sight of the reset.
  assign access_start = check_q & video_ready;

  assign check_give_up = check_q & ~video_ready & (count_q == READY_WAIT_LAST);
  assign wait_give_up  = wait_q & ~access_done & (count_q == ACK_FLIGHT_LAST);

  assign error_first = check_give_up | wait_give_up | (transfer & refused);

  always_ff @(posedge clk_ahb or negedge reset_n) begin
    if (!reset_n) begin
      check_q <= 1'b0;
      wait_q  <= 1'b0;
      count_q <= 2'd0;
    end else begin
      check_q <= address_capture | (check_q & ~video_ready & ~check_give_up);
      wait_q  <= access_start | (wait_q & ~access_done & ~wait_give_up);
      if ((check_q & ~video_ready) | (wait_q & (~video_ready | (count_q != 2'd0)))) begin
        count_q <= count_q + 2'd1;
      end else begin
        count_q <= 2'd0;
      end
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
