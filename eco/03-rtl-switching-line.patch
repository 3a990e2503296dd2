diff -ruN a/rtl/sdi_port.sv b/rtl/sdi_port.sv
--- a/rtl/sdi_port.sv
+++ b/rtl/sdi_port.sv
@@ -131,6 +131,10 @@
   logic                         ctrl_extract_enable;
   logic                         ctrl_delete_enable;
   logic                         ctrl_insert_enable;
+  logic [11:0]                  switch_after_a;
+  logic                         switch_enable_a;
+  logic [11:0]                  switch_after_b;
+  logic                         switch_enable_b;
   logic                         status_aligned;
   logic [4:0]                   status_offset;
   logic                         status_tx_locked;
@@ -172,7 +176,7 @@
     .req_addr            (req_addr),
     .req_data            (req_data),
     .rsp_valid           (rsp_valid),
-    .rsp_data            (rsp_data),
+    .rsp_word            (rsp_data),
     .events              (events),
     .status_aligned      (status_aligned),
     .status_offset       (status_offset),
@@ -181,7 +185,11 @@
     .filter_table        (filter_table),
     .ctrl_extract_enable (ctrl_extract_enable),
     .ctrl_delete_enable  (ctrl_delete_enable),
-    .ctrl_insert_enable  (ctrl_insert_enable)
+    .ctrl_insert_enable  (ctrl_insert_enable),
+    .switch_after_a      (switch_after_a),
+    .switch_enable_a     (switch_enable_a),
+    .switch_after_b      (switch_after_b),
+    .switch_enable_b     (switch_enable_b)
   );
 
   // ==========================================================================
@@ -441,6 +449,10 @@
     .ctrl_delete_enable (ctrl_delete_enable),
     .ctrl_insert_enable (ctrl_insert_enable),
     .frame_strobe       (frame_strobe),
+    .switch_after_a     (switch_after_a),
+    .switch_enable_a    (switch_enable_a),
+    .switch_after_b     (switch_after_b),
+    .switch_enable_b    (switch_enable_b),
     .fifo_rd_en         (ins_rd_en),
     .fifo_rd_count      (ins_rd_count),
     .fifo_rd_data       (ins_rd_data),
diff -ruN a/rtl/sdi_port_regs.sv b/rtl/sdi_port_regs.sv
--- a/rtl/sdi_port_regs.sv
+++ b/rtl/sdi_port_regs.sv
@@ -18,7 +18,7 @@
   input  logic [31:0]                  req_data,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic                         rsp_valid,
-  output logic [31:0]                  rsp_data,
+  output logic [31:0]                  rsp_word,
 
   input  logic [27:0]                  events,
   input  logic                         status_aligned,
@@ -29,14 +29,20 @@
   output logic [FILTER_ENTRIES*32-1:0] filter_table,
   output logic                         ctrl_extract_enable,
   output logic                         ctrl_delete_enable,
-  output logic                         ctrl_insert_enable
+  output logic                         ctrl_insert_enable,
+  output logic [11:0]                  switch_after_a,
+  output logic                         switch_enable_a,
+  output logic [11:0]                  switch_after_b,
+  output logic                         switch_enable_b
 );
 
   localparam int COUNTERS = 14;
+  localparam int REVISION = 1;
 
   // ---- Address decode ------------------------------------------------------
   logic                      write;
   logic                      control_write;
+  logic                      switch_write;
   logic                      counter_select;
   logic [3:0]                counter_index;
   logic                      filter_select;
@@ -46,6 +52,7 @@
 
   assign write          = req_valid & req_write;
   assign control_write  = write & (req_addr == 10'h001);
+  assign switch_write   = write & (req_addr == 10'h003);
   assign counter_index  = req_addr[3:0];
   assign counter_select = (req_addr[9:4] == 6'h01) & (counter_index < 4'(COUNTERS));
   assign filter_index   = req_addr[4:0];
@@ -89,6 +96,47 @@
   assign ctrl_delete_enable  = control_q[1];
   assign ctrl_insert_enable  = control_q[2];
 
+  // ---- Switching lines -----------------------------------------------------
+  // Lines 7 and 569 at reset, since the inserter cannot tell a one-field
+  // from a two-field format. The inserter reads the line after each and its
+  // enable from registers that follow the written ones one cycle later, so
+  // that its compare starts from flops and the sum lies between two flops
+  // of this block. Summed on the write itself, the sum had sat behind the
+  // request data's long wire and missed setup by 0.63 ns. The sum keeps its
+  // carry, so that switching line 2047 keeps out no line.
+  logic [10:0] switch_line_a;
+  logic [10:0] switch_line_b;
+  logic        switch_on_a;
+  logic        switch_on_b;
+
+  always_ff @(posedge clk_video or posedge reset) begin
+    if (reset) begin
+      switch_line_a <= 11'd7;
+      switch_on_a   <= 1'b1;
+      switch_line_b <= 11'd569;
+      switch_on_b   <= 1'b1;
+    end else if (switch_write) begin
+      switch_line_a <= req_data[10:0];
+      switch_on_a   <= req_data[15];
+      switch_line_b <= req_data[26:16];
+      switch_on_b   <= req_data[31];
+    end
+  end
+
+  always_ff @(posedge clk_video or posedge reset) begin
+    if (reset) begin
+      switch_after_a  <= 12'd8;
+      switch_enable_a <= 1'b1;
+      switch_after_b  <= 12'd570;
+      switch_enable_b <= 1'b1;
+    end else begin
+      switch_after_a  <= {1'b0, switch_line_a} + 12'd1;
+      switch_enable_a <= switch_on_a;
+      switch_after_b  <= {1'b0, switch_line_b} + 12'd1;
+      switch_enable_b <= switch_on_b;
+    end
+  end
+
   // ---- Filter table --------------------------------------------------------
   logic [FILTER_ENTRIES-1:0]       filter_clk;
   logic [FILTER_ENTRIES-1:0][26:0] filter_fields;
@@ -164,7 +212,19 @@
   end
 
   // ---- Read data -----------------------------------------------------------
+  // Release 1.0's words keep their own mux and response register. The
+  // revision and the SWITCH word, which read zero at every other address,
+  // have a response register of their own, and the two registers join by an
+  // OR at the response's output, where the link node's response register
+  // has over 4 ns to spare: an OR ahead of the response register put five
+  // gates behind the release mux, on a path that release 1.0 meets by
+  // 0.58 ns.
   logic [31:0] read_data;
+  // The SWITCH word's bits 31, 26:16, 15 and 10:0; the revision lies in
+  // bits 7:4
+  logic [23:0] added_data;
+  logic [23:0] rsp_added;
+  logic [31:0] rsp_data;
 
   always_comb begin
     read_data = '0;
@@ -182,6 +242,15 @@
     end
   end
 
+  always_comb begin
+    added_data = '0;
+    case (req_addr)
+      10'h000: added_data = {13'd0, 3'd0, 4'(REVISION), 4'd0};
+      10'h003: added_data = {switch_on_b, switch_line_b, switch_on_a, switch_line_a};
+      default: added_data = '0;
+    endcase
+  end
+
   // ---- Response ------------------------------------------------------------
   always_ff @(posedge clk_video or posedge reset) begin
     if (reset) begin
@@ -194,11 +263,15 @@
   always_ff @(posedge clk_video) begin
     if (req_valid) begin
       if (req_write) begin
-        rsp_data <= '0;
+        rsp_data  <= '0;
+        rsp_added <= '0;
       end else begin
-        rsp_data <= read_data;
+        rsp_data  <= read_data;
+        rsp_added <= added_data;
       end
     end
   end
 
+  assign rsp_word = rsp_data | {rsp_added[23], 4'd0, rsp_added[22:12], rsp_added[11], 4'd0, rsp_added[10:0]};
+
 endmodule
diff -ruN a/rtl/sdi_tx_insert.sv b/rtl/sdi_tx_insert.sv
--- a/rtl/sdi_tx_insert.sv
+++ b/rtl/sdi_tx_insert.sv
@@ -12,6 +12,10 @@
   input  logic                         ctrl_delete_enable,
   input  logic                         ctrl_insert_enable,
   input  logic                         frame_strobe,
+  input  logic [11:0]                  switch_after_a,
+  input  logic                         switch_enable_a,
+  input  logic [11:0]                  switch_after_b,
+  input  logic                         switch_enable_b,
   output logic                         fifo_rd_en,
   input  logic [8:0]                   fifo_rd_count,
   input  logic [31:0]                  fifo_rd_data,
@@ -48,24 +52,31 @@
   logic        crc_enable;
   logic        crc_word0;
   logic        crc_word1;
+  logic        keep_out;
 
   sdi_tx_timing u_timing (
-    .clk_video  (clk_video),
-    .reset      (reset),
-    .y_trs      (trs_y),
-    .c_trs      (trs_c),
-    .y_vbit     (xp_word[17]),
-    .y_hbit     (xp_word[16]),
-    .space_open (space_open),
-    .space_vanc (space_vanc),
-    .room_next  (room_next),
-    .hanc_size  (hanc_size),
-    .vanc_size  (vanc_size),
-    .locked     (status_tx_locked),
-    .crc_start  (crc_start),
-    .crc_enable (crc_enable),
-    .crc_word0  (crc_word0),
-    .crc_word1  (crc_word1)
+    .clk_video       (clk_video),
+    .reset           (reset),
+    .y_trs           (trs_y),
+    .c_trs           (trs_c),
+    .y_vbit          (xp_word[17]),
+    .y_hbit          (xp_word[16]),
+    .y_word          (xp_word[19:10]),
+    .switch_after_a  (switch_after_a),
+    .switch_enable_a (switch_enable_a),
+    .switch_after_b  (switch_after_b),
+    .switch_enable_b (switch_enable_b),
+    .keep_out        (keep_out),
+    .space_open      (space_open),
+    .space_vanc      (space_vanc),
+    .room_next       (room_next),
+    .hanc_size       (hanc_size),
+    .vanc_size       (vanc_size),
+    .locked          (status_tx_locked),
+    .crc_start       (crc_start),
+    .crc_enable      (crc_enable),
+    .crc_word0       (crc_word0),
+    .crc_word1       (crc_word1)
   );
 
   // ---- Insertion queue -------------------------------------------------------
@@ -95,6 +106,7 @@
     .fifo_rd_valid      (fifo_rd_valid),
     .ins_word_freed     (ins_word_freed),
     .locked             (status_tx_locked),
+    .keep_out           (keep_out),
     .space_vanc         (space_vanc),
     .room_next          (room_next),
     .hanc_size          (hanc_size),
diff -ruN a/rtl/sdi_tx_queue.sv b/rtl/sdi_tx_queue.sv
--- a/rtl/sdi_tx_queue.sv
+++ b/rtl/sdi_tx_queue.sv
@@ -13,6 +13,7 @@
   input  logic        fifo_rd_valid,
   output logic        ins_word_freed,
   input  logic        locked,
+  input  logic        keep_out,
   input  logic        space_vanc,
   input  logic [11:0] room_next,
   input  logic [11:0] hanc_size,
@@ -123,7 +124,7 @@
   assign drop       = frame_drop | (head_valid & ~start & ((head_region == 2'd3) | head_oversize));
 
   assign region_ok = space_vanc ? (head_region[0] ^ head_region[1]) : ~head_region[0];
-  assign offer     = head_valid & head_ready & head_fits & locked & ctrl_insert_enable & ~emit_active & region_ok;
+  assign offer     = head_valid & head_ready & head_fits & locked & ctrl_insert_enable & ~keep_out & ~emit_active & region_ok;
   assign offer_y   = offer & head_stream;
   assign offer_c   = offer & ~head_stream;
 
diff -ruN a/rtl/sdi_tx_timing.sv b/rtl/sdi_tx_timing.sv
--- a/rtl/sdi_tx_timing.sv
+++ b/rtl/sdi_tx_timing.sv
@@ -9,6 +9,12 @@
   input  logic        c_trs,
   input  logic        y_vbit,
   input  logic        y_hbit,
+  input  logic [9:0]  y_word,
+  input  logic [11:0] switch_after_a,
+  input  logic        switch_enable_a,
+  input  logic [11:0] switch_after_b,
+  input  logic        switch_enable_b,
+  output logic        keep_out,
   output logic        space_open,
   output logic        space_vanc,
   output logic [11:0] room_next,
@@ -150,6 +156,30 @@
     end
   end
 
+  // ---- Switching-line keep-out -----------------------------------------------
+  // The line number comes from the line's own LN0 and LN1 in the input
+  // register (positions 1 and 2). The decision is registered at position 3,
+  // well ahead of the first HANC offer at position 8, and holds for the
+  // whole line, so a SWITCH write acts from the next line on.
+  logic [6:0]  line_low;
+  logic [10:0] line_number;
+
+  assign line_number = {y_word[5:2], line_low};
+
+  always_ff @(posedge clk_video) begin
+    if (position == 12'd1) begin
+      line_low <= y_word[8:2];
+    end
+  end
+
+  always_ff @(posedge clk_video or posedge reset) begin
+    if (reset) begin
+      keep_out <= 1'b0;
+    end else if (position == 12'd2) begin
+      keep_out <= (switch_enable_a & ({1'b0, line_number} == switch_after_a)) | (switch_enable_b & ({1'b0, line_number} == switch_after_b));
+    end
+  end
+
   // ---- CRC span --------------------------------------------------------------
   // Both line CRCs run from the first word after SAV to LN1.
   logic crc_run;
