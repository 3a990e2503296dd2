// ============================================================================
// coua_sdi.sv  Four-port ancillary subsystem top
// ============================================================================

module coua_sdi
  import sdi_pkg::*;
(
  input  logic                clk_video,
  input  logic                clk_ahb,
  input  logic                rst_video_n,
  input  logic                ahb_hresetn,

  input  logic [19:0]         io_rx0_data,
  input  logic [19:0]         io_rx1_data,
  input  logic [19:0]         io_rx2_data,
  input  logic [19:0]         io_rx3_data,
  output logic [19:0]         io_tx0_data,
  output logic [19:0]         io_tx1_data,
  output logic [19:0]         io_tx2_data,
  output logic [19:0]         io_tx3_data,

  output logic [19:0]         xp_rx0_data,
  output logic [19:0]         xp_rx1_data,
  output logic [19:0]         xp_rx2_data,
  output logic [19:0]         xp_rx3_data,
  input  logic [19:0]         xp_tx0_data,
  input  logic [19:0]         xp_tx1_data,
  input  logic [19:0]         xp_tx2_data,
  input  logic [19:0]         xp_tx3_data,

  input  logic [XB_WIDTH-1:0] xb_in,
  output logic [XB_WIDTH-1:0] xb_out,

  output logic [63:0]         aud_data,
  output logic                aud_valid,
  output logic                aud_last,
  input  logic                aud_ready,

  input  logic                house_line,
  input  logic                house_frame,

  input  logic                ahb_hsel,
  input  logic [15:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic                ahb_hmastlock,
  input  logic                ahb_hready,
  input  logic [31:0]         ahb_hwdata,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [19:0]         scan_in,
  output logic [19:0]         scan_out
);

  // ==========================================================================
  // Expansion bus, one station in each partition
  // ==========================================================================
  logic [XB_WIDTH-1:0] xb_port0;
  logic [XB_WIDTH-1:0] xb_port1;
  logic [XB_WIDTH-1:0] xb_port2;

  // ==========================================================================
  // Feedthroughs
  // ==========================================================================
  logic [FT_EAST_WIDTH-1:0] ft_ahb_west;
  logic [FT_EAST_WIDTH-1:0] ft_ahb_port0;
  logic [FT_EAST_WIDTH-1:0] ft_ahb_hub;
  logic [FT_WEST_WIDTH-1:0] ft_rsp_hub;
  logic [FT_WEST_WIDTH-1:0] ft_rsp_port1;
  logic [FT_WEST_WIDTH-1:0] ft_rsp_west;

  logic [FT_EAST_WIDTH-1:0] ft_aud_hub;
  logic [FT_EAST_WIDTH-1:0] ft_aud_port2;
  logic [FT_EAST_WIDTH-1:0] ft_aud_east;
  logic [FT_WEST_WIDTH-1:0] ft_ready_east;
  logic [FT_WEST_WIDTH-1:0] ft_ready_port3;
  // Only the aud_ready bit comes back from the east; the spare bits are tied
  // low at port 3.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FT_WEST_WIDTH-1:0] ft_ready_hub;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [63:0]              hub_aud_data;
  logic                     hub_aud_valid;
  logic                     hub_aud_last;
  logic [31:0]              hub_ahb_hrdata;
  logic                     hub_ahb_hreadyout;
  logic                     hub_ahb_hresp;

  assign ft_ahb_west   = {house_frame, house_line, ahb_hready, ahb_hmastlock, ahb_hwrite, ahb_hsel,
                          ahb_hprot, ahb_hburst, ahb_hsize, ahb_htrans, ahb_haddr, ahb_hwdata};
  assign ft_rsp_hub    = {hub_ahb_hresp, hub_ahb_hreadyout, hub_ahb_hrdata};
  assign ahb_hrdata    = ft_rsp_west[31:0];
  assign ahb_hreadyout = ft_rsp_west[32];
  assign ahb_hresp     = ft_rsp_west[33];

  assign ft_aud_hub    = {hub_aud_last, hub_aud_valid, hub_aud_data};
  assign aud_data      = ft_aud_east[63:0];
  assign aud_valid     = ft_aud_east[64];
  assign aud_last      = ft_aud_east[65];
  assign ft_ready_east = {1'b0, aud_ready, 32'd0};

  // ==========================================================================
  // Hub links
  // ==========================================================================
  logic [UP_WIDTH-1:0] up_port0_east;
  logic [DN_WIDTH-1:0] dn_port0_east;
  logic [UP_WIDTH-1:0] up_port1_west;
  logic [DN_WIDTH-1:0] dn_port1_west;
  logic [UP_WIDTH-1:0] up_port1_east;
  logic [DN_WIDTH-1:0] dn_hub_west;
  logic [UP_WIDTH-1:0] up_port2_west;
  logic [DN_WIDTH-1:0] dn_hub_east;
  logic [UP_WIDTH-1:0] up_port2_east;
  logic [DN_WIDTH-1:0] dn_port2_east;
  logic [UP_WIDTH-1:0] up_port3_west;
  logic [DN_WIDTH-1:0] dn_port3_west;

  // Link outputs with no neighbour, and those facing the hub side that has
  // no matching input, stay open. Every partition drives them low.
  /* verilator lint_off PINCONNECTEMPTY */

  // ==========================================================================
  // Port 0
  // ==========================================================================
  sdi_port u_port0 (
    .clk_video  (clk_video),
    .port_id    (2'd0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .io_rx_data (io_rx0_data),
    .io_tx_data (io_tx0_data),
    .xp_rx_data (xp_rx0_data),
    .xp_tx_data (xp_tx0_data),
    .xb_in      (xb_in),
    .xb_out     (xb_port0),
    .lk_w_up_i  ('0),
    .lk_w_up_o  (),
    .lk_w_dn_i  ('0),
    .lk_w_dn_o  (),
    .lk_e_up_i  (up_port1_west),
    .lk_e_up_o  (up_port0_east),
    .lk_e_dn_i  (dn_port1_west),
    .lk_e_dn_o  (dn_port0_east),
    .ft_w_i     (ft_ahb_west),
    .ft_e_o     (ft_ahb_port0),
    .ft_e_i     (ft_rsp_port1),
    .ft_w_o     (ft_rsp_west)
  );

  // ==========================================================================
  // Port 1
  // ==========================================================================
  sdi_port u_port1 (
    .clk_video  (clk_video),
    .port_id    (2'd1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .io_rx_data (io_rx1_data),
    .io_tx_data (io_tx1_data),
    .xp_rx_data (xp_rx1_data),
    .xp_tx_data (xp_tx1_data),
    .xb_in      (xb_port0),
    .xb_out     (xb_port1),
    .lk_w_up_i  (up_port0_east),
    .lk_w_up_o  (up_port1_west),
    .lk_w_dn_i  (dn_port0_east),
    .lk_w_dn_o  (dn_port1_west),
    .lk_e_up_i  ('0),
    .lk_e_up_o  (up_port1_east),
    .lk_e_dn_i  (dn_hub_west),
    .lk_e_dn_o  (),
    .ft_w_i     (ft_ahb_port0),
    .ft_e_o     (ft_ahb_hub),
    .ft_e_i     (ft_rsp_hub),
    .ft_w_o     (ft_rsp_port1)
  );

  // ==========================================================================
  // Hub
  // ==========================================================================
  sdi_hub u_hub (
    .clk_video     (clk_video),
    .clk_ahb       (clk_ahb),
    .rst_video_n   (rst_video_n),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .ahb_hsel      (ft_ahb_hub[60]),
    .ahb_haddr     (ft_ahb_hub[47:32]),
    .ahb_htrans    (ft_ahb_hub[49:48]),
    .ahb_hwrite    (ft_ahb_hub[61]),
    .ahb_hsize     (ft_ahb_hub[52:50]),
    .ahb_hburst    (ft_ahb_hub[55:53]),
    .ahb_hprot     (ft_ahb_hub[59:56]),
    .ahb_hmastlock (ft_ahb_hub[62]),
    .ahb_hready    (ft_ahb_hub[63]),
    .ahb_hwdata    (ft_ahb_hub[31:0]),
    .ahb_hrdata    (hub_ahb_hrdata),
    .ahb_hreadyout (hub_ahb_hreadyout),
    .ahb_hresp     (hub_ahb_hresp),
    .house_line    (ft_ahb_hub[64]),
    .house_frame   (ft_ahb_hub[65]),
    .aud_data      (hub_aud_data),
    .aud_valid     (hub_aud_valid),
    .aud_last      (hub_aud_last),
    .aud_ready     (ft_ready_hub[32]),
    .lk_w_up_i     (up_port1_east),
    .lk_w_dn_o     (dn_hub_west),
    .lk_e_up_i     (up_port2_west),
    .lk_e_dn_o     (dn_hub_east)
  );

  // ==========================================================================
  // Port 2
  // ==========================================================================
  sdi_port u_port2 (
    .clk_video  (clk_video),
    .port_id    (2'd2),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .io_rx_data (io_rx2_data),
    .io_tx_data (io_tx2_data),
    .xp_rx_data (xp_rx2_data),
    .xp_tx_data (xp_tx2_data),
    .xb_in      (xb_port1),
    .xb_out     (xb_port2),
    .lk_w_up_i  ('0),
    .lk_w_up_o  (up_port2_west),
    .lk_w_dn_i  (dn_hub_east),
    .lk_w_dn_o  (),
    .lk_e_up_i  (up_port3_west),
    .lk_e_up_o  (up_port2_east),
    .lk_e_dn_i  (dn_port3_west),
    .lk_e_dn_o  (dn_port2_east),
    .ft_w_i     (ft_aud_hub),
    .ft_e_o     (ft_aud_port2),
    .ft_e_i     (ft_ready_port3),
    .ft_w_o     (ft_ready_hub)
  );

  // ==========================================================================
  // Port 3
  // ==========================================================================
  sdi_port u_port3 (
    .clk_video  (clk_video),
    .port_id    (2'd3),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .io_rx_data (io_rx3_data),
    .io_tx_data (io_tx3_data),
    .xp_rx_data (xp_rx3_data),
    .xp_tx_data (xp_tx3_data),
    .xb_in      (xb_port2),
    .xb_out     (xb_out),
    .lk_w_up_i  (up_port2_east),
    .lk_w_up_o  (up_port3_west),
    .lk_w_dn_i  (dn_port2_east),
    .lk_w_dn_o  (dn_port3_west),
    .lk_e_up_i  ('0),
    .lk_e_up_o  (),
    .lk_e_dn_i  ('0),
    .lk_e_dn_o  (),
    .ft_w_i     (ft_aud_port2),
    .ft_e_o     (ft_aud_east),
    .ft_e_i     (ft_ready_east),
    .ft_w_o     (ft_ready_port3)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
