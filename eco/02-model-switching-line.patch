diff --git a/model/sdi_model_pkg.sv b/model/sdi_model_pkg.sv
index ea8150b..ff3dae9 100644
--- a/model/sdi_model_pkg.sv
+++ b/model/sdi_model_pkg.sv
@@ -324,6 +324,31 @@ package sdi_model_pkg;
     end
   endfunction
 
+  // ==========================================================================
+  // Port identity and switching-line keep-out
+  // ==========================================================================
+
+  localparam logic [3:0]  PORT_REVISION   = 4'd1;
+  localparam logic [31:0] SWITCH_RESET    = 32'h8239_8007;
+  localparam logic [31:0] SWITCH_WRITABLE = 32'h87FF_87FF;
+
+  function automatic logic [31:0] port_id_word(input int entries, input int port);
+    return {16'h5D10, 8'(entries), PORT_REVISION, 2'd0, 2'(port)};
+  endfunction
+
+  function automatic logic [31:0] switch_register(input int line_a, input bit enable_a, input int line_b,
+                                                  input bit enable_b);
+    return {enable_b, 4'd0, 11'(line_b), enable_a, 4'd0, 11'(line_a)};
+  endfunction
+
+  // A line is kept out when its own number is one more than an enabled
+  // switching line. The sum is taken wider than the line number, so a
+  // switching line of 2047 keeps out nothing.
+  function automatic bit keeps_out(input int line, input logic [31:0] switch_value);
+    return (switch_value[15] && line == int'(switch_value[10:0]) + 1)
+           || (switch_value[31] && line == int'(switch_value[26:16]) + 1);
+  endfunction
+
   // ==========================================================================
   // House timer
   // ==========================================================================
diff --git a/tb/coua_sdi_tb.sv b/tb/coua_sdi_tb.sv
index cc98d97..add5143 100644
--- a/tb/coua_sdi_tb.sv
+++ b/tb/coua_sdi_tb.sv
@@ -340,6 +340,7 @@ module coua_sdi_tb;
   localparam int PORT_ID           = 'h000;
   localparam int PORT_CONTROL      = 'h001;
   localparam int PORT_STATUS       = 'h002;
+  localparam int PORT_SWITCH       = 'h003;
   localparam int PORT_CRC_Y        = 'h010;
   localparam int PORT_CRC_C        = 'h011;
   localparam int PORT_LINE         = 'h012;
@@ -394,6 +395,16 @@ module coua_sdi_tb;
     ahb_write(port_address(port, PORT_CONTROL), {29'd0, value});
   endtask
 
+  // The image changes when the write completes, and a line that decides
+  // while the write is in flight may take either value
+  task automatic write_port_switch(input int port, input logic [31:0] value);
+    switch_pending[port] = 1'b1;
+    ahb_write(port_address(port, PORT_SWITCH), value);
+    port_switch[port]    = value & SWITCH_WRITABLE;
+    switch_written[port] = video_cycle;
+    switch_pending[port] = 1'b0;
+  endtask
+
   task automatic clear_port_counters(input int port);
     for (int w = PORT_CRC_Y; w <= PORT_TX_CUT; w++) begin
       ahb_write(port_address(port, w), 32'd0);
@@ -473,6 +484,7 @@ module coua_sdi_tb;
         filters[p][i] = '0;
       end
       port_control[p] = '0;
+      port_switch[p]  = SWITCH_RESET;
     end
     for (int n = 0; n < 16; n++) begin
       schedule[n].enable = 1'b0;
@@ -1767,7 +1779,7 @@ module coua_sdi_tb;
     expect_read(HUB_ID, 32'h5D1C_0001, "hub ID");
     expect_read(HUB_STATUS, 32'h1, "hub STATUS");
     for (int p = 0; p < PORTS; p++) begin
-      expect_read(port_address(p, PORT_ID), {16'h5D10, 8'(filter_count), 6'd0, 2'(p)}, "port ID");
+      expect_read(port_address(p, PORT_ID), port_id_word(filter_count, p), "port ID");
     end
 
     // Register accesses wait for the bridge
@@ -1833,10 +1845,10 @@ module coua_sdi_tb;
     // Unlisted offsets read zero and ignore writes; counters clear on a write
     ahb_write(16'h0018, 32'hFFFF_FFFF);
     expect_read(16'h0018, 32'h0, "unlisted hub offset");
-    ahb_write(port_address(1, 'h003), 32'hFFFF_FFFF);
-    expect_read(port_address(1, 'h003), 32'h0, "unlisted port word");
+    ahb_write(port_address(1, 'h004), 32'hFFFF_FFFF);
+    expect_read(port_address(1, 'h004), 32'h0, "unlisted port word");
     ahb_write(port_address(1, PORT_ID), 32'hFFFF_FFFF);
-    expect_read(port_address(1, PORT_ID), {16'h5D10, 8'(filter_count), 8'd1}, "port ID after a write");
+    expect_read(port_address(1, PORT_ID), port_id_word(filter_count, 1), "port ID after a write");
     if (filter_count < 32) begin
       ahb_write(port_address(1, PORT_FILTER + filter_count), 32'h37FF_FFFF);
       expect_read(port_address(1, PORT_FILTER + filter_count), 32'h0, "filter entry beyond the table");
diff --git a/tb/sdi_scoreboard_pkg.sv b/tb/sdi_scoreboard_pkg.sv
index 725af65..4700d9c 100644
--- a/tb/sdi_scoreboard_pkg.sv
+++ b/tb/sdi_scoreboard_pkg.sv
@@ -105,6 +105,13 @@ package sdi_scoreboard_pkg;
   logic [7:0]    sweep_sdid[FILTER_ENTRIES];
   logic [2:0]    port_control[PORTS];
 
+  // SWITCH images. A write in flight leaves the keep-out of the line that
+  // decides meanwhile open, since the register changes before the response.
+  logic [31:0]   port_switch[PORTS];
+  bit            switch_pending[PORTS];
+  longint        switch_written[PORTS];
+  bit            keep_out_model = 1'b1;
+
   // ==========================================================================
   // Expected extracted packets, kept per port and FIFO
   // ==========================================================================
@@ -154,6 +161,7 @@ package sdi_scoreboard_pkg;
   anc_packet inserted_packet[PORTS][$];
   int        inserted_line[PORTS][$];
   int        inserted_space[PORTS][$];
+  int        kept_lines[PORTS];
   bit        tx_lossless = 1'b1;
   int        scheduled_total = 0;
 
@@ -234,6 +242,7 @@ package sdi_scoreboard_pkg;
       inserted_packet[p].delete();
       inserted_line[p].delete();
       inserted_space[p].delete();
+      kept_lines[p]           = 0;
       rx_good_words[p]        = 0;
       tx_good_words[p]        = 0;
     end
@@ -270,6 +279,7 @@ package sdi_scoreboard_pkg;
     rotation_window  = 1'b0;
     rate_window      = 1'b0;
     tx_words_only    = 1'b0;
+    keep_out_model   = 1'b1;
     audio_ports.delete();
     for (int p = 0; p < PORTS; p++) begin
       rx_format[p]         = idle;
@@ -289,6 +299,9 @@ package sdi_scoreboard_pkg;
       rx_restart[p]        = 1'b0;
       tx_restart[p]        = 1'b0;
       port_control[p]      = '0;
+      port_switch[p]       = SWITCH_RESET;
+      switch_pending[p]    = 1'b0;
+      switch_written[p]    = 0;
       rx_checked_cycles[p] = 0;
       tx_checked_cycles[p] = 0;
       for (int i = 0; i < FILTER_ENTRIES; i++) begin
diff --git a/tb/sdi_tx_monitor.sv b/tb/sdi_tx_monitor.sv
index e7fb1e1..13c85cb 100644
--- a/tb/sdi_tx_monitor.sv
+++ b/tb/sdi_tx_monitor.sv
@@ -33,6 +33,8 @@ module sdi_tx_monitor
   int          line_left[2];
   logic [9:0]  line_word[2];
   int          line_number[2];
+  bit          line_kept;
+  bit          line_unsure;
   bit          chain_open[2];
   int          packet_left[2];
   int          packet_index[2];
@@ -78,6 +80,8 @@ module sdi_tx_monitor
     sample        = 0;
     armed         = 1'b0;
     reported      = 0;
+    line_kept     = 1'b0;
+    line_unsure   = 1'b0;
     for (int s = 0; s < 2; s++) begin
       space[s]        = SPACE_NONE;
       trs_left[s]     = 0;
@@ -124,13 +128,14 @@ module sdi_tx_monitor
   // A head packet that has long been queued must take free space that holds
   // it. The FIFO has one head, so an insertion in the other stream that is
   // running or ended within the look-ahead window excuses it.
-  localparam int READY_MARGIN = 400;
-  localparam int HEAD_MARGIN  = 8;
+  localparam int READY_MARGIN  = 400;
+  localparam int HEAD_MARGIN   = 8;
+  localparam int SWITCH_MARGIN = 16;
 
   function automatic void check_missed(input int stream);
     anc_packet head;
     longint    limit;
-    if (!armed || !tx_lossless || !port_control[port][2] || !spacing_locked(stream)
+    if (!armed || !tx_lossless || !port_control[port][2] || !spacing_locked(stream) || line_kept || line_unsure
         || expected_tx[port].size() == 0 || insert_left[1 - stream] > 0
         || insert_end[1 - stream] + HEAD_MARGIN > sample) begin
       return;
@@ -214,6 +219,14 @@ module sdi_tx_monitor
         line_word[stream] = in_word;
       end else if (line_left[stream] == 3) begin
         line_number[stream] = line_decode(line_word[stream], in_word);
+        // The keep-out of the line follows its Y line number and SWITCH
+        if (stream == STREAM_Y) begin
+          line_unsure = switch_pending[port] || switch_written[port] + SWITCH_MARGIN > video_cycle;
+          line_kept   = keep_out_model && keeps_out(line_number[stream], port_switch[port]);
+          if (armed && line_kept) begin
+            kept_lines[port]++;
+          end
+        end
       end
       if (line_left[stream] > 2) begin
         crc[stream] = crc18_word(crc[stream], seen);
@@ -307,6 +320,11 @@ module sdi_tx_monitor
               if (!spacing_locked(stream)) begin
                 miss(stream, "insertion before two lines of equal spacing", insert_head[stream][3], 10'h000);
               end
+              if (line_kept && !line_unsure) begin
+                miss(stream, $sformatf("%s inserted in line %0d, which follows a switching line (SWITCH %08h)",
+                                       insert_packet[stream].describe(), line_number[STREAM_Y], port_switch[port]),
+                     insert_head[stream][3], 10'h000);
+              end
               limit = eav_at[stream] + ((space[stream] == SPACE_HANC) ? sav_spacing[stream][0]
                                                                        : eav_spacing[stream][0]);
               if (insert_start[stream] + length > limit) begin
