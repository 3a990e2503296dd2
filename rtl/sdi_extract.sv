// ============================================================================
// sdi_extract.sv  Packet extraction into the receive FIFOs
// ============================================================================

module sdi_extract (
  input  logic            clk_video,
  input  logic            reset,
  input  logic [1:0]      port_id,
  input  logic            ctrl_extract_enable,
  input  logic [11:0]     word_count,
  input  logic [11:0]     line_count,
  input  logic [10:0]     line_y,
  input  logic [10:0]     line_c,

  input  logic [1:0]      anc_start,
  input  logic [1:0][7:0] anc_did,
  input  logic [1:0][7:0] anc_sdid,
  input  logic [1:0]      anc_dc_valid,
  input  logic [1:0][7:0] anc_dc,
  input  logic [1:0][6:0] anc_span,
  input  logic [1:0]      anc_data_valid,
  input  logic [1:0][9:0] anc_data,
  input  logic [1:0]      anc_data_last,
  input  logic [1:0]      anc_checksum_error,
  input  logic [1:0]      anc_cut,
  input  logic [1:0]      filter_aud,
  input  logic [1:0]      filter_meta,

  output logic            aud_reserve_en,
  output logic [8:0]      aud_reserve_len,
  input  logic [7:0]      aud_tail,
  input  logic [8:0]      aud_free_count,
  output logic            aud_wr_en,
  output logic [7:0]      aud_wr_addr,
  output logic [31:0]     aud_wr_data,
  output logic            aud_commit_en,
  output logic [8:0]      aud_commit_len,

  output logic            meta_reserve_en,
  output logic [8:0]      meta_reserve_len,
  input  logic [7:0]      meta_tail,
  input  logic [8:0]      meta_free_count,
  output logic            meta_wr_en,
  output logic [7:0]      meta_wr_addr,
  output logic [31:0]     meta_wr_data,
  output logic            meta_commit_en,
  output logic [8:0]      meta_commit_len,

  output logic [1:0]      event_rx_aud,
  output logic [1:0]      event_rx_meta,
  output logic [1:0]      event_rx_drop_aud,
  output logic [1:0]      event_rx_drop_meta,
  output logic [1:0]      event_rx_cut
);

  // Streams are indexed 1 for Y and 0 for C, FIFOs 0 for audio and 1 for
  // metadata. Each stream fills its own span through a three-entry write
  // queue, and the two queues share each FIFO's write port.

  // A stream queues at most four words in four cycles (two data words, then
  // both headers) and then none for at least four cycles, while round robin
  // gives it at least every other write slot. Three entries are the most it
  // can hold, for every mix of packet lengths and both arbitration phases.
  localparam int QUEUE_DEPTH = 3;

  // ---- FIFO ports as arrays --------------------------------------------------
  logic [1:0][7:0]  fifo_tail;
  logic [1:0][8:0]  fifo_free;
  logic [1:0]       reserve_en;
  logic [1:0][8:0]  reserve_len;
  logic [1:0]       wr_en;
  logic [1:0][7:0]  wr_addr;
  logic [1:0][31:0] wr_data;
  logic [1:0]       commit_en;
  logic [1:0][8:0]  commit_len;

  assign fifo_tail = {meta_tail, aud_tail};
  assign fifo_free = {meta_free_count, aud_free_count};

  assign aud_reserve_en   = reserve_en[0];
  assign aud_reserve_len  = reserve_len[0];
  assign aud_wr_en        = wr_en[0];
  assign aud_wr_addr      = wr_addr[0];
  assign aud_wr_data      = wr_data[0];
  assign aud_commit_en    = commit_en[0];
  assign aud_commit_len   = commit_len[0];
  assign meta_reserve_en  = reserve_en[1];
  assign meta_reserve_len = reserve_len[1];
  assign meta_wr_en       = wr_en[1];
  assign meta_wr_addr     = wr_addr[1];
  assign meta_wr_data     = wr_data[1];
  assign meta_commit_en   = commit_en[1];
  assign meta_commit_len  = commit_len[1];

  // ---- Timer at the first ADF word -------------------------------------------
  // The first ADF word reaches this unit three cycles after it was on
  // xp_rx_data (parser and data delay), so the timer is delayed to match.
  // Header 1 is queued first, in the same cycle in which the next packet's
  // first ADF word may overwrite the captured value, so it still reads the
  // old one.
  logic [2:0][23:0] timer_delay;
  logic [1:0]       start_delayed;
  logic [1:0][23:0] head_time;

  always_ff @(posedge clk_video) begin
    timer_delay <= {timer_delay[1:0], word_count, line_count};
    for (int s = 0; s < 2; s++) begin
      if (start_delayed[s]) begin
        head_time[s] <= timer_delay[2];
      end
    end
  end

  // ---- Reservation -----------------------------------------------------------
  // When Y and C want the same FIFO in one cycle, Y reserves first and C
  // reserves in the next cycle from its held DC and span.
  logic [1:0]       want;
  logic [1:0]       want_meta;
  logic             conflict;
  logic             defer_valid;
  logic             defer_meta;
  logic [1:0]       request;
  logic [1:0]       request_meta;
  logic [1:0]       fifo_by_y;
  logic [1:0]       fifo_request;
  logic [1:0][8:0]  fifo_len;
  logic [1:0]       fifo_fit;
  logic [1:0]       granted;
  logic [1:0][7:0]  granted_base;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      want[s]      = anc_dc_valid[s] & ctrl_extract_enable & (filter_aud[s] | filter_meta[s]);
      want_meta[s] = ~filter_aud[s];
    end
    conflict        = want[1] & want[0] & (want_meta[1] == want_meta[0]);
    request[1]      = want[1];
    request_meta[1] = want_meta[1];
    request[0]      = (want[0] & ~conflict) | defer_valid;
    request_meta[0] = defer_valid ? defer_meta : want_meta[0];

    for (int f = 0; f < 2; f++) begin
      fifo_by_y[f]    = request[1] & (request_meta[1] == f[0]);
      fifo_request[f] = fifo_by_y[f] | (request[0] & (request_meta[0] == f[0]));
      fifo_len[f]     = {2'd0, fifo_by_y[f] ? anc_span[1] : anc_span[0]};
      fifo_fit[f]     = fifo_len[f] <= fifo_free[f];
      reserve_en[f]   = fifo_request[f] & fifo_fit[f];
      reserve_len[f]  = fifo_len[f];
    end

    for (int s = 0; s < 2; s++) begin
      granted[s]      = request[s] & fifo_fit[request_meta[s]];
      granted_base[s] = fifo_tail[request_meta[s]];
    end
  end

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      defer_valid        <= 1'b0;
      defer_meta         <= 1'b0;
      event_rx_drop_aud  <= 2'd0;
      event_rx_drop_meta <= 2'd0;
    end else begin
      defer_valid        <= conflict;
      defer_meta         <= want_meta[0];
      event_rx_drop_aud  <= {1'b0, fifo_request[0] & ~fifo_fit[0]};
      event_rx_drop_meta <= {1'b0, fifo_request[1] & ~fifo_fit[1]};
    end
  end

  // ---- Header fields ---------------------------------------------------------
  // DID, SDID and DC are read from the parser, and the line number from the
  // line checker, when the header words are queued, so they are not copied.
  // Every step from CS or from a cutting TRS to header 0 takes a fixed number
  // of cycles, and header 0 is queued one cycle before the next packet's DID
  // reaches the parser's output and, for a VANC packet cut by EAV, one cycle
  // before the new line number reaches the checker's output. Any added stage
  // on this path must keep that order.
  logic [1:0]       span_meta;
  logic [1:0][7:0]  span_base;
  logic [1:0]       head_bad;
  logic [1:0]       head_checksum;
  logic [1:0][10:0] head_line;

  assign head_line = {line_y, line_c};

  always_ff @(posedge clk_video) begin
    for (int s = 0; s < 2; s++) begin
      if (granted[s]) begin
        span_meta[s] <= request_meta[s];
        span_base[s] <= granted_base[s];
      end
    end
  end

  // ---- Data words ------------------------------------------------------------
  // Packet words are taken one cycle late, so that a C span reserved in the
  // cycle after its DC word is open before its first data word.
  logic [1:0]       data_valid;
  logic [1:0][9:0]  data_word;
  logic [1:0]       data_last;
  logic [1:0]       data_checksum;
  logic [1:0]       data_cut;
  logic [1:0]       filling;
  logic [1:0][1:0]  pack_count;
  logic [1:0][19:0] pack_words;
  logic [1:0][7:0]  data_addr;
  logic [1:0][1:0]  close_phase;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      start_delayed <= 2'd0;
      data_valid    <= 2'd0;
      data_last     <= 2'd0;
      data_checksum <= 2'd0;
      data_cut      <= 2'd0;
    end else begin
      start_delayed <= anc_start;
      data_valid    <= anc_data_valid;
      data_last     <= anc_data_last;
      data_checksum <= anc_checksum_error;
      data_cut      <= anc_cut;
    end
  end

  always_ff @(posedge clk_video) begin
    data_word <= anc_data;
  end

  // ---- Stream write queues ---------------------------------------------------
  // An entry holds the FIFO select, the span-end flag, the address and the word.
  logic [1:0]       push;
  logic [1:0][41:0] push_entry;
  logic [1:0]       pop;
  logic [41:0]      queue [2][QUEUE_DEPTH];
  logic [1:0][1:0]  queue_read;
  logic [1:0][1:0]  queue_write;
  logic [1:0][1:0]  queue_count;
  logic [1:0][41:0] head;
  logic [1:0]       head_valid;
  logic [1:0][1:0]  rx_counted;
  logic [1:0]       cut_counted;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [31:0] header0;
      logic [31:0] header1;
      logic [31:0] data;
      header0 = {head_bad[s], head_checksum[s], port_id, s[0], head_line[s], anc_did[s], anc_dc[s]};
      header1 = {anc_sdid[s], head_time[s]};
      case (pack_count[s])
        2'd0:    data = {1'b1, 1'b0, 20'd0, data_word[s]};
        2'd1:    data = {1'b1, 1'b0, 10'd0, data_word[s], pack_words[s][9:0]};
        default: data = {data_last[s], 1'b0, data_word[s], pack_words[s]};
      endcase
      push[s]       = 1'b0;
      push_entry[s] = {span_meta[s], 1'b0, data_addr[s], data};
      rx_counted[s]  = 2'b00;
      cut_counted[s] = 1'b0;
      if (filling[s] & data_valid[s] & (data_last[s] | (pack_count[s] == 2'd2))) begin
        push[s] = 1'b1;
      end
      if (close_phase[s] == 2'd1) begin
        push[s]       = 1'b1;
        push_entry[s] = {span_meta[s], 1'b0, span_base[s] + 8'd1, header1};
      end
      if (close_phase[s] == 2'd2) begin
        push[s]        = 1'b1;
        push_entry[s]  = {span_meta[s], 1'b1, span_base[s], header0};
        rx_counted[s]  = {span_meta[s] & ~head_bad[s], ~span_meta[s] & ~head_bad[s]};
        cut_counted[s] = head_bad[s];
      end
      head[s]       = queue[s][queue_read[s]];
      head_valid[s] = queue_count[s] != 2'd0;
    end
  end

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      filling       <= 2'd0;
      pack_count    <= '0;
      close_phase   <= '0;
      head_bad      <= 2'd0;
      head_checksum <= 2'd0;
      queue_read    <= '0;
      queue_write   <= '0;
      queue_count   <= '0;
      event_rx_aud  <= 2'd0;
      event_rx_meta <= 2'd0;
      event_rx_cut  <= 2'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (granted[s]) begin
          filling[s]    <= 1'b1;
          pack_count[s] <= 2'd0;
        end else if (filling[s] & (data_cut[s] | (data_valid[s] & data_last[s]))) begin
          filling[s]       <= 1'b0;
          close_phase[s]   <= 2'd1;
          head_bad[s]      <= data_cut[s];
          head_checksum[s] <= data_checksum[s] & ~data_cut[s];
        end else if (filling[s] & data_valid[s]) begin
          pack_count[s] <= (pack_count[s] == 2'd2) ? 2'd0 : pack_count[s] + 2'd1;
        end
        if (close_phase[s] != 2'd0) begin
          close_phase[s] <= (close_phase[s] == 2'd1) ? 2'd2 : 2'd0;
        end

        if (push[s]) begin
          queue_write[s] <= (queue_write[s] == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write[s] + 2'd1;
        end
        if (pop[s]) begin
          queue_read[s] <= (queue_read[s] == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read[s] + 2'd1;
        end
        queue_count[s] <= queue_count[s] + {1'b0, push[s]} - {1'b0, pop[s]};
      end
      event_rx_aud  <= {1'b0, rx_counted[1][0]} + {1'b0, rx_counted[0][0]};
      event_rx_meta <= {1'b0, rx_counted[1][1]} + {1'b0, rx_counted[0][1]};
      event_rx_cut  <= {1'b0, cut_counted[1]} + {1'b0, cut_counted[0]};
    end
  end

  always_ff @(posedge clk_video) begin
    for (int s = 0; s < 2; s++) begin
      if (granted[s]) begin
        data_addr[s] <= granted_base[s] + 8'd2;
      end else if (push[s] & (close_phase[s] == 2'd0)) begin
        data_addr[s] <= data_addr[s] + 8'd1;
      end
      if (filling[s] & data_valid[s]) begin
        if (pack_count[s] == 2'd0) begin
          pack_words[s][9:0] <= data_word[s];
        end
        if (pack_count[s] == 2'd1) begin
          pack_words[s][19:10] <= data_word[s];
        end
      end
      if (push[s]) begin
        queue[s][queue_write[s]] <= push_entry[s];
      end
    end
  end

  // ---- Write port arbitration ------------------------------------------------
  // Round robin between the two stream heads that want the same FIFO.
  logic [1:0]      favour_c;
  logic [1:0][1:0] fifo_grant;
  logic [1:0][1:0] span_done;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic want_y;
      logic want_c;
      want_y           = head_valid[1] & (head[1][41] == f[0]);
      want_c           = head_valid[0] & (head[0][41] == f[0]);
      fifo_grant[f][1] = want_y & ~(want_c & favour_c[f]);
      fifo_grant[f][0] = want_c & ~fifo_grant[f][1];
    end
    for (int s = 0; s < 2; s++) begin
      pop[s] = fifo_grant[0][s] | fifo_grant[1][s];
      for (int f = 0; f < 2; f++) begin
        span_done[s][f] = fifo_grant[f][s] & head[s][40];
      end
    end
  end

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      favour_c <= 2'd0;
      wr_en    <= 2'd0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (fifo_grant[f] != 2'd0) begin
          favour_c[f] <= fifo_grant[f][1];
        end
        wr_en[f] <= fifo_grant[f] != 2'd0;
      end
    end
  end

  always_ff @(posedge clk_video) begin
    for (int f = 0; f < 2; f++) begin
      wr_addr[f] <= fifo_grant[f][1] ? head[1][39:32] : head[0][39:32];
      wr_data[f] <= fifo_grant[f][1] ? head[1][31:0] : head[0][31:0];
    end
  end

  // ---- Open spans ------------------------------------------------------------
  // A span stays open from its reservation until its last header word leaves
  // the queue. A stream can hold two, the older still draining while the next
  // is reserved, so each stream keeps a two-entry list, oldest first.
  logic [1:0][1:0] open_valid;
  logic [1:0][1:0] open_meta;
  logic [1:0][1:0][7:0] open_base;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      open_valid <= '0;
      open_meta  <= '0;
      open_base  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic [1:0]      valid;
        logic [1:0]      meta;
        logic [1:0][7:0] base;
        valid = open_valid[s];
        meta  = open_meta[s];
        base  = open_base[s];
        if (span_done[s] != 2'd0) begin
          valid = {1'b0, valid[1]};
          meta  = {1'b0, meta[1]};
          base  = {8'd0, base[1]};
        end
        if (granted[s]) begin
          if (valid[0]) begin
            valid[1] = 1'b1;
            meta[1]  = request_meta[s];
            base[1]  = granted_base[s];
          end else begin
            valid[0] = 1'b1;
            meta[0]  = request_meta[s];
            base[0]  = granted_base[s];
          end
        end
        open_valid[s] <= valid;
        open_meta[s]  <= meta;
        open_base[s]  <= base;
      end
    end
  end

  // ---- Commit ----------------------------------------------------------------
  // Every word below the oldest open span of a FIFO is complete and is
  // committed in one step. The commit is computed from registered state and
  // issued every other cycle at most, so it never counts a span twice.
  logic [1:0][7:0] complete_ptr;
  logic [1:0][8:0] uncommitted;
  logic [1:0][8:0] commit_next;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic [1:0][8:0] limit;
      for (int s = 0; s < 2; s++) begin
        logic       found;
        logic [7:0] base;
        found = 1'b0;
        base  = 8'd0;
        if (open_valid[s][1] & (open_meta[s][1] == f[0])) begin
          found = 1'b1;
          base  = open_base[s][1];
        end
        if (open_valid[s][0] & (open_meta[s][0] == f[0])) begin
          found = 1'b1;
          base  = open_base[s][0];
        end
        limit[s] = found ? {1'b0, base - complete_ptr[f]} : uncommitted[f];
      end
      commit_next[f] = (limit[1] < limit[0]) ? limit[1] : limit[0];
    end
  end

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      commit_en    <= 2'd0;
      commit_len   <= '0;
      complete_ptr <= '0;
      uncommitted  <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        commit_en[f]  <= ~commit_en[f] & (commit_next[f] != 9'd0);
        commit_len[f] <= commit_next[f];
        if (commit_en[f]) begin
          complete_ptr[f] <= complete_ptr[f] + commit_len[f][7:0];
        end
        uncommitted[f] <= uncommitted[f]
                        + (reserve_en[f] ? reserve_len[f] : 9'd0)
                        - (commit_en[f] ? commit_len[f] : 9'd0);
      end
    end
  end

endmodule
