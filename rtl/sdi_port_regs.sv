// ============================================================================
// sdi_port_regs.sv  Port control, status, counters and filter table
// ============================================================================

module sdi_port_regs #(
  parameter int FILTER_ENTRIES = 16
) (
  input  logic                         clk_video,
  input  logic                         reset,
  input  logic                         test_mode,
  input  logic [1:0]                   port_id,

  input  logic                         req_valid,
  input  logic                         req_write,
  input  logic [9:0]                   req_addr,
  // Bits 31, 30 and 27 of a filter entry are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         rsp_valid,
  output logic [31:0]                  rsp_word,

  input  logic [27:0]                  events,
  input  logic                         status_aligned,
  input  logic [4:0]                   status_offset,
  input  logic                         status_tx_locked,
  input  logic                         status_ins_empty,

  output logic [FILTER_ENTRIES*32-1:0] filter_table,
  output logic                         ctrl_extract_enable,
  output logic                         ctrl_delete_enable,
  output logic                         ctrl_insert_enable,
  output logic [11:0]                  switch_after_a,
  output logic                         switch_enable_a,
  output logic [11:0]                  switch_after_b,
  output logic                         switch_enable_b
);

  localparam int COUNTERS = 14;
  localparam int REVISION = 1;

  // ---- Address decode ------------------------------------------------------
  logic                      write;
  logic                      control_write;
  logic                      switch_write;
  logic                      counter_select;
  logic [3:0]                counter_index;
  logic                      filter_select;
  logic [4:0]                filter_index;
  logic [COUNTERS-1:0]       counter_clear;
  logic [FILTER_ENTRIES-1:0] filter_write;

  assign write          = req_valid & req_write;
  assign control_write  = write & (req_addr == 10'h001);
  assign switch_write   = write & (req_addr == 10'h003);
  assign counter_index  = req_addr[3:0];
  assign counter_select = (req_addr[9:4] == 6'h01) & (counter_index < 4'(COUNTERS));
  assign filter_index   = req_addr[4:0];
  assign filter_select  = (req_addr[9:8] == 2'b01) & (req_addr[7:0] < 8'(FILTER_ENTRIES));

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      counter_clear[k] = write & counter_select & (counter_index == 4'(k));
    end
  end

  always_comb begin
    for (int i = 0; i < FILTER_ENTRIES; i++) begin
      filter_write[i] = write & filter_select & (filter_index == 5'(i));
    end
  end

  // ---- Control -------------------------------------------------------------
  // The gates stay open while reset is high. A simulation that starts with
  // reset already high sees no reset edge, and the banks then still take
  // their reset values from the clock.
  logic       control_clk;
  logic [2:0] control_q;

  sdi_clock_gate u_control_gate (
    .clk         (clk_video),
    .enable      (control_write | reset),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or posedge reset) begin
    if (reset) begin
      control_q <= '0;
    end else begin
      control_q <= req_data[2:0];
    end
  end

  assign ctrl_extract_enable = control_q[0];
  assign ctrl_delete_enable  = control_q[1];
  assign ctrl_insert_enable  = control_q[2];

  // ---- Switching lines -----------------------------------------------------
  // Lines 7 and 569 at reset, since the inserter cannot tell a one-field
  // from a two-field format. The inserter reads the line after each and its
  // enable from registers that follow the written ones one cycle later, so
  // that its compare starts from flops and the sum lies between two flops
  // of this block. Summed on the write itself, the sum had sat behind the
  // request data's long wire and missed setup by 0.63 ns. The sum keeps its
  // carry, so that switching line 2047 keeps out no line.
  logic [10:0] switch_line_a;
  logic [10:0] switch_line_b;
  logic        switch_on_a;
  logic        switch_on_b;

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      switch_line_a <= 11'd7;
      switch_on_a   <= 1'b1;
      switch_line_b <= 11'd569;
      switch_on_b   <= 1'b1;
    end else if (switch_write) begin
      switch_line_a <= req_data[10:0];
      switch_on_a   <= req_data[15];
      switch_line_b <= req_data[26:16];
      switch_on_b   <= req_data[31];
    end
  end

  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      switch_after_a  <= 12'd8;
      switch_enable_a <= 1'b1;
      switch_after_b  <= 12'd570;
      switch_enable_b <= 1'b1;
    end else begin
      switch_after_a  <= {1'b0, switch_line_a} + 12'd1;
      switch_enable_a <= switch_on_a;
      switch_after_b  <= {1'b0, switch_line_b} + 12'd1;
      switch_enable_b <= switch_on_b;
    end
  end

  // ---- Filter table --------------------------------------------------------
  logic [FILTER_ENTRIES-1:0]       filter_clk;
  logic [FILTER_ENTRIES-1:0][26:0] filter_fields;
  logic [FILTER_ENTRIES-1:0][1:0]  filter_streams;
  logic [FILTER_ENTRIES-1:0][31:0] filter_words;

  for (genvar i = 0; i < FILTER_ENTRIES; i++) begin : g_filter
    sdi_clock_gate u_filter_gate (
      .clk         (clk_video),
      .enable      (filter_write[i] | reset),
      .test_enable (test_mode),
      .gated_clk   (filter_clk[i])
    );

    always_ff @(posedge filter_clk[i] or posedge reset) begin
      if (reset) begin
        filter_fields[i]  <= '0;
        filter_streams[i] <= '0;
      end else begin
        filter_fields[i]  <= req_data[26:0];
        filter_streams[i] <= req_data[29:28];
      end
    end

    assign filter_words[i] = {2'b00, filter_streams[i], 1'b0, filter_fields[i]};
  end

  assign filter_table = filter_words;

  // ---- Error and traffic counters ------------------------------------------
  // An event adds 0, 1 or 2. The carry into bit 1 and above is the AND of
  // the bits below it, formed by a prefix tree over bits 31 to 1, so that a
  // counter is a few gate levels deep instead of a 32-bit ripple.
  logic [COUNTERS-1:0][31:0] counter_q;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        plus_one;
    logic        plus_two;
    logic        carry_in;
    logic [31:1] ones;
    logic [31:0] carry;
    logic        saturate;

    assign plus_one = events[2*k+1:2*k] == 2'd1;
    assign plus_two = events[2*k+1];
    assign carry_in = plus_two | (plus_one & counter_q[k][0]);

    always_comb begin
      ones = counter_q[k][31:1];
      for (int level = 0; level < 5; level++) begin
        for (int bit_index = 1; bit_index < 32; bit_index++) begin
          if (((bit_index - 1) & (1 << level)) != 0) begin
            ones[bit_index] = ones[bit_index] & ones[(((bit_index - 1) >> level) << level)];
          end
        end
      end
    end

    assign carry    = {ones[30:1] & {30{carry_in}}, carry_in, plus_one};
    assign saturate = carry_in & ones[31];

    always_ff @(posedge clk_video or posedge reset) begin
      if (reset) begin
        counter_q[k] <= '0;
      end else if (counter_clear[k]) begin
        counter_q[k] <= '0;
      end else if (saturate) begin
        counter_q[k] <= '1;
      end else begin
        counter_q[k] <= counter_q[k] ^ carry;
      end
    end
  end

  // ---- Read data -----------------------------------------------------------
  // Release 1.0's words keep their own mux and response register. The
  // revision and the SWITCH word, which read zero at every other address,
  // have a response register of their own, and the two registers join by an
  // OR at the response's output, where the link node's response register
  // has over 4 ns to spare: an OR ahead of the response register put five
  // gates behind the release mux, on a path that release 1.0 meets by
  // 0.58 ns.
  logic [31:0] read_data;
  // The SWITCH word's bits 31, 26:16, 15 and 10:0; the revision lies in
  // bits 7:4
  logic [23:0] added_data;
  logic [23:0] rsp_added;
  logic [31:0] rsp_data;

  always_comb begin
    read_data = '0;
    if (counter_select) begin
      read_data = counter_q[counter_index];
    end else if (filter_select) begin
      read_data = filter_words[filter_index];
    end else begin
      case (req_addr)
        10'h000: read_data = {16'h5D10, 8'(FILTER_ENTRIES), 6'd0, port_id};
        10'h001: read_data = {29'd0, control_q};
        10'h002: read_data = {24'd0, status_ins_empty, status_tx_locked, status_offset, status_aligned};
        default: read_data = '0;
      endcase
    end
  end

  always_comb begin
    added_data = '0;
    case (req_addr)
      10'h000: added_data = {13'd0, 3'd0, 4'(REVISION), 4'd0};
      10'h003: added_data = {switch_on_b, switch_line_b, switch_on_a, switch_line_a};
      default: added_data = '0;
    endcase
  end

  // ---- Response ------------------------------------------------------------
  always_ff @(posedge clk_video or posedge reset) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
    end
  end

  always_ff @(posedge clk_video) begin
    if (req_valid) begin
      if (req_write) begin
        rsp_data  <= '0;
        rsp_added <= '0;
      end else begin
        rsp_data  <= read_data;
        rsp_added <= added_data;
      end
    end
  end

  assign rsp_word = rsp_data | {rsp_added[23], 4'd0, rsp_added[22:12], rsp_added[11], 4'd0, rsp_added[10:0]};

endmodule
