// ============================================================================
// sdi_link_node.sv  Hub link node with far-port forwarding
// ============================================================================

module sdi_link_node
  import sdi_pkg::*;
(
  input  logic                clk_video,
  input  logic                test_mode,
  input  logic [1:0]          port_id,

  // ---- Link edges ----------------------------------------------------------
  input  logic [UP_WIDTH-1:0] lk_w_up_i,
  output logic [UP_WIDTH-1:0] lk_w_up_o,
  input  logic [DN_WIDTH-1:0] lk_w_dn_i,
  output logic [DN_WIDTH-1:0] lk_w_dn_o,
  input  logic [UP_WIDTH-1:0] lk_e_up_i,
  output logic [UP_WIDTH-1:0] lk_e_up_o,
  input  logic [DN_WIDTH-1:0] lk_e_dn_i,
  output logic [DN_WIDTH-1:0] lk_e_dn_o,

  // ---- Partition reset and strobes -----------------------------------------
  output logic                reset,
  output logic                line_strobe,
  output logic                frame_strobe,

  // ---- Register access -----------------------------------------------------
  output logic                req_valid,
  output logic                req_write,
  output logic [9:0]          req_addr,
  output logic [31:0]         req_data,
  input  logic                rsp_valid,
  input  logic [31:0]         rsp_data,

  // ---- Receive FIFO read ports ---------------------------------------------
  output logic                aud_rd_en,
  input  logic [8:0]          aud_rd_count,
  input  logic [31:0]         aud_rd_data,
  input  logic                aud_rd_valid,
  output logic                meta_rd_en,
  input  logic [8:0]          meta_rd_count,
  input  logic [31:0]         meta_rd_data,
  input  logic                meta_rd_valid,

  // ---- Insertion FIFO ------------------------------------------------------
  output logic                ins_push,
  output logic [31:0]         ins_push_data,
  input  logic                ins_word_freed
);

  // ==========================================================================
  // Strap decode
  // ==========================================================================
  logic       hub_west;
  logic       near;
  logic [1:0] far_port;

  assign hub_west = port_id[1];
  assign near     = port_id[1] ^ port_id[0];
  assign far_port = {port_id[1], ~port_id[0]};

  // ==========================================================================
  // Down direction
  // ==========================================================================
  logic [DN_WIDTH-1:0] dn_in;
  logic                dn_ins_own;
  logic                dn_req_own;
  logic                dn_ecr_own;

  assign dn_in      = hub_west ? lk_w_dn_i : lk_e_dn_i;
  assign dn_ins_own = dn_in[DN_INS_PORT+:2] == port_id;
  assign dn_req_own = dn_in[DN_REQ_PORT+:2] == port_id;
  assign dn_ecr_own = dn_in[DN_ECR_PORT+:2] == port_id;

  // ---- Sideband capture ----------------------------------------------------
  // These registers have no reset because they carry the reset itself.
  logic sb_line_q;
  logic sb_frame_q;
  logic sb_reset_q;
  logic sb_line_delay;
  logic sb_frame_delay;
  logic sb_reset_delay;

  always_ff @(posedge clk_video) begin
    sb_line_q      <= dn_in[DN_SB_LINE];
    sb_frame_q     <= dn_in[DN_SB_FRAME];
    sb_reset_q     <= dn_in[DN_SB_RESET];
    sb_line_delay  <= sb_line_q;
    sb_frame_delay <= sb_frame_q;
    sb_reset_delay <= sb_reset_q;
  end

  // A near port takes its own copy one register later than the far port
  // that it feeds, so all four ports see a strobe in the same cycle.
  assign line_strobe  = near ? sb_line_delay : sb_line_q;
  assign frame_strobe = near ? sb_frame_delay : sb_frame_q;
  assign reset        = (near ? sb_reset_delay : sb_reset_q) & ~test_mode;

  // ---- Valid capture -------------------------------------------------------
  logic ins_own_q;
  logic ins_far_q;
  logic req_own_q;
  logic req_far_q;
  logic ecr_own_q;
  logic ecr_far_q;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      ins_own_q <= 1'b0;
      ins_far_q <= 1'b0;
      req_own_q <= 1'b0;
      req_far_q <= 1'b0;
      ecr_own_q <= 1'b0;
      ecr_far_q <= 1'b0;
    end else begin
      ins_own_q <= dn_in[DN_INS_VALID] & dn_ins_own;
      ins_far_q <= dn_in[DN_INS_VALID] & ~dn_ins_own & near;
      req_own_q <= dn_in[DN_REQ_VALID] & dn_req_own;
      req_far_q <= dn_in[DN_REQ_VALID] & ~dn_req_own & near;
      ecr_own_q <= dn_in[DN_ECR_VALID] & dn_ecr_own;
      ecr_far_q <= dn_in[DN_ECR_VALID] & ~dn_ecr_own & near;
    end
  end

  // ---- Field capture -------------------------------------------------------
  logic [31:0] ins_data_q;
  logic        ins_last_q;
  logic [1:0]  ins_port_q;
  logic        req_write_q;
  logic [1:0]  req_port_q;
  logic [9:0]  req_addr_q;
  logic [31:0] req_data_q;
  logic [1:0]  ecr_port_q;
  logic [1:0]  ecr_count_q;

  always_ff @(posedge clk_video) begin
    ins_data_q  <= dn_in[DN_INS_DATA+:32];
    ins_last_q  <= dn_in[DN_INS_LAST];
    ins_port_q  <= dn_in[DN_INS_PORT+:2];
    req_write_q <= dn_in[DN_REQ_WRITE];
    req_port_q  <= dn_in[DN_REQ_PORT+:2];
    req_addr_q  <= dn_in[DN_REQ_ADDR+:10];
    req_data_q  <= dn_in[DN_REQ_DATA+:32];
    ecr_port_q  <= dn_in[DN_ECR_PORT+:2];
    ecr_count_q <= dn_in[DN_ECR_COUNT+:2];
  end

  // ---- Own traffic ---------------------------------------------------------
  // An insert word takes one more register before the FIFO, so that the
  // hold repair at the SRAM data pins stays off the far-port output.
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      ins_push <= 1'b0;
    end else begin
      ins_push <= ins_own_q;
    end
  end

  always_ff @(posedge clk_video) begin
    ins_push_data <= ins_data_q;
  end

  assign req_valid     = req_own_q;
  assign req_write     = req_write_q;
  assign req_addr      = req_addr_q;
  assign req_data      = req_data_q;

  // ---- Forwarding to the far port ------------------------------------------
  // Sent straight from the capture registers, so the far port captures the
  // strobes in cycle 4.
  logic [DN_WIDTH-1:0] dn_forward;

  always_comb begin
    dn_forward[DN_INS_VALID]       = ins_far_q;
    dn_forward[DN_INS_DATA+:32]    = ins_data_q;
    dn_forward[DN_INS_LAST]        = ins_last_q;
    dn_forward[DN_INS_PORT+:2]     = ins_port_q;
    dn_forward[DN_REQ_VALID]       = req_far_q;
    dn_forward[DN_REQ_WRITE]       = req_write_q;
    dn_forward[DN_REQ_PORT+:2]     = req_port_q;
    dn_forward[DN_REQ_ADDR+:10]    = req_addr_q;
    dn_forward[DN_REQ_DATA+:32]    = req_data_q;
    dn_forward[DN_ECR_VALID]       = ecr_far_q;
    dn_forward[DN_ECR_PORT+:2]     = ecr_port_q;
    dn_forward[DN_ECR_COUNT+:2]    = ecr_count_q;
    dn_forward[DN_SB_LINE]         = sb_line_q;
    dn_forward[DN_SB_FRAME]        = sb_frame_q;
    dn_forward[DN_SB_RESET]        = sb_reset_q;
  end

  assign lk_w_dn_o = (near & ~hub_west) ? dn_forward : '0;
  assign lk_e_dn_o = (near & hub_west) ? dn_forward : '0;

  // ==========================================================================
  // Up direction, far-port capture
  // ==========================================================================
  logic [UP_WIDTH-1:0] up_in;
  logic                far_ext_valid_q;
  logic                far_rsp_valid_q;
  logic                far_icr_valid_q;
  logic [31:0]         far_ext_data_q;
  logic                far_ext_last_q;
  logic [31:0]         far_rsp_data_q;

  assign up_in = hub_west ? lk_e_up_i : lk_w_up_i;

  // Words and credits are taken only from the far port, whose number the
  // output then restores, so the port fields need no register.
  logic up_ext_far;
  logic up_icr_far;

  assign up_ext_far = near & (up_in[UP_EXT_PORT+:2] == far_port);
  assign up_icr_far = near & (up_in[UP_ICR_PORT+:2] == far_port);

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      far_ext_valid_q <= 1'b0;
      far_rsp_valid_q <= 1'b0;
      far_icr_valid_q <= 1'b0;
    end else begin
      far_ext_valid_q <= up_in[UP_EXT_VALID] & up_ext_far;
      far_rsp_valid_q <= up_in[UP_RSP_VALID] & near;
      far_icr_valid_q <= up_in[UP_ICR_VALID] & up_icr_far;
    end
  end

  always_ff @(posedge clk_video) begin
    far_ext_data_q <= up_in[UP_EXT_DATA+:32];
    far_ext_last_q <= up_in[UP_EXT_LAST];
    far_rsp_data_q <= up_in[UP_RSP_DATA+:32];
  end

  // ---- Far word buffer -----------------------------------------------------
  // Every far word already holds one of the far port's 16 credits at the
  // hub, so the buffer never holds more than 16 words.
  localparam int FAR_DEPTH = EXT_CREDITS;

  logic [FAR_DEPTH-1:0][32:0] far_words;
  logic [3:0]                 far_wr_ptr;
  logic [3:0]                 far_rd_ptr;
  logic [4:0]                 far_count;
  logic                       far_pop;
  logic                       far_busy;

  always_ff @(posedge clk_video) begin
    if (far_ext_valid_q) begin
      far_words[far_wr_ptr] <= {far_ext_last_q, far_ext_data_q};
    end
  end

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      far_wr_ptr <= '0;
      far_rd_ptr <= '0;
      far_count  <= '0;
    end else begin
      if (far_ext_valid_q) begin
        far_wr_ptr <= far_wr_ptr + 4'd1;
      end
      if (far_pop) begin
        far_rd_ptr <= far_rd_ptr + 4'd1;
      end
      far_count <= far_count + 5'(far_ext_valid_q) - 5'(far_pop);
    end
  end

  assign far_busy = (far_count != 5'd0) | far_ext_valid_q;

  logic [32:0] far_head;

  assign far_head = far_words[far_rd_ptr];

  // ==========================================================================
  // Up direction, own extraction
  // ==========================================================================
  // A span is read as header 0, header 1 and the data words. Header 0 returns
  // two cycles after its read, so the data words wait for its DC, which
  // gives the span length, and for its bad bit.
  localparam logic [1:0] STAGE_H0   = 2'd0;
  localparam logic [1:0] STAGE_H1   = 2'd1;
  localparam logic [1:0] STAGE_DATA = 2'd2;

  logic [1:0] stage;
  logic       span_meta;
  logic       last_meta;
  logic       dc_known;
  logic       bad_q;
  logic [7:0] dc_q;
  logic [8:0] next_udw;
  logic [4:0] credits;
  logic       own_issued_q;

  // ---- Read decision -------------------------------------------------------
  logic       aud_ready;
  logic       meta_ready;
  logic       choose_meta;
  logic       read_meta;
  logic       source_ready;
  logic       credit_ok;
  logic       slot_ok;
  logic       known_bad;
  logic       data_last;
  logic       read_en;
  logic       read_send;
  logic       read_h0;
  logic       read_last;

  assign aud_ready    = aud_rd_count != 9'd0;
  assign meta_ready   = meta_rd_count != 9'd0;
  assign choose_meta  = meta_ready & (~last_meta | ~aud_ready);
  assign read_meta    = (stage == STAGE_H0) ? choose_meta : span_meta;
  assign source_ready = read_meta ? meta_ready : aud_ready;
  assign credit_ok    = credits != 5'd0;
  assign slot_ok      = ~own_issued_q | ~far_busy;
  assign known_bad    = dc_known & bad_q;
  assign data_last    = {1'b0, dc_q} < next_udw + 9'd3;

  always_comb begin
    case (stage)
      STAGE_H0: begin
        read_send = 1'b1;
        read_en   = source_ready & credit_ok & slot_ok;
      end
      STAGE_H1: begin
        read_send = ~known_bad;
        read_en   = source_ready & (known_bad | (credit_ok & slot_ok));
      end
      default: begin
        read_send = ~bad_q;
        read_en   = source_ready & dc_known & (bad_q | (credit_ok & slot_ok));
      end
    endcase
  end

  assign read_h0    = stage == STAGE_H0;
  assign read_last  = (stage == STAGE_DATA) & data_last;
  assign aud_rd_en  = read_en & ~read_meta;
  assign meta_rd_en = read_en & read_meta;

  // ---- Span state ----------------------------------------------------------
  logic        arrive;
  logic [31:0] arrive_data;
  logic        tag1_h0;
  logic        tag1_send;
  logic        tag1_last;
  logic        tag2_h0;
  logic        tag2_send;
  logic        tag2_last;

  assign arrive      = aud_rd_valid | meta_rd_valid;
  assign arrive_data = meta_rd_valid ? meta_rd_data : aud_rd_data;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      stage     <= STAGE_H0;
      span_meta <= 1'b0;
      last_meta <= 1'b1;
      next_udw  <= '0;
    end else if (read_en) begin
      case (stage)
        STAGE_H0: begin
          stage     <= STAGE_H1;
          span_meta <= read_meta;
          next_udw  <= '0;
        end
        STAGE_H1: begin
          stage <= STAGE_DATA;
        end
        default: begin
          next_udw <= next_udw + 9'd3;
          if (data_last) begin
            stage     <= STAGE_H0;
            last_meta <= span_meta;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      dc_known <= 1'b0;
      bad_q    <= 1'b0;
    end else if (arrive & tag2_h0) begin
      dc_known <= 1'b1;
      bad_q    <= arrive_data[31];
    end else if (read_en & read_h0) begin
      dc_known <= 1'b0;
    end
  end

  always_ff @(posedge clk_video) begin
    if (arrive & tag2_h0) begin
      dc_q <= arrive_data[7:0];
    end
  end

  // ---- Read tags, aligned with the read data -------------------------------
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      tag1_h0   <= 1'b0;
      tag1_send <= 1'b0;
      tag1_last <= 1'b0;
      tag2_h0   <= 1'b0;
      tag2_send <= 1'b0;
      tag2_last <= 1'b0;
    end else begin
      tag1_h0   <= read_en & read_h0;
      tag1_send <= read_en & read_send;
      tag1_last <= read_en & read_last;
      tag2_h0   <= tag1_h0;
      tag2_send <= tag1_send;
      tag2_last <= tag1_last;
    end
  end

  // ---- Own word and credits ------------------------------------------------
  logic own_drop;
  logic own_word;
  logic refund;

  assign own_drop = tag2_h0 ? arrive_data[31] : bad_q;
  assign own_word = arrive & tag2_send & ~own_drop;
  assign refund   = arrive & tag2_send & own_drop;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      credits      <= 5'(EXT_CREDITS);
      own_issued_q <= 1'b0;
    end else begin
      credits      <= credits - 5'(read_en & read_send) + 5'(refund) + (ecr_own_q ? 5'(ecr_count_q) : 5'd0);
      own_issued_q <= read_en & read_send;
    end
  end

  // ---- Extract slot --------------------------------------------------------
  // An own word always has its slot, because its read was only issued when
  // the slot was free. A far word takes every other slot.
  assign far_pop = ~own_word & (far_count != 5'd0);

  logic        ext_valid_d;
  logic [31:0] ext_data_d;
  logic        ext_last_d;
  logic [1:0]  ext_port_d;

  always_comb begin
    ext_valid_d = own_word | far_pop;
    ext_data_d  = far_head[31:0];
    ext_last_d  = far_head[32];
    ext_port_d  = far_port;
    if (own_word) begin
      ext_data_d = arrive_data;
      ext_last_d = tag2_last;
      ext_port_d = port_id;
    end
  end

  // ---- Insertion credits ---------------------------------------------------
  // A far credit goes first. Own credits that meet it wait in a counter,
  // which never exceeds the 256 words of the own insertion FIFO.
  logic [8:0] icr_pending;
  logic       own_icr;
  logic       icr_valid_d;
  logic [1:0] icr_port_d;

  assign own_icr     = ~far_icr_valid_q & (ins_word_freed | (icr_pending != 9'd0));
  assign icr_valid_d = far_icr_valid_q | own_icr;
  assign icr_port_d  = far_icr_valid_q ? far_port : port_id;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      icr_pending <= '0;
    end else begin
      icr_pending <= icr_pending + 9'(ins_word_freed) - 9'(own_icr);
    end
  end

  // ---- Up register ---------------------------------------------------------
  logic        up_ext_valid;
  logic        up_rsp_valid;
  logic        up_icr_valid;
  logic [31:0] up_ext_data;
  logic        up_ext_last;
  logic [1:0]  up_ext_port;
  logic [31:0] up_rsp_data;
  logic [1:0]  up_icr_port;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      up_ext_valid <= 1'b0;
      up_rsp_valid <= 1'b0;
      up_icr_valid <= 1'b0;
    end else begin
      up_ext_valid <= ext_valid_d;
      up_rsp_valid <= rsp_valid | far_rsp_valid_q;
      up_icr_valid <= icr_valid_d;
    end
  end

  // Own and far responses never meet, since one request is in flight.
  always_ff @(posedge clk_video) begin
    up_ext_data <= ext_data_d;
    up_ext_last <= ext_last_d;
    up_ext_port <= ext_port_d;
    up_rsp_data <= rsp_valid ? rsp_data : far_rsp_data_q;
    up_icr_port <= icr_port_d;
  end

  logic [UP_WIDTH-1:0] up_bundle;

  always_comb begin
    up_bundle[UP_EXT_VALID]    = up_ext_valid;
    up_bundle[UP_EXT_DATA+:32] = up_ext_data;
    up_bundle[UP_EXT_LAST]     = up_ext_last;
    up_bundle[UP_EXT_PORT+:2]  = up_ext_port;
    up_bundle[UP_RSP_VALID]    = up_rsp_valid;
    up_bundle[UP_RSP_DATA+:32] = up_rsp_data;
    up_bundle[UP_ICR_VALID]    = up_icr_valid;
    up_bundle[UP_ICR_PORT+:2]  = up_icr_port;
  end

  assign lk_w_up_o = hub_west ? up_bundle : '0;
  assign lk_e_up_o = hub_west ? '0 : up_bundle;

endmodule
