// ============================================================================
// sdi_hub_link.sv  Hub end of one partition link
// ============================================================================

module sdi_hub_link
  import sdi_pkg::*;
(
  input  logic                clk_video,
  input  logic                reset_n,

  // Partition side
  input  logic [UP_WIDTH-1:0] up_i,
  output logic [DN_WIDTH-1:0] dn_o,

  // Insert words from the scheduler
  input  logic                ins_valid,
  input  logic [31:0]         ins_data,
  input  logic                ins_last,
  input  logic [1:0]          ins_port,

  // Register requests from the bridge
  input  logic                ports_ready,
  output logic                req_ready,
  input  logic                req_valid,
  input  logic                req_write,
  input  logic [1:0]          req_port,
  input  logic [9:0]          req_addr,
  input  logic [31:0]         req_data,
  output logic                rsp_valid,
  output logic [31:0]         rsp_data,

  // Extract words to the merger and credits back
  output logic                ext_valid,
  output logic [31:0]         ext_data,
  output logic                ext_last,
  output logic [1:0]          ext_port,
  input  logic                ecr_valid,
  input  logic [1:0]          ecr_port,
  input  logic [1:0]          ecr_count,

  // Insertion credits to the scheduler
  output logic                icr_valid,
  output logic [1:0]          icr_port,

  // Sideband
  input  logic                sb_line,
  input  logic                sb_frame
);

  logic        ins_valid_q;
  logic [31:0] ins_data_q;
  logic        ins_last_q;
  logic [1:0]  ins_port_q;
  logic        req_valid_q;
  logic        req_write_q;
  logic [1:0]  req_port_q;
  logic [9:0]  req_addr_q;
  logic [31:0] req_data_q;
  logic        ecr_valid_q;
  logic [1:0]  ecr_port_q;
  logic [1:0]  ecr_count_q;
  logic        sb_line_q;
  logic        sb_frame_q;
  logic        sb_reset_q;
  logic        request_busy;

  // ---- Down bundle register ------------------------------------------------
  // sb_reset is set by the video reset itself and falls one cycle after it.
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      ins_valid_q <= 1'b0;
      req_valid_q <= 1'b0;
      ecr_valid_q <= 1'b0;
      sb_line_q   <= 1'b0;
      sb_frame_q  <= 1'b0;
      sb_reset_q  <= 1'b1;
    end else begin
      ins_valid_q <= ins_valid;
      req_valid_q <= req_valid;
      ecr_valid_q <= ecr_valid;
      sb_line_q   <= sb_line;
      sb_frame_q  <= sb_frame;
      sb_reset_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk_video) begin
    ins_data_q  <= ins_data;
    ins_last_q  <= ins_last;
    ins_port_q  <= ins_port;
    req_write_q <= req_write;
    req_port_q  <= req_port;
    req_addr_q  <= req_addr;
    req_data_q  <= req_data;
    ecr_port_q  <= ecr_port;
    ecr_count_q <= ecr_count;
  end

  always_comb begin
    dn_o                      = '0;
    dn_o[DN_INS_VALID]        = ins_valid_q;
    dn_o[DN_INS_DATA +: 32]   = ins_data_q;
    dn_o[DN_INS_LAST]         = ins_last_q;
    dn_o[DN_INS_PORT +: 2]    = ins_port_q;
    dn_o[DN_REQ_VALID]        = req_valid_q;
    dn_o[DN_REQ_WRITE]        = req_write_q;
    dn_o[DN_REQ_PORT +: 2]    = req_port_q;
    dn_o[DN_REQ_ADDR +: 10]   = req_addr_q;
    dn_o[DN_REQ_DATA +: 32]   = req_data_q;
    dn_o[DN_ECR_VALID]        = ecr_valid_q;
    dn_o[DN_ECR_PORT +: 2]    = ecr_port_q;
    dn_o[DN_ECR_COUNT +: 2]   = ecr_count_q;
    dn_o[DN_SB_LINE]          = sb_line_q;
    dn_o[DN_SB_FRAME]         = sb_frame_q;
    dn_o[DN_SB_RESET]         = sb_reset_q;
  end

  // ---- Up bundle capture ---------------------------------------------------
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      ext_valid <= 1'b0;
      rsp_valid <= 1'b0;
      icr_valid <= 1'b0;
    end else begin
      ext_valid <= up_i[UP_EXT_VALID];
      rsp_valid <= up_i[UP_RSP_VALID];
      icr_valid <= up_i[UP_ICR_VALID];
    end
  end

  always_ff @(posedge clk_video) begin
    ext_data <= up_i[UP_EXT_DATA +: 32];
    ext_last <= up_i[UP_EXT_LAST];
    ext_port <= up_i[UP_EXT_PORT +: 2];
    rsp_data <= up_i[UP_RSP_DATA +: 32];
    icr_port <= up_i[UP_ICR_PORT +: 2];
  end

  // ---- Request in flight ---------------------------------------------------
  // Only the video reset clears this flag, so a response that an AHB reset
  // orphaned still frees the link before the next request leaves.
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      request_busy <= 1'b0;
    end else begin
      request_busy <= req_valid | (request_busy & ~rsp_valid);
    end
  end

  assign req_ready = ports_ready & ~request_busy;

endmodule
