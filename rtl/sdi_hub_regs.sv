// ============================================================================
// sdi_hub_regs.sv  Hub registers and the insertion schedule table
// ============================================================================

module sdi_hub_regs (
  input  logic              clk_video,
  input  logic              reset_n,
  input  logic              test_mode,

  // Register access from the bridge
  input  logic              req_valid,
  input  logic              req_write,
  input  logic [9:0]        req_word,
  // Reserved bits of the registers are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              rsp_valid,
  output logic [31:0]       rsp_data,

  // Counter events and status
  input  logic [6:0]        skip_count,
  input  logic              sent_event,
  input  logic [11:0]       house_word_count,
  input  logic [11:0]       house_line_count,

  // Control
  output logic              merge_enable,
  output logic              sched_enable,
  output logic [15:0]       sched_entry_enable,
  output logic [15:0]       sched_every_line,
  output logic [15:0][3:0]  sched_port_mask,
  output logic [15:0][11:0] sched_line,
  output logic [15:0][9:0]  sched_length,
  output logic [15:0][9:0]  sched_start
);

  // ---- Word addresses ------------------------------------------------------
  localparam logic [9:0]  WORD_ID      = 10'h000;
  localparam logic [9:0]  WORD_CONTROL = 10'h001;
  localparam logic [9:0]  WORD_STATUS  = 10'h002;
  localparam logic [9:0]  WORD_SKIPPED = 10'h003;
  localparam logic [9:0]  WORD_SENT    = 10'h004;
  localparam logic [9:0]  WORD_HOUSE   = 10'h005;
  localparam logic [4:0]  WORD_SCHED   = 5'b00010;    // 040h to 05Fh

  localparam logic [31:0] HUB_ID       = 32'h5D1C_0001;

  logic        write;
  logic        reset_open;
  logic        sched_hit;
  logic [3:0]  sched_index;
  logic [31:0] read_data;
  logic [31:0] skipped_count;
  logic [31:0] sent_count;
  logic        control_gated_clk;
  logic        rsp_gated_clk;

  // Gates that feed reset flops also open while reset is low, so that the
  // reset still acts in a simulation that starts with it already low.
  assign reset_open = ~reset_n;

  assign write     = req_valid & req_write;
  assign sched_hit = (req_word[9:5] == WORD_SCHED);

  assign sched_index = req_word[4:1];

  // ---- CONTROL -------------------------------------------------------------
  sdi_clock_gate u_control_gate (
    .clk         (clk_video),
    .enable      ((write & (req_word == WORD_CONTROL)) | reset_open),
    .test_enable (test_mode),
    .gated_clk   (control_gated_clk)
  );

  always_ff @(posedge control_gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      merge_enable <= 1'b0;
      sched_enable <= 1'b0;
    end else begin
      merge_enable <= req_wdata[0];
      sched_enable <= req_wdata[1];
    end
  end

  // ---- Schedule table ------------------------------------------------------
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic entry_write;
    logic entry_a_gated_clk;
    logic entry_b_gated_clk;

    assign entry_write = write & sched_hit & (sched_index == entry);

    sdi_clock_gate u_entry_a_gate (
      .clk         (clk_video),
      .enable      ((entry_write & ~req_word[0]) | reset_open),
      .test_enable (test_mode),
      .gated_clk   (entry_a_gated_clk)
    );

    sdi_clock_gate u_entry_b_gate (
      .clk         (clk_video),
      .enable      ((entry_write & req_word[0]) | reset_open),
      .test_enable (test_mode),
      .gated_clk   (entry_b_gated_clk)
    );

    logic        entry_enable;
    logic        every_line;
    logic [3:0]  port_mask;
    logic [11:0] line;
    logic [9:0]  length;
    logic [9:0]  start;

    // Every field reads zero after a video reset, so all of them reset
    always_ff @(posedge entry_a_gated_clk or negedge reset_n) begin
      if (!reset_n) begin
        entry_enable <= 1'b0;
        every_line   <= 1'b0;
        port_mask    <= 4'd0;
        line         <= 12'd0;
      end else begin
        entry_enable <= req_wdata[31];
        every_line   <= req_wdata[30];
        port_mask    <= req_wdata[19:16];
        line         <= req_wdata[11:0];
      end
    end

    always_ff @(posedge entry_b_gated_clk or negedge reset_n) begin
      if (!reset_n) begin
        length <= 10'd0;
        start  <= 10'd0;
      end else begin
        length <= req_wdata[25:16];
        start  <= req_wdata[9:0];
      end
    end

    assign sched_entry_enable[entry] = entry_enable;
    assign sched_every_line[entry]   = every_line;
    assign sched_port_mask[entry]    = port_mask;
    assign sched_line[entry]         = line;
    assign sched_length[entry]       = length;
    assign sched_start[entry]        = start;
  end

  // ---- Counters ------------------------------------------------------------
  sdi_hub_counter u_skipped (
    .clk_video (clk_video),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .clear     (write & (req_word == WORD_SKIPPED)),
    .amount    (skip_count),
    .count     (skipped_count)
  );

  sdi_hub_counter u_sent (
    .clk_video (clk_video),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .clear     (write & (req_word == WORD_SENT)),
    .amount    ({6'd0, sent_event}),
    .count     (sent_count)
  );

  // ---- Read ----------------------------------------------------------------
  // STATUS reads one, because the bridge answers every access made during a
  // video reset with ERROR before it reaches this block.
  always_comb begin
    read_data = 32'd0;
    if (sched_hit) begin
      if (req_word[0]) begin
        read_data[25:16] = sched_length[sched_index];
        read_data[9:0]   = sched_start[sched_index];
      end else begin
        read_data[31]    = sched_entry_enable[sched_index];
        read_data[30]    = sched_every_line[sched_index];
        read_data[19:16] = sched_port_mask[sched_index];
        read_data[11:0]  = sched_line[sched_index];
      end
    end else begin
      case (req_word)
        WORD_ID:      read_data = HUB_ID;
        WORD_CONTROL: read_data = {30'd0, sched_enable, merge_enable};
        WORD_STATUS:  read_data = 32'd1;
        WORD_SKIPPED: read_data = skipped_count;
        WORD_SENT:    read_data = sent_count;
        WORD_HOUSE:   read_data = {8'd0, house_word_count, house_line_count};
        default:      read_data = 32'd0;
      endcase
    end
  end

  sdi_clock_gate u_rsp_gate (
    .clk         (clk_video),
    .enable      (req_valid),
    .test_enable (test_mode),
    .gated_clk   (rsp_gated_clk)
  );

  always_ff @(posedge rsp_gated_clk) begin
    rsp_data <= req_write ? 32'd0 : read_data;
  end

  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
    end
  end

endmodule
