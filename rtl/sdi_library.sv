// ============================================================================
// sdi_library.sv  Packet library in two single-port SRAM banks
// ============================================================================

module sdi_library (
  input  logic        clk_video,
  input  logic        reset_n,

  // Bridge, 32-bit words. Only reads answer, two cycles later.
  input  logic        bridge_valid,
  input  logic        bridge_write,
  input  logic [9:0]  bridge_word,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_rsp_valid,
  output logic [31:0] bridge_rsp_data,

  // Scheduler, 64-bit reads
  input  logic        sched_req,
  input  logic [8:0]  sched_addr,
  output logic        sched_grant,
  output logic        sched_rd_valid,
  output logic [63:0] sched_rd_data
);

  logic        bank_enable [2];
  logic [7:0]  bank_addr;
  logic [63:0] bank_mask;
  logic [63:0] bank_rd_data [2];
  logic [1:0]  bridge_pending;
  logic [1:0]  bridge_half_pending;
  logic [1:0]  bridge_bank_pending;
  logic [1:0]  sched_pending;
  logic [1:0]  sched_bank_pending;
  logic [63:0] bridge_word_data;

  // ---- Arbitration ---------------------------------------------------------
  // The bridge wins, and it never asks in two cycles running, so the
  // scheduler waits at most one cycle.
  assign sched_grant = sched_req & ~bridge_valid;

  assign bank_addr = bridge_valid ? bridge_word[8:1] : sched_addr[7:0];

  assign bank_mask = bridge_word[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  assign bank_enable[0] = (bridge_valid & ~bridge_word[9]) | (sched_grant & ~sched_addr[8]);
  assign bank_enable[1] = (bridge_valid & bridge_word[9]) | (sched_grant & sched_addr[8]);

  // ---- Banks ---------------------------------------------------------------
  sdi_sram_1p_256x64 u_bank0 (
    .clk     (clk_video),
    .enable  (bank_enable[0]),
    .write   (bridge_valid & bridge_write),
    .addr    (bank_addr),
    .wr_data ({bridge_wdata, bridge_wdata}),
    .wr_mask (bank_mask),
    .rd_data (bank_rd_data[0])
  );

  sdi_sram_1p_256x64 u_bank1 (
    .clk     (clk_video),
    .enable  (bank_enable[1]),
    .write   (bridge_valid & bridge_write),
    .addr    (bank_addr),
    .wr_data ({bridge_wdata, bridge_wdata}),
    .wr_mask (bank_mask),
    .rd_data (bank_rd_data[1])
  );

  // ---- Read pipeline -------------------------------------------------------
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      bridge_pending <= 2'd0;
      sched_pending  <= 2'd0;
    end else begin
      bridge_pending <= {bridge_pending[0], bridge_valid & ~bridge_write};
      sched_pending  <= {sched_pending[0], sched_grant};
    end
  end

  always_ff @(posedge clk_video) begin
    bridge_half_pending <= {bridge_half_pending[0], bridge_word[0]};
    bridge_bank_pending <= {bridge_bank_pending[0], bridge_word[9]};
    sched_bank_pending  <= {sched_bank_pending[0], sched_addr[8]};
  end

  assign bridge_word_data = bank_rd_data[bridge_bank_pending[1]];

  assign bridge_rsp_valid = bridge_pending[1];
  assign bridge_rsp_data  = bridge_half_pending[1] ? bridge_word_data[63:32] : bridge_word_data[31:0];

  assign sched_rd_valid = sched_pending[1];
  assign sched_rd_data  = bank_rd_data[sched_bank_pending[1]];

endmodule
