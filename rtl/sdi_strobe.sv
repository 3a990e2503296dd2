// ============================================================================
// sdi_strobe.sv  House strobe capture and the hub's house timer
// ============================================================================

module sdi_strobe (
  input  logic        clk_video,
  input  logic        reset_n,
  input  logic        house_line,
  input  logic        house_frame,
  output logic        line_strobe,
  output logic        frame_strobe,
  output logic        timer_strobe,
  output logic [11:0] word_count,
  output logic [11:0] line_count,
  output logic        ports_ready
);

  // Cycles from the release of sb_reset at the hub until every partition has
  // left reset, so that no register request reaches a partition in reset
  localparam int PORT_RELEASE_CYCLES = 4;

  logic [PORT_RELEASE_CYCLES-1:0] release_delay;
  logic [2:0]                     line_delay;
  logic [2:0]                     frame_delay;

  // ---- Capture, cycle 1 ----------------------------------------------------
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      line_strobe  <= 1'b0;
      frame_strobe <= 1'b0;
    end else begin
      line_strobe  <= house_line;
      frame_strobe <= house_frame;
    end
  end

  // ---- House timer ---------------------------------------------------------
  // The hub's timer restarts in cycle 4 like every port's, so that HOUSE
  // reads the value that the ports put into packet headers.
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      line_delay  <= 3'd0;
      frame_delay <= 3'd0;
    end else begin
      line_delay  <= {line_delay[1:0], line_strobe};
      frame_delay <= {frame_delay[1:0], frame_strobe};
    end
  end

  assign timer_strobe = line_delay[2];

  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      word_count <= 12'd0;
      line_count <= 12'd0;
    end else if (line_delay[2]) begin
      word_count <= 12'd0;
      line_count <= frame_delay[2] ? 12'd0 : line_count + 12'd1;
    end else if (word_count != 12'hFFF) begin
      word_count <= word_count + 12'd1;
    end
  end

  // ---- Partition release ---------------------------------------------------
  always_ff @(posedge clk_video or negedge reset_n) begin
    if (!reset_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[PORT_RELEASE_CYCLES-2:0], 1'b1};
    end
  end

  assign ports_ready = release_delay[PORT_RELEASE_CYCLES-1];

endmodule
