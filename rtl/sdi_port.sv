// ============================================================================
// sdi_port.sv  Port partition: receive, transmit, FIFOs and link
// ============================================================================

module sdi_port
  import sdi_pkg::*;
#(
  parameter int FILTER_ENTRIES = 8
) (
  input  logic                     clk_video,
  input  logic [1:0]               port_id,
  // Scan chains are stitched after synthesis, so the RTL only holds the ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     test_mode,
  output logic [3:0]               scan_out,

  input  logic [19:0]              io_rx_data,
  output logic [19:0]              io_tx_data,
  output logic [19:0]              xp_rx_data,
  input  logic [19:0]              xp_tx_data,

  input  logic [XB_WIDTH-1:0]      xb_in,
  output logic [XB_WIDTH-1:0]      xb_out,

  input  logic [UP_WIDTH-1:0]      lk_w_up_i,
  output logic [UP_WIDTH-1:0]      lk_w_up_o,
  input  logic [DN_WIDTH-1:0]      lk_w_dn_i,
  output logic [DN_WIDTH-1:0]      lk_w_dn_o,
  input  logic [UP_WIDTH-1:0]      lk_e_up_i,
  output logic [UP_WIDTH-1:0]      lk_e_up_o,
  input  logic [DN_WIDTH-1:0]      lk_e_dn_i,
  output logic [DN_WIDTH-1:0]      lk_e_dn_o,

  input  logic [FT_EAST_WIDTH-1:0] ft_w_i,
  output logic [FT_EAST_WIDTH-1:0] ft_e_o,
  input  logic [FT_WEST_WIDTH-1:0] ft_e_i,
  output logic [FT_WEST_WIDTH-1:0] ft_w_o
);

  assign scan_out = '0;

  // ==========================================================================
  // Feedthroughs and expansion bus
  // ==========================================================================
  assign ft_e_o = ft_w_i;
  assign ft_w_o = ft_e_i;

  sdi_xb_station u_xb_station (
    .clk_video (clk_video),
    .xb_in     (xb_in),
    .xb_out    (xb_out)
  );

  // ==========================================================================
  // Link node, reset and house timer
  // ==========================================================================
  logic        reset;
  logic        line_strobe;
  logic        frame_strobe;
  logic        req_valid;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_data;
  logic        rsp_valid;
  logic [31:0] rsp_data;
  logic        aud_rd_en;
  logic [8:0]  aud_rd_count;
  logic [31:0] aud_rd_data;
  logic        aud_rd_valid;
  logic        meta_rd_en;
  logic [8:0]  meta_rd_count;
  logic [31:0] meta_rd_data;
  logic        meta_rd_valid;
  logic        ins_push;
  logic [31:0] ins_push_data;
  logic        ins_word_freed;

  sdi_link_node u_link_node (
    .clk_video      (clk_video),
    .test_mode      (test_mode),
    .port_id        (port_id),
    .lk_w_up_i      (lk_w_up_i),
    .lk_w_up_o      (lk_w_up_o),
    .lk_w_dn_i      (lk_w_dn_i),
    .lk_w_dn_o      (lk_w_dn_o),
    .lk_e_up_i      (lk_e_up_i),
    .lk_e_up_o      (lk_e_up_o),
    .lk_e_dn_i      (lk_e_dn_i),
    .lk_e_dn_o      (lk_e_dn_o),
    .reset          (reset),
    .line_strobe    (line_strobe),
    .frame_strobe   (frame_strobe),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .aud_rd_en      (aud_rd_en),
    .aud_rd_count   (aud_rd_count),
    .aud_rd_data    (aud_rd_data),
    .aud_rd_valid   (aud_rd_valid),
    .meta_rd_en     (meta_rd_en),
    .meta_rd_count  (meta_rd_count),
    .meta_rd_data   (meta_rd_data),
    .meta_rd_valid  (meta_rd_valid),
    .ins_push       (ins_push),
    .ins_push_data  (ins_push_data),
    .ins_word_freed (ins_word_freed)
  );

  logic [11:0] word_count;
  logic [11:0] line_count;

  sdi_house_timer u_house_timer (
    .clk_video    (clk_video),
    .reset        (reset),
    .line_strobe  (line_strobe),
    .frame_strobe (frame_strobe),
    .word_count   (word_count),
    .line_count   (line_count)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [FILTER_ENTRIES*32-1:0] filter_table;
  logic                         ctrl_extract_enable;
  logic                         ctrl_delete_enable;
  logic                         ctrl_insert_enable;
  logic [11:0]                  switch_after_a;
  logic                         switch_enable_a;
  logic [11:0]                  switch_after_b;
  logic                         switch_enable_b;
  logic                         status_aligned;
  logic [4:0]                   status_offset;
  logic                         status_tx_locked;
  logic                         status_ins_empty;
  logic [8:0]                   ins_rd_count;

  logic [1:0]                   event_crc_y;
  logic [1:0]                   event_crc_c;
  logic [1:0]                   event_line;
  logic [1:0]                   event_checksum;
  logic [1:0]                   event_rx_aud;
  logic [1:0]                   event_rx_meta;
  logic [1:0]                   event_rx_drop_aud;
  logic [1:0]                   event_rx_drop_meta;
  logic [1:0]                   event_rx_cut;
  logic [1:0]                   event_offset_moves;
  logic [1:0]                   event_tx_deleted;
  logic [1:0]                   event_tx_inserted;
  logic [1:0]                   event_tx_dropped;
  logic [1:0]                   event_tx_cut;
  logic [27:0]                  events;

  assign status_ins_empty = ins_rd_count == 9'd0;

  assign events = {event_tx_cut, event_tx_dropped, event_tx_inserted, event_tx_deleted,
                   event_offset_moves, event_rx_cut, event_rx_drop_meta, event_rx_drop_aud,
                   event_rx_meta, event_rx_aud, event_checksum, event_line,
                   event_crc_c, event_crc_y};

  sdi_port_regs #(
    .FILTER_ENTRIES (FILTER_ENTRIES)
  ) u_regs (
    .clk_video           (clk_video),
    .reset               (reset),
    .test_mode           (test_mode),
    .port_id             (port_id),
    .req_valid           (req_valid),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_data            (req_data),
    .rsp_valid           (rsp_valid),
    .rsp_word            (rsp_data),
    .events              (events),
    .status_aligned      (status_aligned),
    .status_offset       (status_offset),
    .status_tx_locked    (status_tx_locked),
    .status_ins_empty    (status_ins_empty),
    .filter_table        (filter_table),
    .ctrl_extract_enable (ctrl_extract_enable),
    .ctrl_delete_enable  (ctrl_delete_enable),
    .ctrl_insert_enable  (ctrl_insert_enable),
    .switch_after_a      (switch_after_a),
    .switch_enable_a     (switch_enable_a),
    .switch_after_b      (switch_after_b),
    .switch_enable_b     (switch_enable_b)
  );

  // ==========================================================================
  // Receive path
  // ==========================================================================
  logic [19:0] descrambled;
  logic        trs_start;

  sdi_rx_descramble u_rx_descramble (
    .clk_video   (clk_video),
    .io_rx_data  (io_rx_data),
    .descrambled (descrambled)
  );

  sdi_rx_align u_rx_align (
    .clk_video          (clk_video),
    .reset              (reset),
    .descrambled        (descrambled),
    .xp_rx_data         (xp_rx_data),
    .trs_start          (trs_start),
    .status_aligned     (status_aligned),
    .status_offset      (status_offset),
    .event_offset_moves (event_offset_moves)
  );

  // ---- Line checks ---------------------------------------------------------
  logic        trs_valid;
  logic        trs_eav;
  logic        trs_vertical;
  logic [10:0] line_y;
  logic [10:0] line_c;

  sdi_rx_check u_rx_check (
    .clk_video    (clk_video),
    .reset        (reset),
    .xp_rx_data   (xp_rx_data),
    .trs_start    (trs_start),
    .trs_valid    (trs_valid),
    .trs_eav      (trs_eav),
    .trs_vertical (trs_vertical),
    .line_y       (line_y),
    .line_c       (line_c),
    .event_crc_y  (event_crc_y),
    .event_crc_c  (event_crc_c),
    .event_line   (event_line)
  );

  // ---- Ancillary parse and filter ------------------------------------------
  logic [1:0]      anc_start;
  logic [1:0]      anc_lookup;
  logic [1:0][7:0] anc_did;
  logic [1:0][7:0] anc_sdid;
  logic [1:0]      anc_dc_valid;
  logic [1:0][7:0] anc_dc;
  logic [1:0][6:0] anc_span;
  logic [1:0]      anc_data_valid;
  logic [1:0][9:0] anc_data;
  logic [1:0]      anc_data_last;
  logic [1:0]      anc_checksum_error;
  logic [1:0]      anc_cut;
  logic [1:0]      filter_aud;
  logic [1:0]      filter_meta;

  sdi_anc_parse u_anc_parse (
    .clk_video          (clk_video),
    .reset              (reset),
    .xp_rx_data         (xp_rx_data),
    .trs_start          (trs_start),
    .trs_valid          (trs_valid),
    .trs_eav            (trs_eav),
    .trs_vertical       (trs_vertical),
    .anc_start          (anc_start),
    .anc_lookup         (anc_lookup),
    .anc_did            (anc_did),
    .anc_sdid           (anc_sdid),
    .anc_dc_valid       (anc_dc_valid),
    .anc_dc             (anc_dc),
    .anc_span           (anc_span),
    .anc_data_valid     (anc_data_valid),
    .anc_data           (anc_data),
    .anc_data_last      (anc_data_last),
    .anc_checksum_error (anc_checksum_error),
    .anc_cut            (anc_cut),
    .event_checksum     (event_checksum)
  );

  // Index 1 looks up the Y stream and index 0 the C stream. The receive side
  // uses only the extraction bits of the result.
  for (genvar s = 0; s < 2; s++) begin : g_rx_filter
    sdi_filter #(
      .ENTRIES (FILTER_ENTRIES)
    ) u_filter (
      .clk_video     (clk_video),
      .filter_table  (filter_table),
      .lookup_valid  (anc_lookup[s]),
      .lookup_stream (s == 1),
      .lookup_did    (anc_did[s]),
      .lookup_sdid   (anc_sdid[s]),
      /* verilator lint_off PINCONNECTEMPTY */
      .result_valid  (),
      .result_match  (),
      .result_aud    (filter_aud[s]),
      .result_meta   (filter_meta[s]),
      .result_del    ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // ---- Extraction into the receive FIFOs -----------------------------------
  logic        aud_reserve_en;
  logic [8:0]  aud_reserve_len;
  logic [7:0]  aud_tail;
  logic [8:0]  aud_free_count;
  logic        aud_wr_en;
  logic [7:0]  aud_wr_addr;
  logic [31:0] aud_wr_data;
  logic        aud_commit_en;
  logic [8:0]  aud_commit_len;
  logic        meta_reserve_en;
  logic [8:0]  meta_reserve_len;
  logic [7:0]  meta_tail;
  logic [8:0]  meta_free_count;
  logic        meta_wr_en;
  logic [7:0]  meta_wr_addr;
  logic [31:0] meta_wr_data;
  logic        meta_commit_en;
  logic [8:0]  meta_commit_len;

  sdi_extract u_extract (
    .clk_video           (clk_video),
    .reset               (reset),
    .port_id             (port_id),
    .ctrl_extract_enable (ctrl_extract_enable),
    .word_count          (word_count),
    .line_count          (line_count),
    .line_y              (line_y),
    .line_c              (line_c),
    .anc_start           (anc_start),
    .anc_did             (anc_did),
    .anc_sdid            (anc_sdid),
    .anc_dc_valid        (anc_dc_valid),
    .anc_dc              (anc_dc),
    .anc_span            (anc_span),
    .anc_data_valid      (anc_data_valid),
    .anc_data            (anc_data),
    .anc_data_last       (anc_data_last),
    .anc_checksum_error  (anc_checksum_error),
    .anc_cut             (anc_cut),
    .filter_aud          (filter_aud),
    .filter_meta         (filter_meta),
    .aud_reserve_en      (aud_reserve_en),
    .aud_reserve_len     (aud_reserve_len),
    .aud_tail            (aud_tail),
    .aud_free_count      (aud_free_count),
    .aud_wr_en           (aud_wr_en),
    .aud_wr_addr         (aud_wr_addr),
    .aud_wr_data         (aud_wr_data),
    .aud_commit_en       (aud_commit_en),
    .aud_commit_len      (aud_commit_len),
    .meta_reserve_en     (meta_reserve_en),
    .meta_reserve_len    (meta_reserve_len),
    .meta_tail           (meta_tail),
    .meta_free_count     (meta_free_count),
    .meta_wr_en          (meta_wr_en),
    .meta_wr_addr        (meta_wr_addr),
    .meta_wr_data        (meta_wr_data),
    .meta_commit_en      (meta_commit_en),
    .meta_commit_len     (meta_commit_len),
    .event_rx_aud        (event_rx_aud),
    .event_rx_meta       (event_rx_meta),
    .event_rx_drop_aud   (event_rx_drop_aud),
    .event_rx_drop_meta  (event_rx_drop_meta),
    .event_rx_cut        (event_rx_cut)
  );

  sdi_fifo u_fifo_aud (
    .clk_video   (clk_video),
    .reset       (reset),
    .reserve_en  (aud_reserve_en),
    .reserve_len (aud_reserve_len),
    .tail        (aud_tail),
    .free_count  (aud_free_count),
    .wr_en       (aud_wr_en),
    .wr_addr     (aud_wr_addr),
    .wr_data     (aud_wr_data),
    .commit_en   (aud_commit_en),
    .commit_len  (aud_commit_len),
    .rd_en       (aud_rd_en),
    .rd_count    (aud_rd_count),
    .rd_data     (aud_rd_data),
    .rd_valid    (aud_rd_valid)
  );

  sdi_fifo u_fifo_meta (
    .clk_video   (clk_video),
    .reset       (reset),
    .reserve_en  (meta_reserve_en),
    .reserve_len (meta_reserve_len),
    .tail        (meta_tail),
    .free_count  (meta_free_count),
    .wr_en       (meta_wr_en),
    .wr_addr     (meta_wr_addr),
    .wr_data     (meta_wr_data),
    .commit_en   (meta_commit_en),
    .commit_len  (meta_commit_len),
    .rd_en       (meta_rd_en),
    .rd_count    (meta_rd_count),
    .rd_data     (meta_rd_data),
    .rd_valid    (meta_rd_valid)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================
  // The link node pushes one word at a time into the insertion FIFO, so
  // every push is reserved, written at the tail and committed at once. The
  // hub holds 256 credits for the FIFO, so the free count is never checked.
  logic [7:0]  ins_tail;
  logic        ins_rd_en;
  logic [31:0] ins_rd_data;
  logic        ins_rd_valid;

  sdi_fifo u_fifo_ins (
    .clk_video   (clk_video),
    .reset       (reset),
    .reserve_en  (ins_push),
    .reserve_len (9'd1),
    .tail        (ins_tail),
    /* verilator lint_off PINCONNECTEMPTY */
    .free_count  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wr_en       (ins_push),
    .wr_addr     (ins_tail),
    .wr_data     (ins_push_data),
    .commit_en   (ins_push),
    .commit_len  (9'd1),
    .rd_en       (ins_rd_en),
    .rd_count    (ins_rd_count),
    .rd_data     (ins_rd_data),
    .rd_valid    (ins_rd_valid)
  );

  logic [19:0] tx_data;
  logic        tx_crc_start;
  logic        tx_crc_enable;
  logic        tx_crc_word0;
  logic        tx_crc_word1;
  logic [19:0] crc_data;

  sdi_tx_insert #(
    .FILTER_ENTRIES (FILTER_ENTRIES)
  ) u_tx_insert (
    .clk_video          (clk_video),
    .reset              (reset),
    .xp_tx_data         (xp_tx_data),
    .filter_table       (filter_table),
    .ctrl_delete_enable (ctrl_delete_enable),
    .ctrl_insert_enable (ctrl_insert_enable),
    .frame_strobe       (frame_strobe),
    .switch_after_a     (switch_after_a),
    .switch_enable_a    (switch_enable_a),
    .switch_after_b     (switch_after_b),
    .switch_enable_b    (switch_enable_b),
    .fifo_rd_en         (ins_rd_en),
    .fifo_rd_count      (ins_rd_count),
    .fifo_rd_data       (ins_rd_data),
    .fifo_rd_valid      (ins_rd_valid),
    .ins_word_freed     (ins_word_freed),
    .status_tx_locked   (status_tx_locked),
    .event_tx_deleted   (event_tx_deleted),
    .event_tx_inserted  (event_tx_inserted),
    .event_tx_dropped   (event_tx_dropped),
    .event_tx_cut       (event_tx_cut),
    .tx_data            (tx_data),
    .tx_crc_start       (tx_crc_start),
    .tx_crc_enable      (tx_crc_enable),
    .tx_crc_word0       (tx_crc_word0),
    .tx_crc_word1       (tx_crc_word1)
  );

  sdi_tx_crc u_tx_crc (
    .clk_video     (clk_video),
    .reset         (reset),
    .tx_data       (tx_data),
    .tx_crc_start  (tx_crc_start),
    .tx_crc_enable (tx_crc_enable),
    .tx_crc_word0  (tx_crc_word0),
    .tx_crc_word1  (tx_crc_word1),
    .crc_data      (crc_data)
  );

  sdi_tx_scramble u_tx_scramble (
    .clk_video  (clk_video),
    .reset      (reset),
    .crc_data   (crc_data),
    .io_tx_data (io_tx_data)
  );

endmodule
