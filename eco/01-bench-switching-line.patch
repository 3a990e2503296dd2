diff --git a/designs/coua_sdi.json b/designs/coua_sdi.json
index bf0ab29..d4ec1c0 100644
--- a/designs/coua_sdi.json
+++ b/designs/coua_sdi.json
@@ -89,7 +89,8 @@
       "+test=format",
       "+test=pair",
       "+test=hd1080p50",
-      "+test=ahb"
+      "+test=ahb",
+      "+test=switch_line"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/designs/sdi_port.json b/designs/sdi_port.json
index 65eaa9d..577643f 100644
--- a/designs/sdi_port.json
+++ b/designs/sdi_port.json
@@ -74,7 +74,8 @@
       "+test=format",
       "+test=pair",
       "+test=hd1080p50",
-      "+test=ahb"
+      "+test=ahb",
+      "+test=switch_line"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/coua_sdi_tb.sv b/tb/coua_sdi_tb.sv
index 0f58b7e..cc98d97 100644
--- a/tb/coua_sdi_tb.sv
+++ b/tb/coua_sdi_tb.sv
@@ -1861,24 +1861,82 @@ module coua_sdi_tb;
     end
   endtask
 
+  // ---- Audio packet that meets the switching line -------------------------------
+
+  // Lines 1 to 7 leave six words of HANC, so an audio packet queued in line 4
+  // first fits in line 8. That line follows the switching line of SMPTE RP 168
+  // and must carry no inserted packet, so the packet belongs in line 9.
+  task automatic run_switch_line();
+    format_t     format;
+    anc_packet   audio;
+    int          found;
+    format = make_format(400, 100, 10, 1, 0);
+    bring_up(format, format);
+    configure_ports(4'hF, 3'b111);
+    audio = library_packet(STREAM_C, 8'hE7, 8'h01, 24, 0);
+    schedule[0].every_line = 1'b1;
+    schedule[0].port_mask  = 4'hF;
+    schedule[0].line       = 0;
+    schedule[0].start      = 0;
+    schedule[0].length     = audio.insert_length();
+    schedule[0].packet     = audio;
+    write_library_packet(0, audio);
+    ahb_write(16'h0104, {6'd0, 10'(schedule[0].length), 16'd0});
+    enable_hub(1'b1);
+    start_traffic(PLAN_AUDIO_ONE, PLAN_TX_SWITCH, 4'hF);
+    start_strobes(400, 8);
+
+    // The entry sends one packet, at the first strobe after line 3 starts
+    while (tx_line_number[0] != 3) begin
+      @(posedge clk_video);
+    end
+    @(posedge clk_video iff house_line);
+    ahb_write(16'h0100, {1'b1, 1'b1, 10'd0, 4'hF, 16'd0});
+    schedule[0].enable = 1'b1;
+    stop_schedule();
+    wait_tx_lines(0, 10);
+    drain();
+    wait_insert_empty(4);
+
+    for (int p = 0; p < PORTS; p++) begin
+      found = 0;
+      foreach (inserted_packet[p][i]) begin
+        if (inserted_packet[p][i] == audio) begin
+          found++;
+          if (inserted_line[p][i] != 9 || inserted_space[p][i] != 0) begin
+            fail($sformatf("port %0d: audio packet %s went out in line %0d %s, expected line 9 HANC %s", p,
+                           audio.describe(), inserted_line[p][i], inserted_space[p][i] ? "VANC" : "HANC",
+                           "(line 8 follows switching line 7)"));
+          end
+        end
+      end
+      if (found != 1) begin
+        fail($sformatf("port %0d: audio packet %s inserted %0d times, expected once in line 9", p, audio.describe(),
+                       found));
+      end
+    end
+    check_all(1'b0);
+  endtask
+
   initial begin
     rst_video_n = 1'b1;
     ahb_hresetn = 1'b1;
     test_mode   = 1'b0;
     #(5ns);
     case (test_name)
-      "workload":  run_workload();
-      "resets":    run_resets();
-      "bridge":    run_bridge();
-      "ready":     run_ready();
-      "receive":   run_receive();
-      "align":     run_align();
-      "insert":    run_insert();
-      "format":    run_format();
-      "pair":      run_pair();
-      "hd1080p50": run_hd1080p50();
-      "ahb":       run_ahb();
-      default:     fail($sformatf("unknown test %s", test_name));
+      "workload":    run_workload();
+      "resets":      run_resets();
+      "bridge":      run_bridge();
+      "ready":       run_ready();
+      "receive":     run_receive();
+      "align":       run_align();
+      "insert":      run_insert();
+      "format":      run_format();
+      "pair":        run_pair();
+      "hd1080p50":   run_hd1080p50();
+      "ahb":         run_ahb();
+      "switch_line": run_switch_line();
+      default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish();
   end
diff --git a/tb/plusargs.txt b/tb/plusargs.txt
index e34c85e..ead4cac 100644
--- a/tb/plusargs.txt
+++ b/tb/plusargs.txt
@@ -9,3 +9,4 @@
 +test=pair
 +test=hd1080p50
 +test=ahb
++test=switch_line
diff --git a/tb/sdi_scoreboard_pkg.sv b/tb/sdi_scoreboard_pkg.sv
index 763e8af..725af65 100644
--- a/tb/sdi_scoreboard_pkg.sv
+++ b/tb/sdi_scoreboard_pkg.sv
@@ -59,7 +59,8 @@ package sdi_scoreboard_pkg;
     PLAN_TX_DELETE_FULL,
     PLAN_TX_WORKLOAD,
     PLAN_TX_HANC_FULL,
-    PLAN_TX_FORMAT
+    PLAN_TX_FORMAT,
+    PLAN_TX_SWITCH
   } plan_t;
 
   format_t rx_format[PORTS];
@@ -75,6 +76,7 @@ package sdi_scoreboard_pkg;
   int      rx_glitch[PORTS];
   int      rx_lines_sent[PORTS];
   int      tx_lines_sent[PORTS];
+  int      tx_line_number[PORTS];
   bit      rx_restart[PORTS];
   bit      tx_restart[PORTS];
   bit      tx_words_only = 1'b0;
@@ -147,6 +149,11 @@ package sdi_scoreboard_pkg;
   int        tx_cut_seen[PORTS];
   int        tx_deleted_seen[PORTS];
   int        tx_region_hits[PORTS][2];
+
+  // Every inserted packet with the number of its line and its space
+  anc_packet inserted_packet[PORTS][$];
+  int        inserted_line[PORTS][$];
+  int        inserted_space[PORTS][$];
   bit        tx_lossless = 1'b1;
   int        scheduled_total = 0;
 
@@ -224,6 +231,9 @@ package sdi_scoreboard_pkg;
       tx_deleted_seen[p]      = 0;
       tx_region_hits[p][0]    = 0;
       tx_region_hits[p][1]    = 0;
+      inserted_packet[p].delete();
+      inserted_line[p].delete();
+      inserted_space[p].delete();
       rx_good_words[p]        = 0;
       tx_good_words[p]        = 0;
     end
@@ -275,6 +285,7 @@ package sdi_scoreboard_pkg;
       rx_glitch[p]         = -1;
       rx_lines_sent[p]     = 0;
       tx_lines_sent[p]     = 0;
+      tx_line_number[p]    = 0;
       rx_restart[p]        = 1'b0;
       tx_restart[p]        = 1'b0;
       port_control[p]      = '0;
diff --git a/tb/sdi_source.sv b/tb/sdi_source.sv
index 38da970..257efa0 100644
--- a/tb/sdi_source.sv
+++ b/tb/sdi_source.sv
@@ -225,6 +225,8 @@ module sdi_source
   // ==========================================================================
 
   function automatic void plan_tx(input sdi_line_builder b);
+    int next_line;
+    next_line = (b.line >= b.frame_lines) ? 1 : b.line + 1;
     case (tx_plan[port])
       PLAN_TX_WORKLOAD: begin
         b.hanc_y.push_back(make_packet(STREAM_Y, 8'h61, 8'h01, 6));
@@ -246,6 +248,13 @@ module sdi_source
       PLAN_TX_FORMAT: begin
         b.hanc_y.push_back(make_packet(STREAM_Y, 8'h70, 8'h04, 53));
       end
+      PLAN_TX_SWITCH: begin
+        // Full HANC up to the switching line, so that a queued packet waits for line 8
+        if (next_line <= 7) begin
+          b.hanc_y.push_back(make_packet(STREAM_Y, 8'h70, 8'h02, b.hanc_words - 13));
+          b.hanc_c.push_back(make_packet(STREAM_C, 8'h70, 8'h03, b.hanc_words - 13));
+        end
+      end
       PLAN_FILTER_SWEEP: begin
         // The receive sweep's packets, so that the transmit filter sees them too
         for (int i = 0; i < filter_count && i < 16; i++) begin
@@ -415,6 +424,7 @@ module sdi_source
       plan_tx(tx_line);
       tx_line.build();
       tx_lines_sent[port]++;
+      tx_line_number[port] = tx_line.sent_line;
       tx_position = 0;
       if (tx_arm_request[port]) begin
         tx_armed = 1'b1;
diff --git a/tb/sdi_tx_monitor.sv b/tb/sdi_tx_monitor.sv
index a065cf0..e7fb1e1 100644
--- a/tb/sdi_tx_monitor.sv
+++ b/tb/sdi_tx_monitor.sv
@@ -31,6 +31,8 @@ module sdi_tx_monitor
   bit          trs_vanc[2];
   bit          line_vanc[2];
   int          line_left[2];
+  logic [9:0]  line_word[2];
+  int          line_number[2];
   bit          chain_open[2];
   int          packet_left[2];
   int          packet_index[2];
@@ -80,6 +82,7 @@ module sdi_tx_monitor
       space[s]        = SPACE_NONE;
       trs_left[s]     = 0;
       line_left[s]    = 0;
+      line_number[s]  = 0;
       chain_open[s]   = 1'b0;
       packet_left[s]  = 0;
       insert_left[s]  = 0;
@@ -207,6 +210,11 @@ module sdi_tx_monitor
       end
     end else if (space[stream] == SPACE_LINE) begin
       // LN0 and LN1 pass, CR0 and CR1 are rebuilt over the transmitted words
+      if (line_left[stream] == 4) begin
+        line_word[stream] = in_word;
+      end else if (line_left[stream] == 3) begin
+        line_number[stream] = line_decode(line_word[stream], in_word);
+      end
       if (line_left[stream] > 2) begin
         crc[stream] = crc18_word(crc[stream], seen);
       end else if (line_left[stream] == 2) begin
@@ -280,10 +288,14 @@ module sdi_tx_monitor
               insert_left[stream] = insert_words[stream].size() - 5;
               length = insert_words[stream].size();
               tx_region_hits[port][(space[stream] == SPACE_VANC) ? 1 : 0]++;
+              inserted_packet[port].push_back(insert_packet[stream]);
+              inserted_line[port].push_back(line_number[STREAM_Y]);
+              inserted_space[port].push_back((space[stream] == SPACE_VANC) ? 1 : 0);
               if (verbose) begin
-                $display("[%0d] port %0d inserted %s at word %0d after EAV in %s, region %0d", video_cycle, port,
-                         insert_packet[stream].describe(), insert_start[stream] - eav_at[stream],
-                         (space[stream] == SPACE_VANC) ? "VANC" : "HANC", insert_packet[stream].region);
+                $display("[%0d] port %0d inserted %s at word %0d after EAV of line %0d in %s, region %0d", video_cycle,
+                         port, insert_packet[stream].describe(), insert_start[stream] - eav_at[stream],
+                         line_number[STREAM_Y], (space[stream] == SPACE_VANC) ? "VANC" : "HANC",
+                         insert_packet[stream].region);
               end
               if (space[stream] == SPACE_HANC ? insert_packet[stream].region == 1
                                                : insert_packet[stream].region == 0) begin
