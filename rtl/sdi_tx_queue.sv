// ============================================================================
// sdi_tx_queue.sv  Insertion FIFO head packet and word sequencer
// ============================================================================

module sdi_tx_queue (
  input  logic        clk_video,
  input  logic        reset,
  input  logic        ctrl_insert_enable,
  input  logic        frame_strobe,
  output logic        fifo_rd_en,
  input  logic [8:0]  fifo_rd_count,
  input  logic [31:0] fifo_rd_data,
  input  logic        fifo_rd_valid,
  output logic        ins_word_freed,
  input  logic        locked,
  input  logic        keep_out,
  input  logic        space_vanc,
  input  logic [11:0] room_next,
  input  logic [11:0] hanc_size,
  input  logic [11:0] vanc_size,
  input  logic        insert_go_y,
  input  logic        insert_go_c,
  input  logic        cut_y,
  input  logic        cut_c,
  output logic        offer_y,
  output logic        offer_c,
  output logic        emit_here_y,
  output logic        emit_here_c,
  output logic [9:0]  emit_word,
  output logic        emit_cs,
  output logic        emit_sum_start,
  output logic        emit_sum_add,
  output logic        inserted,
  output logic        dropped
);

  function automatic logic [9:0] with_parity(input logic [7:0] value);
    return {~(^value), ^value, value};
  endfunction

  // ---- Registers -------------------------------------------------------------
  logic        head_valid;
  logic        head_stream;
  logic [1:0]  head_region;
  logic [7:0]  head_did;
  logic [7:0]  head_sdid;
  logic [7:0]  head_dc;
  logic [8:0]  head_length;
  logic        head_ready;
  logic        head_fits;
  logic        head_oversize;
  logic        frame_seen;
  logic        frame_carry;
  logic [1:0]  header_pipe;
  logic [7:0]  words_unread;
  logic        emit_header;
  logic        emit_payload;
  logic        emit_stream;
  logic [2:0]  emit_pos;
  logic [7:0]  emit_left;
  logic [1:0]  emit_select;
  logic [29:0] payload_word;

  // ---- FIFO reads ------------------------------------------------------------
  // Data words are read three cycles before their first UDW is sent, at the
  // DID and then at the first UDW of each word. The next header is read once
  // the packet's words are all read and its DID, SDID and DC have left the
  // head registers.
  logic emit_active;
  logic emit_slot;
  logic data_request;
  logic header_request;
  logic header_arrives;

  assign emit_active    = emit_header | emit_payload;
  assign emit_slot      = (emit_header & (emit_pos == 3'd3)) | (emit_payload & (emit_left != 8'd0) & (emit_select == 2'd0));
  assign data_request   = (words_unread != 8'd0) & ~head_valid & (~emit_active | emit_slot);
  assign header_request = ~head_valid & (header_pipe == 2'd0) & (words_unread == 8'd0) & ~(emit_header & (emit_pos < 3'd3));
  assign fifo_rd_en     = (data_request | header_request) & (fifo_rd_count != 9'd0);
  assign header_arrives = fifo_rd_valid & header_pipe[1];

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      header_pipe    <= 2'd0;
      words_unread   <= 8'd0;
      ins_word_freed <= 1'b0;
    end else begin
      header_pipe    <= {header_pipe[0], fifo_rd_en & header_request};
      ins_word_freed <= fifo_rd_en;
      if (header_arrives) begin
        words_unread <= fifo_rd_data[7:0];
      end else if (fifo_rd_en & data_request) begin
        words_unread <= (words_unread > 8'd3) ? words_unread - 8'd3 : 8'd0;
      end
    end
  end

  always_ff @(posedge clk_video) begin
    if (header_arrives) begin
      head_stream <= fifo_rd_data[31];
      head_region <= fifo_rd_data[30:29];
      head_did    <= fifo_rd_data[23:16];
      head_sdid   <= fifo_rd_data[15:8];
      head_dc     <= fifo_rd_data[7:0];
      head_length <= {1'b0, fifo_rd_data[7:0]} + 9'd7;
    end
    if (fifo_rd_valid & ~header_pipe[1]) begin
      payload_word <= fifo_rd_data[29:0];
    end
  end

  // ---- Head packet -----------------------------------------------------------
  logic start;
  logic drop;
  logic frame_drop;
  logic queued_behind;
  logic region_ok;
  logic offer;
  logic [9:0] ready_words;
  logic too_long;

  assign start = insert_go_y | insert_go_c;
  assign frame_drop = head_valid & ~start & frame_strobe & frame_seen;
  assign drop       = frame_drop | (head_valid & ~start & ((head_region == 2'd3) | head_oversize));

  assign region_ok = space_vanc ? (head_region[0] ^ head_region[1]) : ~head_region[0];
  assign offer     = head_valid & head_ready & head_fits & locked & ctrl_insert_enable & ~keep_out & ~emit_active & region_ok;
  assign offer_y   = offer & head_stream;
  assign offer_c   = offer & ~head_stream;

  assign ready_words   = {fifo_rd_count, 1'b0} + {1'b0, fifo_rd_count};
  assign queued_behind = ready_words >= {2'd0, words_unread} + 10'd3;

  always_comb begin
    too_long = 1'b0;
    case (head_region)
      2'd0:    too_long = {3'd0, head_length} > hanc_size;
      2'd1:    too_long = {3'd0, head_length} > vanc_size;
      default: too_long = ({3'd0, head_length} > hanc_size) & ({3'd0, head_length} > vanc_size);
    endcase
  end

  // The ready, fit and size flags are computed from the head one cycle
  // earlier, so they stay low in the first cycle of a new head.
  //
  // A head is dropped at the second frame strobe that it waits through. When
  // the strobe that drops it finds the next packet already queued, that
  // packet counts the strobe as its first, so that packets which never fit
  // leave at one per frame and each has had one whole frame at the head.
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      head_valid    <= 1'b0;
      head_ready    <= 1'b0;
      head_fits     <= 1'b0;
      head_oversize <= 1'b0;
      frame_seen    <= 1'b0;
      frame_carry   <= 1'b0;
    end else begin
      head_ready    <= head_valid & (ready_words >= {2'd0, head_dc});
      head_fits     <= head_valid & (room_next >= {3'd0, head_length});
      head_oversize <= head_valid & locked & too_long;
      if (header_arrives) begin
        head_valid  <= 1'b1;
        frame_seen  <= frame_carry;
        frame_carry <= 1'b0;
      end else if (start | drop) begin
        head_valid  <= 1'b0;
        frame_carry <= frame_drop & queued_behind;
      end else if (head_valid & frame_strobe) begin
        frame_seen <= 1'b1;
      end
    end
  end

  // ---- Word sequencer --------------------------------------------------------
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      emit_header  <= 1'b0;
      emit_payload <= 1'b0;
      emit_stream  <= 1'b0;
      emit_pos     <= 3'd0;
      emit_left    <= 8'd0;
      emit_select  <= 2'd0;
    end else if (cut_y | cut_c) begin
      emit_header  <= 1'b0;
      emit_payload <= 1'b0;
    end else if (emit_header) begin
      emit_pos <= emit_pos + 3'd1;
      if (emit_pos == 3'd5) begin
        emit_header  <= 1'b0;
        emit_payload <= 1'b1;
      end
    end else if (emit_payload) begin
      if (emit_left == 8'd0) begin
        emit_payload <= 1'b0;
      end else begin
        emit_left   <= emit_left - 8'd1;
        emit_select <= (emit_select == 2'd2) ? 2'd0 : emit_select + 2'd1;
      end
    end else if (start) begin
      emit_header <= 1'b1;
      emit_stream <= insert_go_y;
      emit_pos    <= 3'd1;
      emit_left   <= head_dc;
      emit_select <= 2'd0;
    end
  end

  assign emit_here_y    = emit_active & emit_stream;
  assign emit_here_c    = emit_active & ~emit_stream;
  assign emit_cs        = emit_payload & (emit_left == 8'd0);
  assign emit_sum_start = emit_header & (emit_pos == 3'd3);
  assign emit_sum_add   = (emit_header & emit_pos[2]) | (emit_payload & (emit_left != 8'd0));

  always_comb begin
    emit_word = 10'h3FF;
    if (emit_payload) begin
      case (emit_select)
        2'd0:    emit_word = payload_word[9:0];
        2'd1:    emit_word = payload_word[19:10];
        default: emit_word = payload_word[29:20];
      endcase
    end else begin
      case (emit_pos)
        3'd3:    emit_word = with_parity(head_did);
        3'd4:    emit_word = with_parity(head_sdid);
        3'd5:    emit_word = with_parity(head_dc);
        default: emit_word = 10'h3FF;
      endcase
    end
  end

  assign inserted = start;
  assign dropped  = drop;

endmodule
