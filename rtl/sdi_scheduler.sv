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
  output logic              skip_event,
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
  logic        pending;
  logic [11:0] pending_line;
  logic [11:0] pass_line;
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
  // count is read then. A strobe during a pass waits, one deep, with its line.
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      strobe_seen <= 1'b0;
      pending     <= 1'b0;
    end else begin
      strobe_seen <= line_strobe;
      pending     <= enable & (strobe_seen | (pending & (state != PASS_IDLE)));
    end
  end

  always_ff @(posedge clk_video) begin
    if (strobe_seen) begin
      pending_line <= line_count;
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
      pass_line <= pending_line;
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
          if (pending) begin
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
