// ============================================================================
// sdi_tx_insert.sv  Transmit packet delete and insert
// ============================================================================

module sdi_tx_insert #(
  parameter int FILTER_ENTRIES = 16
) (
  input  logic                         clk_video,
  input  logic                         reset,
  input  logic [19:0]                  xp_tx_data,
  input  logic [FILTER_ENTRIES*32-1:0] filter_table,
  input  logic                         ctrl_delete_enable,
  input  logic                         ctrl_insert_enable,
  input  logic                         frame_strobe,
  input  logic [11:0]                  switch_after_a,
  input  logic                         switch_enable_a,
  input  logic [11:0]                  switch_after_b,
  input  logic                         switch_enable_b,
  output logic                         fifo_rd_en,
  input  logic [8:0]                   fifo_rd_count,
  input  logic [31:0]                  fifo_rd_data,
  input  logic                         fifo_rd_valid,
  output logic                         ins_word_freed,
  output logic                         status_tx_locked,
  output logic [1:0]                   event_tx_deleted,
  output logic [1:0]                   event_tx_inserted,
  output logic [1:0]                   event_tx_dropped,
  output logic [1:0]                   event_tx_cut,
  output logic [19:0]                  tx_data,
  output logic                         tx_crc_start,
  output logic                         tx_crc_enable,
  output logic                         tx_crc_word0,
  output logic                         tx_crc_word1
);

  // ---- Input register --------------------------------------------------------
  logic [19:0] xp_word;

  always_ff @(posedge clk_video) begin
    xp_word <= xp_tx_data;
  end

  // ---- Line timing -----------------------------------------------------------
  logic        trs_y;
  logic        trs_c;
  logic        space_open;
  logic        space_vanc;
  logic [11:0] room_next;
  logic [11:0] hanc_size;
  logic [11:0] vanc_size;
  logic        crc_start;
  logic        crc_enable;
  logic        crc_word0;
  logic        crc_word1;
  logic        keep_out;

  sdi_tx_timing u_timing (
    .clk_video       (clk_video),
    .reset           (reset),
    .y_trs           (trs_y),
    .c_trs           (trs_c),
    .y_vbit          (xp_word[17]),
    .y_hbit          (xp_word[16]),
    .y_word          (xp_word[19:10]),
    .switch_after_a  (switch_after_a),
    .switch_enable_a (switch_enable_a),
    .switch_after_b  (switch_after_b),
    .switch_enable_b (switch_enable_b),
    .keep_out        (keep_out),
    .space_open      (space_open),
    .space_vanc      (space_vanc),
    .room_next       (room_next),
    .hanc_size       (hanc_size),
    .vanc_size       (vanc_size),
    .locked          (status_tx_locked),
    .crc_start       (crc_start),
    .crc_enable      (crc_enable),
    .crc_word0       (crc_word0),
    .crc_word1       (crc_word1)
  );

  // ---- Insertion queue -------------------------------------------------------
  logic       insert_go_y;
  logic       insert_go_c;
  logic       cut_y;
  logic       cut_c;
  logic       offer_y;
  logic       offer_c;
  logic       emit_here_y;
  logic       emit_here_c;
  logic [9:0] emit_word;
  logic       emit_cs;
  logic       emit_sum_start;
  logic       emit_sum_add;
  logic       inserted;
  logic       dropped;

  sdi_tx_queue u_queue (
    .clk_video          (clk_video),
    .reset              (reset),
    .ctrl_insert_enable (ctrl_insert_enable),
    .frame_strobe       (frame_strobe),
    .fifo_rd_en         (fifo_rd_en),
    .fifo_rd_count      (fifo_rd_count),
    .fifo_rd_data       (fifo_rd_data),
    .fifo_rd_valid      (fifo_rd_valid),
    .ins_word_freed     (ins_word_freed),
    .locked             (status_tx_locked),
    .keep_out           (keep_out),
    .space_vanc         (space_vanc),
    .room_next          (room_next),
    .hanc_size          (hanc_size),
    .vanc_size          (vanc_size),
    .insert_go_y        (insert_go_y),
    .insert_go_c        (insert_go_c),
    .cut_y              (cut_y),
    .cut_c              (cut_c),
    .offer_y            (offer_y),
    .offer_c            (offer_c),
    .emit_here_y        (emit_here_y),
    .emit_here_c        (emit_here_c),
    .emit_word          (emit_word),
    .emit_cs            (emit_cs),
    .emit_sum_start     (emit_sum_start),
    .emit_sum_add       (emit_sum_add),
    .inserted           (inserted),
    .dropped            (dropped)
  );

  // ---- Streams ---------------------------------------------------------------
  logic deleted_y;
  logic deleted_c;

  sdi_tx_stream #(
    .ENTRIES  (FILTER_ENTRIES),
    .STREAM_Y (1'b1)
  ) u_stream_y (
    .clk_video          (clk_video),
    .reset              (reset),
    .in_word            (xp_word[19:10]),
    .filter_table       (filter_table),
    .ctrl_delete_enable (ctrl_delete_enable),
    .space_open         (space_open),
    .offer              (offer_y),
    .emit_here          (emit_here_y),
    .emit_word          (emit_word),
    .emit_cs            (emit_cs),
    .emit_sum_start     (emit_sum_start),
    .emit_sum_add       (emit_sum_add),
    .trs_here           (trs_y),
    .insert_go          (insert_go_y),
    .cut                (cut_y),
    .deleted            (deleted_y),
    .out_word           (tx_data[19:10])
  );

  sdi_tx_stream #(
    .ENTRIES  (FILTER_ENTRIES),
    .STREAM_Y (1'b0)
  ) u_stream_c (
    .clk_video          (clk_video),
    .reset              (reset),
    .in_word            (xp_word[9:0]),
    .filter_table       (filter_table),
    .ctrl_delete_enable (ctrl_delete_enable),
    .space_open         (space_open),
    .offer              (offer_c),
    .emit_here          (emit_here_c),
    .emit_word          (emit_word),
    .emit_cs            (emit_cs),
    .emit_sum_start     (emit_sum_start),
    .emit_sum_add       (emit_sum_add),
    .trs_here           (trs_c),
    .insert_go          (insert_go_c),
    .cut                (cut_c),
    .deleted            (deleted_c),
    .out_word           (tx_data[9:0])
  );

  // ---- CRC marks through decide and replace ----------------------------------
  logic [3:0] crc_decide;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      crc_decide    <= 4'd0;
      tx_crc_start  <= 1'b0;
      tx_crc_enable <= 1'b0;
      tx_crc_word0  <= 1'b0;
      tx_crc_word1  <= 1'b0;
    end else begin
      crc_decide    <= {crc_word1, crc_word0, crc_enable, crc_start};
      tx_crc_start  <= crc_decide[0];
      tx_crc_enable <= crc_decide[1];
      tx_crc_word0  <= crc_decide[2];
      tx_crc_word1  <= crc_decide[3];
    end
  end

  // ---- Events ----------------------------------------------------------------
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      event_tx_deleted  <= 2'd0;
      event_tx_inserted <= 2'd0;
      event_tx_dropped  <= 2'd0;
      event_tx_cut      <= 2'd0;
    end else begin
      event_tx_deleted  <= {1'b0, deleted_y} + {1'b0, deleted_c};
      event_tx_inserted <= {1'b0, inserted};
      event_tx_dropped  <= {1'b0, dropped};
      event_tx_cut      <= {1'b0, cut_y | cut_c};
    end
  end

endmodule
