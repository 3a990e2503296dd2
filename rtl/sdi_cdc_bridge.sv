// ============================================================================
// sdi_cdc_bridge.sv  Toggle bridge between the AHB and video clocks
// ============================================================================

module sdi_cdc_bridge (
  input  logic        test_mode,

  // ---- AHB half ------------------------------------------------------------
  input  logic        clk_ahb,
  input  logic        ahb_side_reset_n,
  input  logic        address_capture,
  // The slave has decoded bit 15, and bits 1:0 address bytes of a word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic        access_start,
  input  logic [31:0] hwdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // ---- Video half ----------------------------------------------------------
  input  logic        clk_video,
  input  logic        video_side_reset_n,
  output logic        reg_valid,
  output logic        lib_valid,
  output logic        port_valid,
  output logic        local_write,
  output logic [1:0]  local_port,
  output logic [9:0]  local_word,
  output logic [31:0] local_wdata,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rsp_data,
  input  logic        lib_rsp_valid,
  input  logic [31:0] lib_rsp_data,
  input  logic [1:0]  port_ready,
  input  logic [1:0]  port_rsp_valid,
  input  logic [1:0][31:0] port_rsp_data
);

  localparam logic [1:0] TARGET_REGS    = 2'd0;
  localparam logic [1:0] TARGET_LIBRARY = 2'd1;
  localparam logic [1:0] TARGET_PORT    = 2'd2;

  typedef enum logic [1:0] {
    VIDEO_IDLE,
    VIDEO_ISSUE,
    VIDEO_WAIT
  } video_state_t;

  logic         request_toggle;
  logic         request_write;
  logic [1:0]   request_target;
  logic [1:0]   request_port;
  logic [9:0]   request_word;
  logic [31:0]  request_wdata;
  logic         ack_synced;
  logic         ack_arrived;
  logic         ack_seen;
  logic         address_gated_clk;
  logic         wdata_gated_clk;
  video_state_t video_state;
  logic         request_synced;
  logic         request_seen;
  logic         request_new;
  logic [1:0]   local_target;
  logic         issue;
  logic         response_valid;
  logic [31:0]  response_data;
  logic         ack_toggle;
  logic [31:0]  ack_rdata;
  logic         local_gated_clk;
  logic         ack_gated_clk;
  logic         ack_event;

  // ==========================================================================
  // AHB half
  // ==========================================================================

  // ---- Request bundle ------------------------------------------------------
  // The bundle is loaded before the toggle flips and holds until the next
  // transfer, so the video side samples it stable.
  sdi_clock_gate u_address_gate (
    .clk         (clk_ahb),
    .enable      (address_capture),
    .test_enable (test_mode),
    .gated_clk   (address_gated_clk)
  );

  always_ff @(posedge address_gated_clk) begin
    request_write  <= hwrite;
    request_target <= haddr[14] ? TARGET_PORT : {1'b0, haddr[12]};
    request_port   <= haddr[13:12];
    request_word   <= haddr[11:2];
  end

  sdi_clock_gate u_wdata_gate (
    .clk         (clk_ahb),
    .enable      (access_start),
    .test_enable (test_mode),
    .gated_clk   (wdata_gated_clk)
  );

  always_ff @(posedge wdata_gated_clk) begin
    request_wdata <= hwdata;
  end

  // ---- Toggles -------------------------------------------------------------
  sdi_sync u_ack_sync (
    .clk      (clk_ahb),
    .reset_n  (ahb_side_reset_n),
    .async_in (ack_toggle),
    .sync_out (ack_synced)
  );

  // The acknowledge takes one stage more than the video reset takes to clear
  // this half, so a toggle that the reset clears can never complete an access.
  always_ff @(posedge clk_ahb or negedge ahb_side_reset_n) begin
    if (!ahb_side_reset_n) begin
      request_toggle <= 1'b0;
      ack_arrived    <= 1'b0;
      ack_seen       <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ access_start;
      ack_arrived    <= ack_synced;
      ack_seen       <= ack_arrived;
    end
  end

  assign access_done  = ack_arrived ^ ack_seen;
  assign access_rdata = ack_rdata;

  // ==========================================================================
  // Video half
  // ==========================================================================

  // Each half is cleared by both resets, each taken into its own clock, so
  // the toggles of the two halves never drift apart.
  sdi_sync u_request_sync (
    .clk      (clk_video),
    .reset_n  (video_side_reset_n),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  assign request_new = (video_state == VIDEO_IDLE) & (request_synced ^ request_seen);

  // ---- Local copy of the bundle --------------------------------------------
  sdi_clock_gate u_local_gate (
    .clk         (clk_video),
    .enable      (request_new),
    .test_enable (test_mode),
    .gated_clk   (local_gated_clk)
  );

  always_ff @(posedge local_gated_clk) begin
    local_write  <= request_write;
    local_target <= request_target;
    local_port   <= request_port;
    local_word   <= request_word;
    local_wdata  <= request_wdata;
  end

  // ---- Dispatch ------------------------------------------------------------
  // A port access waits for its link to be free of an earlier request, whose
  // response an AHB reset may have left outstanding.
  assign issue = (video_state == VIDEO_ISSUE)
               & ((local_target != TARGET_PORT) | port_ready[local_port[1]]);

  assign reg_valid  = issue & (local_target == TARGET_REGS);
  assign lib_valid  = issue & (local_target == TARGET_LIBRARY);
  assign port_valid = issue & (local_target == TARGET_PORT);

  always_comb begin
    case (local_target)
      TARGET_REGS: begin
        response_valid = reg_rsp_valid;
        response_data  = reg_rsp_data;
      end
      TARGET_LIBRARY: begin
        response_valid = lib_rsp_valid;
        response_data  = lib_rsp_data;
      end
      default: begin
        response_valid = port_rsp_valid[local_port[1]];
        response_data  = port_rsp_data[local_port[1]];
      end
    endcase
  end

  // A library write is acknowledged at the edge that writes the SRAM
  assign ack_event = ((video_state == VIDEO_WAIT) & response_valid)
                   | (lib_valid & local_write);

  always_ff @(posedge clk_video or negedge video_side_reset_n) begin
    if (!video_side_reset_n) begin
      video_state  <= VIDEO_IDLE;
      request_seen <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      case (video_state)
        VIDEO_IDLE: begin
          if (request_new) begin
            video_state <= VIDEO_ISSUE;
          end
        end
        VIDEO_ISSUE: begin
          if (lib_valid & local_write) begin
            video_state <= VIDEO_IDLE;
          end else if (issue) begin
            video_state <= VIDEO_WAIT;
          end
        end
        default: begin
          if (response_valid) begin
            video_state <= VIDEO_IDLE;
          end
        end
      endcase
      request_seen <= request_seen ^ request_new;
      ack_toggle   <= ack_toggle ^ ack_event;
    end
  end

  // ---- Acknowledge bundle --------------------------------------------------
  sdi_clock_gate u_ack_gate (
    .clk         (clk_video),
    .enable      (ack_event),
    .test_enable (test_mode),
    .gated_clk   (ack_gated_clk)
  );

  always_ff @(posedge ack_gated_clk) begin
    ack_rdata <= response_data;
  end

endmodule
