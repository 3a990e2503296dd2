// ============================================================================
// sdi_scheduler.sv  Line-driven insertion scheduler with per-port credits
// ============================================================================

module sdi_scheduler
  import sdi_pkg::*;
(
  input  logic              clk_video,
  input  logic              reset_n,
  input  logic              test_mode,
  input  logic              enable,

  // House line from the hub's own strobe copy
  input  logic              line_strobe,
  input  logic [11:0]       line_count,

  // Schedule table
  input  logic [15:0]       sched_entry_enable,
  input  logic [15:0]       sched_every_line,
  input  logic [15:0][3:0]  sched_port_mask,
  input  logic [15:0][11:0] sched_line,
  input  logic [15:0][9:0]  sched_length,
  input  logic [15:0][9:0]  sched_start,

  // Insertion credits returned by the links, west then east
  input  logic [1:0]        icr_valid,
  input  logic [1:0][1:0]   icr_port,

  // Library
  output logic              lib_req,
  output logic [8:0]        lib_addr,
  input  logic              lib_grant,
  input  logic              lib_rd_valid,
  input  logic [63:0]       lib_rd_data,

  // Insert words
  output logic              send_valid,
  output logic [31:0]       send_data,
  output logic              send_last,
  output logic [1:0]        send_port,

  // Counter events
  output logic [6:0]        skip_count,
  output logic              sent_event
);

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_LOAD,
    PASS_CHECK,
    PASS_PORT,
    PASS_SEND,
    PASS_NEXT
  } pass_state_t;

  pass_state_t state;
  logic        strobe_seen;
  logic [11:0] pass_line;

  // Waiting strobes
  logic [3:0][11:0] queue_line;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             queue_full;
  logic             queue_push;
  logic             queue_pop;

  // Destinations of a dropped strobe
  logic             drop;
  logic             drop_valid;
  logic [11:0]      drop_line;
  logic [15:0][2:0] drop_ports;
  logic [7:0][3:0]  drop_pairs;
  logic [3:0][4:0]  drop_quads;
  logic             drop_ports_valid;
  logic [6:0]       drop_destinations;
  logic [6:0]       lost_count;
  logic             skip_event;
  logic [3:0]  entry;
  logic [1:0]  port_index;

  // Entry under work
  logic        entry_enable;
  logic        entry_every_line;
  logic [3:0]  entry_mask;
  logic [11:0] entry_line;
  logic [9:0]  entry_length;
  logic [9:0]  entry_start;
  logic [9:0]  entry_fetches;
  logic        entry_match;
  logic        entry_gated_clk;

  // Credits
  logic [3:0][8:0] credit;
  logic [3:0]      enough;
  logic [3:0]      deduct;
  logic            credit_enough;
  logic            packet_start;
  logic            port_done;

  // Fetch and send
  logic [8:0]  fetch_addr;
  logic [9:0]  fetch_left;
  logic        granted_last;
  logic [9:0]  word_addr;
  logic [9:0]  word_left;
  logic [63:0] staged;
  logic        staged_valid;
  logic        emit;
  logic        staged_gated_clk;

  // ---- Line strobes --------------------------------------------------------
  // The timer has taken the strobe one cycle after line_strobe, so its line
  // count is read then. Strobes that arrive during a pass wait in a queue of
  // four with their lines, and a pass starts on the oldest.
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= line_strobe;
    end
  end

  assign queue_full = queue_count == 3'd4;
  assign queue_push = enable & strobe_seen & ~queue_full;
  assign queue_pop  = (state == PASS_IDLE) & (queue_count != 3'd0);
  assign drop       = enable & strobe_seen & queue_full;

  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else if (!enable) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_head  <= queue_head + {1'b0, queue_pop};
      queue_tail  <= queue_tail + {1'b0, queue_push};
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk_video) begin
    if (queue_push) begin
      queue_line[queue_tail] <= line_count;
    end
  end

  // ---- Dropped strobes -----------------------------------------------------
  // A strobe that finds the queue full is not served. Every destination that
  // it makes due is counted as skipped, from the table of the next two cycles.
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      drop_valid       <= 1'b0;
      drop_ports_valid <= 1'b0;
    end else begin
      drop_valid       <= drop;
      drop_ports_valid <= drop_valid;
    end
  end

  always_ff @(posedge clk_video) begin
    if (drop) begin
      drop_line <= line_count;
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_drop
    logic       matched;
    logic [3:0] ports;

    assign matched = sched_entry_enable[index]
                   & (sched_every_line[index] | (sched_line[index] == drop_line))
                   & (sched_length[index] != 10'd0);
    assign ports   = sched_port_mask[index] & {4{matched}};

    always_ff @(posedge clk_video) begin
      if (drop_valid) begin
        drop_ports[index] <= 3'({2'd0, ports[0]} + {2'd0, ports[1]} + {2'd0, ports[2]} + {2'd0, ports[3]});
      end
    end
  end

  // Sum of the sixteen entries as a tree
  for (genvar index = 0; index < 8; index++) begin : g_sum_pairs
    assign drop_pairs[index] = {1'b0, drop_ports[2 * index]} + {1'b0, drop_ports[2 * index + 1]};
  end

  for (genvar index = 0; index < 4; index++) begin : g_sum_quads
    assign drop_quads[index] = {1'b0, drop_pairs[2 * index]} + {1'b0, drop_pairs[2 * index + 1]};
  end

  assign drop_destinations = {1'b0, {1'b0, drop_quads[0]} + {1'b0, drop_quads[1]}}
                           + {1'b0, {1'b0, drop_quads[2]} + {1'b0, drop_quads[3]}};

  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      lost_count <= 7'd0;
    end else begin
      lost_count <= drop_ports_valid ? drop_destinations : 7'd0;
    end
  end

  // ---- Entry fields --------------------------------------------------------
  sdi_clock_gate u_entry_gate (
    .clk         (clk_video),
    .enable      (state == PASS_LOAD),
    .test_enable (test_mode),
    .gated_clk   (entry_gated_clk)
  );

  always_ff @(posedge entry_gated_clk) begin
    entry_enable     <= sched_entry_enable[entry];
    entry_every_line <= sched_every_line[entry];
    entry_mask       <= sched_port_mask[entry];
    entry_line       <= sched_line[entry];
    entry_length     <= sched_length[entry];
    entry_start      <= sched_start[entry];
  end

  always_ff @(posedge clk_video) begin
    if (state == PASS_IDLE) begin
      pass_line <= queue_line[queue_head];
    end
  end

  assign entry_match = entry_enable
                     & (entry_every_line | (entry_line == pass_line))
                     & (entry_length != 10'd0);

  // 64-bit library words that hold the packet, an odd start taking one more
  assign entry_fetches = 10'(({1'b0, entry_length} + {10'd0, entry_start[0]} + 11'd1) >> 1);

  // ---- Pass sequence -------------------------------------------------------
  assign credit_enough = enough[port_index];
  assign packet_start  = (state == PASS_PORT) & entry_mask[port_index] & credit_enough;
  assign port_done     = ((state == PASS_PORT) & ~packet_start)
                       | (emit & (word_left == 10'd1));

  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      state      <= PASS_IDLE;
      entry      <= 4'd0;
      port_index <= 2'd0;
    end else begin
      case (state)
        PASS_IDLE: begin
          entry <= 4'd0;
          if (queue_pop) begin
            state <= PASS_LOAD;
          end
        end
        PASS_LOAD: begin
          state <= PASS_CHECK;
        end
        PASS_CHECK: begin
          port_index <= 2'd0;
          if (entry_match) begin
            state <= PASS_PORT;
          end else begin
            state <= PASS_NEXT;
          end
        end
        PASS_PORT, PASS_SEND: begin
          if (packet_start) begin
            state <= PASS_SEND;
          end else if (port_done) begin
            port_index <= port_index + 2'd1;
            if (port_index == 2'd3) begin
              state <= PASS_NEXT;
            end else begin
              state <= PASS_PORT;
            end
          end
        end
        default: begin
          entry <= entry + 4'd1;
          if ((entry == 4'd15) | ~enable) begin
            state <= PASS_IDLE;
          end else begin
            state <= PASS_LOAD;
          end
        end
      endcase
    end
  end

  assign skip_event = (state == PASS_PORT) & entry_mask[port_index] & ~credit_enough;
  assign skip_count = lost_count + {6'd0, skip_event};
  assign sent_event = emit & (word_left == 10'd1);

  // ---- Credits -------------------------------------------------------------
  // The comparison and the deduction each take a register stage to keep the
  // port selection out of the credit adders. A port is checked again only
  // after its packet has been sent and the next entry loaded, by when both
  // are current. A return in the cycle of a check can only cause a skip.
  for (genvar port = 0; port < 4; port++) begin : g_credit
    logic returned;
    logic taken;

    assign returned = (icr_valid[0] & (icr_port[0] == port))
                    | (icr_valid[1] & (icr_port[1] == port));
    assign taken    = packet_start & (port_index == port);

    always_ff @(posedge clk_video or negedge reset_n) begin
      if (!reset_n) begin
        credit[port] <= 9'(INS_CREDITS);
        enough[port] <= 1'b0;
        deduct[port] <= 1'b0;
      end else begin
        credit[port] <= credit[port] + {8'd0, returned} - (deduct[port] ? entry_length[8:0] : 9'd0);
        enough[port] <= {1'b0, credit[port]} >= entry_length;
        deduct[port] <= taken;
      end
    end
  end

  // ---- Fetch ---------------------------------------------------------------
  // One read every other cycle at most. A read lands two cycles after its
  // grant, and the word pair before it is sent by then, so the staging
  // register never loses a word.
  assign lib_req  = (state == PASS_SEND) & (fetch_left != 10'd0) & ~granted_last;
  assign lib_addr = fetch_addr;

  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      granted_last <= 1'b0;
      fetch_left   <= 10'd0;
    end else begin
      granted_last <= lib_grant;
      if (packet_start) begin
        fetch_left <= entry_fetches;
      end else if (lib_grant) begin
        fetch_left <= fetch_left - 10'd1;
      end
    end
  end

  always_ff @(posedge clk_video) begin
    if (packet_start) begin
      fetch_addr <= entry_start[9:1];
    end else if (lib_grant) begin
      fetch_addr <= fetch_addr + 9'd1;
    end
  end

  // ---- Send ----------------------------------------------------------------
  sdi_clock_gate u_staged_gate (
    .clk         (clk_video),
    .enable      (lib_rd_valid),
    .test_enable (test_mode),
    .gated_clk   (staged_gated_clk)
  );

  always_ff @(posedge staged_gated_clk) begin
    staged <= lib_rd_data;
  end

  assign emit = (state == PASS_SEND) & staged_valid;

  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= lib_rd_valid | (staged_valid & ~(emit & (word_addr[0] | (word_left == 10'd1))));
    end
  end

  always_ff @(posedge clk_video) begin
    if (packet_start) begin
      word_addr <= entry_start;
      word_left <= entry_length;
      send_port <= port_index;
    end else if (emit) begin
      word_addr <= word_addr + 10'd1;
      word_left <= word_left - 10'd1;
    end
  end

  assign send_valid = emit;
  assign send_data  = word_addr[0] ? staged[63:32] : staged[31:0];
  assign send_last  = word_left == 10'd1;

endmodule
