// ============================================================================
// sdi_hub.sv  Hub of the subsystem: AHB, library, scheduler, merger
// ============================================================================

module sdi_hub
  import sdi_pkg::*;
(
  input  logic                clk_video,
  input  logic                clk_ahb,
  input  logic                rst_video_n,
  input  logic                ahb_hresetn,

  // Test
  // Scan chains are stitched after synthesis, so the RTL only holds the ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                test_mode,
  output logic [3:0]          scan_out,

  // AHB-Lite
  input  logic                ahb_hsel,
  input  logic [15:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  // Accepted and without effect
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic                ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                ahb_hready,
  input  logic [31:0]         ahb_hwdata,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,

  // House strobes
  input  logic                house_line,
  input  logic                house_frame,

  // Audio stream
  output logic [63:0]         aud_data,
  output logic                aud_valid,
  output logic                aud_last,
  input  logic                aud_ready,

  // Links to u_port1 (west) and u_port2 (east)
  input  logic [UP_WIDTH-1:0] lk_w_up_i,
  output logic [DN_WIDTH-1:0] lk_w_dn_o,
  input  logic [UP_WIDTH-1:0] lk_e_up_i,
  output logic [DN_WIDTH-1:0] lk_e_dn_o
);

  // ---- Resets --------------------------------------------------------------
  logic video_reset_n;
  logic video_reset_ahb_n;
  logic video_ready_ahb;
  logic ahb_reset_video_n;
  logic ahb_reset_n;
  logic ahb_side_reset_n;
  logic video_side_reset_n;

  // ---- AHB side ------------------------------------------------------------
  logic        address_capture;
  logic        access_start;
  logic        access_done;
  logic [31:0] access_rdata;

  // ---- Bridge video side ---------------------------------------------------
  logic        reg_valid;
  logic        lib_valid;
  logic        port_valid;
  logic        local_write;
  logic [1:0]  local_port;
  logic [9:0]  local_word;
  logic [31:0] local_wdata;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_data;
  logic        lib_rsp_valid;
  logic [31:0] lib_rsp_data;

  // ---- Links ---------------------------------------------------------------
  logic [1:0]       link_req_ready;
  logic [1:0]       link_rsp_valid;
  logic [1:0][31:0] link_rsp_data;
  logic [1:0]       link_ext_valid;
  logic [1:0][31:0] link_ext_data;
  logic [1:0]       link_ext_last;
  logic [1:0][1:0]  link_ext_port;
  logic [1:0]       link_icr_valid;
  logic [1:0][1:0]  link_icr_port;
  logic [1:0]       ecr_valid;
  logic [1:0]       ecr_port;

  // ---- Strobes and control -------------------------------------------------
  logic              line_strobe;
  logic              frame_strobe;
  logic              timer_strobe;
  logic [11:0]       house_word_count;
  logic [11:0]       house_line_count;
  logic              ports_ready;
  logic              merge_enable;
  logic              sched_enable;
  logic [15:0]       sched_entry_enable;
  logic [15:0]       sched_every_line;
  logic [15:0][3:0]  sched_port_mask;
  logic [15:0][11:0] sched_line;
  logic [15:0][9:0]  sched_length;
  logic [15:0][9:0]  sched_start;

  // ---- Scheduler -----------------------------------------------------------
  logic        sched_lib_req;
  logic [8:0]  sched_lib_addr;
  logic        sched_lib_grant;
  logic        sched_lib_rd_valid;
  logic [63:0] sched_lib_rd_data;
  logic        send_valid;
  logic [31:0] send_data;
  logic        send_last;
  logic [1:0]  send_port;
  logic [6:0]  skip_count;
  logic        sent_event;

  assign scan_out = 4'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  sdi_reset_sync u_video_reset (
    .clk         (clk_video),
    .test_mode   (test_mode),
    .reset_in_n  (rst_video_n),
    .reset_out_n (video_reset_n)
  );

  // Each reset reaches the other clock's half of the bridge through two
  // stages in that clock, on assertion as well as on release, so that no
  // signal of a half changes between two edges of the clock that reads it.
  sdi_reset_cross u_video_reset_ahb (
    .clk         (clk_ahb),
    .test_mode   (test_mode),
    .reset_in_n  (rst_video_n),
    .reset_out_n (video_reset_ahb_n)
  );

  // The slave decides on a copy of the video reset that leaves reset after
  // the AHB half of the bridge.
  sdi_sync u_video_flag_ahb (
    .clk      (clk_ahb),
    .reset_n  (ahb_reset_n),
    .async_in (video_reset_ahb_n),
    .sync_out (video_ready_ahb)
  );

  sdi_reset_cross u_ahb_reset_video (
    .clk         (clk_video),
    .test_mode   (test_mode),
    .reset_in_n  (ahb_hresetn),
    .reset_out_n (ahb_reset_video_n)
  );

  // HRESETn is released synchronously by the fabric, so it resets the slave
  // directly.
  assign ahb_reset_n        = ahb_hresetn | test_mode;
  assign ahb_side_reset_n   = ahb_reset_n & video_reset_ahb_n;
  assign video_side_reset_n = video_reset_n & ahb_reset_video_n;

  // ==========================================================================
  // AHB slave and bridge
  // ==========================================================================

  sdi_ahb_slave u_ahb_slave (
    .clk_ahb         (clk_ahb),
    .reset_n         (ahb_reset_n),
    .test_mode       (test_mode),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hsize           (ahb_hsize),
    .hready          (ahb_hready),
    .hrdata          (ahb_hrdata),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .video_ready     (video_ready_ahb),
    .address_capture (address_capture),
    .access_start    (access_start),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  sdi_cdc_bridge u_bridge (
    .test_mode          (test_mode),
    .clk_ahb            (clk_ahb),
    .ahb_side_reset_n   (ahb_side_reset_n),
    .address_capture    (address_capture),
    .haddr              (ahb_haddr),
    .hwrite             (ahb_hwrite),
    .access_start       (access_start),
    .hwdata             (ahb_hwdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .clk_video          (clk_video),
    .video_side_reset_n (video_side_reset_n),
    .reg_valid          (reg_valid),
    .lib_valid          (lib_valid),
    .port_valid         (port_valid),
    .local_write        (local_write),
    .local_port         (local_port),
    .local_word         (local_word),
    .local_wdata        (local_wdata),
    .reg_rsp_valid      (reg_rsp_valid),
    .reg_rsp_data       (reg_rsp_data),
    .lib_rsp_valid      (lib_rsp_valid),
    .lib_rsp_data       (lib_rsp_data),
    .port_ready         (link_req_ready),
    .port_rsp_valid     (link_rsp_valid),
    .port_rsp_data      (link_rsp_data)
  );

  // ==========================================================================
  // Video side
  // ==========================================================================

  sdi_hub_regs u_regs (
    .clk_video          (clk_video),
    .reset_n            (video_reset_n),
    .test_mode          (test_mode),
    .req_valid          (reg_valid),
    .req_write          (local_write),
    .req_word           (local_word),
    .req_wdata          (local_wdata),
    .rsp_valid          (reg_rsp_valid),
    .rsp_data           (reg_rsp_data),
    .skip_count         (skip_count),
    .sent_event         (sent_event),
    .house_word_count   (house_word_count),
    .house_line_count   (house_line_count),
    .merge_enable       (merge_enable),
    .sched_enable       (sched_enable),
    .sched_entry_enable (sched_entry_enable),
    .sched_every_line   (sched_every_line),
    .sched_port_mask    (sched_port_mask),
    .sched_line         (sched_line),
    .sched_length       (sched_length),
    .sched_start        (sched_start)
  );

  sdi_library u_library (
    .clk_video        (clk_video),
    .reset_n          (video_reset_n),
    .bridge_valid     (lib_valid),
    .bridge_write     (local_write),
    .bridge_word      (local_word),
    .bridge_wdata     (local_wdata),
    .bridge_rsp_valid (lib_rsp_valid),
    .bridge_rsp_data  (lib_rsp_data),
    .sched_req        (sched_lib_req),
    .sched_addr       (sched_lib_addr),
    .sched_grant      (sched_lib_grant),
    .sched_rd_valid   (sched_lib_rd_valid),
    .sched_rd_data    (sched_lib_rd_data)
  );

  sdi_strobe u_strobe (
    .clk_video    (clk_video),
    .reset_n      (video_reset_n),
    .house_line   (house_line),
    .house_frame  (house_frame),
    .line_strobe  (line_strobe),
    .frame_strobe (frame_strobe),
    .timer_strobe (timer_strobe),
    .word_count   (house_word_count),
    .line_count   (house_line_count),
    .ports_ready  (ports_ready)
  );

  sdi_scheduler u_scheduler (
    .clk_video          (clk_video),
    .reset_n            (video_reset_n),
    .test_mode          (test_mode),
    .enable             (sched_enable),
    .line_strobe        (timer_strobe),
    .line_count         (house_line_count),
    .sched_entry_enable (sched_entry_enable),
    .sched_every_line   (sched_every_line),
    .sched_port_mask    (sched_port_mask),
    .sched_line         (sched_line),
    .sched_length       (sched_length),
    .sched_start        (sched_start),
    .icr_valid          (link_icr_valid),
    .icr_port           (link_icr_port),
    .lib_req            (sched_lib_req),
    .lib_addr           (sched_lib_addr),
    .lib_grant          (sched_lib_grant),
    .lib_rd_valid       (sched_lib_rd_valid),
    .lib_rd_data        (sched_lib_rd_data),
    .send_valid         (send_valid),
    .send_data          (send_data),
    .send_last          (send_last),
    .send_port          (send_port),
    .skip_count         (skip_count),
    .sent_event         (sent_event)
  );

  sdi_merge u_merge (
    .clk_video (clk_video),
    .reset_n   (video_reset_n),
    .test_mode (test_mode),
    .enable    (merge_enable),
    .ext_valid (link_ext_valid),
    .ext_data  (link_ext_data),
    .ext_last  (link_ext_last),
    .ext_port  (link_ext_port),
    .ecr_valid (ecr_valid),
    .ecr_port  (ecr_port),
    .aud_data  (aud_data),
    .aud_valid (aud_valid),
    .aud_last  (aud_last),
    .aud_ready (aud_ready)
  );

  // ==========================================================================
  // Links
  // ==========================================================================

  sdi_hub_link u_link_w (
    .clk_video   (clk_video),
    .reset_n     (video_reset_n),
    .up_i        (lk_w_up_i),
    .dn_o        (lk_w_dn_o),
    .ins_valid   (send_valid & ~send_port[1]),
    .ins_data    (send_data),
    .ins_last    (send_last),
    .ins_port    (send_port),
    .ports_ready (ports_ready),
    .req_ready   (link_req_ready[0]),
    .req_valid   (port_valid & ~local_port[1]),
    .req_write   (local_write),
    .req_port    (local_port),
    .req_addr    (local_word),
    .req_data    (local_wdata),
    .rsp_valid   (link_rsp_valid[0]),
    .rsp_data    (link_rsp_data[0]),
    .ext_valid   (link_ext_valid[0]),
    .ext_data    (link_ext_data[0]),
    .ext_last    (link_ext_last[0]),
    .ext_port    (link_ext_port[0]),
    .ecr_valid   (ecr_valid[0]),
    .ecr_port    (ecr_port),
    .ecr_count   (2'd1),
    .icr_valid   (link_icr_valid[0]),
    .icr_port    (link_icr_port[0]),
    .sb_line     (line_strobe),
    .sb_frame    (frame_strobe)
  );

  sdi_hub_link u_link_e (
    .clk_video   (clk_video),
    .reset_n     (video_reset_n),
    .up_i        (lk_e_up_i),
    .dn_o        (lk_e_dn_o),
    .ins_valid   (send_valid & send_port[1]),
    .ins_data    (send_data),
    .ins_last    (send_last),
    .ins_port    (send_port),
    .ports_ready (ports_ready),
    .req_ready   (link_req_ready[1]),
    .req_valid   (port_valid & local_port[1]),
    .req_write   (local_write),
    .req_port    (local_port),
    .req_addr    (local_word),
    .req_data    (local_wdata),
    .rsp_valid   (link_rsp_valid[1]),
    .rsp_data    (link_rsp_data[1]),
    .ext_valid   (link_ext_valid[1]),
    .ext_data    (link_ext_data[1]),
    .ext_last    (link_ext_last[1]),
    .ext_port    (link_ext_port[1]),
    .ecr_valid   (ecr_valid[1]),
    .ecr_port    (ecr_port),
    .ecr_count   (2'd1),
    .icr_valid   (link_icr_valid[1]),
    .icr_port    (link_icr_port[1]),
    .sb_line     (line_strobe),
    .sb_frame    (frame_strobe)
  );

endmodule
