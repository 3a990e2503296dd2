// ============================================================================
// sdi_fifo.sv  Span-reserving FIFO around one two-port SRAM
// ============================================================================

module sdi_fifo (
  input  logic        clk_video,
  input  logic        reset,

  input  logic        reserve_en,
  input  logic [8:0]  reserve_len,
  output logic [7:0]  tail,
  output logic [8:0]  free_count,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        commit_en,
  input  logic [8:0]  commit_len,

  input  logic        rd_en,
  output logic [8:0]  rd_count,
  output logic [31:0] rd_data,
  output logic        rd_valid
);

  logic [7:0] read_ptr;
  logic       read_pending;
  logic [8:0] reserved;
  logic [8:0] committed;

  assign reserved  = reserve_en ? reserve_len : 9'd0;
  assign committed = commit_en ? commit_len : 9'd0;

  // ---- Pointers and counts ---------------------------------------------------
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      tail         <= 8'd0;
      free_count   <= 9'd256;
      read_ptr     <= 8'd0;
      rd_count     <= 9'd0;
      read_pending <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      tail         <= tail + reserved[7:0];
      free_count   <= free_count - reserved + {8'd0, rd_en};
      read_ptr     <= read_ptr + {7'd0, rd_en};
      rd_count     <= rd_count + committed - {8'd0, rd_en};
      read_pending <= rd_en;
      rd_valid     <= read_pending;
    end
  end

  // ---- Storage ---------------------------------------------------------------
  sdi_sram_2p_256x32 u_sram (
    .clk     (clk_video),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (read_ptr),
    .rd_data (rd_data)
  );

endmodule
