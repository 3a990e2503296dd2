diff --git a/tb/coua_sdi_tb.sv b/tb/coua_sdi_tb.sv
index add5143..e4c6fe8 100644
--- a/tb/coua_sdi_tb.sv
+++ b/tb/coua_sdi_tb.sv
@@ -298,6 +298,26 @@ module coua_sdi_tb;
   assert property (@(posedge clk_video) (aud_last_cleared && !aud_valid && !test_mode) |-> !aud_last)
     else fail("aud_last high after a video reset, before the first beat");
 
+  // ==========================================================================
+  // Transmit line numbers as the Y stream carries them on xp_tx
+  // ==========================================================================
+
+  logic [9:0] tx_y_words[PORTS][6];
+
+  always @(posedge clk_video) begin
+    for (int p = 0; p < PORTS; p++) begin
+      for (int k = 5; k > 0; k--) begin
+        tx_y_words[p][k] = tx_y_words[p][k - 1];
+      end
+      tx_y_words[p][0] = xp_tx[p][19:10];
+      if (tx_y_words[p][5] == WORD_ONES && tx_y_words[p][4] == WORD_ZEROS && tx_y_words[p][3] == WORD_ZEROS
+          && tx_y_words[p][2][9] && tx_y_words[p][2][6]) begin
+        tx_line_number[p] = line_decode(tx_y_words[p][1], tx_y_words[p][0]);
+        tx_lines_numbered[p]++;
+      end
+    end
+  end
+
   // ==========================================================================
   // Receive word tally for the sustained rate
   // ==========================================================================
@@ -931,6 +951,14 @@ module coua_sdi_tb;
     bring_up(format, format);
     configure_ports(4'hF, 3'b111);
     write_port_control(3, 3'b101);
+
+    // The shortened frame has eight lines, so the reset switching lines
+    // would keep out one line in eight instead of two in 1125, and ports 0
+    // and 1 could no longer place the load below. Both lines are moved past
+    // the frame, so the keep-out compares every line and matches none.
+    for (int p = 0; p < PORTS; p++) begin
+      write_port_switch(p, switch_register(1124, 1'b1, 562, 1'b1));
+    end
     write_schedule(0, 1'b1, 0, 4'hF, 0, library_packet(STREAM_Y, 8'h45, 8'h01, 12, 0));
     write_schedule(1, 1'b1, 0, 4'hF, 16, library_packet(STREAM_C, 8'h46, 8'h02, 5, 2));
     write_schedule(2, 1'b0, 3, 4'h5, 32, library_packet(STREAM_Y, 8'h47, 8'h03, 30, 2));
@@ -983,6 +1011,7 @@ module coua_sdi_tb;
     ahb_write(LIBRARY_BASE + 16'(1000 * 4), 32'h1111_0000);
     ahb_write(LIBRARY_BASE + 16'(1001 * 4), 32'h2222_0000);
     traffic_phase(4);
+    write_port_switch(2, switch_register(3, 1'b1, 1124, 1'b0));
 
     // AHB reset alone: the video paths and their checks run on
     // Another mask that still matches the 61h packets, so traffic is unchanged
@@ -991,6 +1020,7 @@ module coua_sdi_tb;
     expect_first(id, "write in the first cycle after the AHB reset");
     expect_read(port_address(1, PORT_FILTER + 7), filter_register(filters[1][7]), "first access after AHB reset");
     expect_read(port_address(2, PORT_CONTROL), 32'h7, "port CONTROL across an AHB reset");
+    expect_read(port_address(2, PORT_SWITCH), switch_register(3, 1'b1, 1124, 1'b0), "port SWITCH across an AHB reset");
     expect_read(HUB_CONTROL, 32'h3, "hub CONTROL across an AHB reset");
     wait_lines(0, 3);
     rx_lossless = 1'b1;
@@ -1010,6 +1040,7 @@ module coua_sdi_tb;
     expect_read(LIBRARY_BASE + 16'(1001 * 4), 32'h2222_5555, "first access after the video reset");
     expect_read(LIBRARY_BASE + 16'(1000 * 4), 32'h1111_0000, "library write that met the video reset");
     expect_read(port_address(3, PORT_CONTROL), 32'h0, "port CONTROL after the video reset");
+    expect_read(port_address(2, PORT_SWITCH), SWITCH_RESET, "port SWITCH after the video reset");
     expect_read(port_address(1, PORT_FILTER + 7), 32'h0, "filter after the video reset");
     expect_read(HUB_CONTROL, 32'h0, "hub CONTROL after the video reset");
     arm();
@@ -1782,6 +1813,28 @@ module coua_sdi_tb;
       expect_read(port_address(p, PORT_ID), port_id_word(filter_count, p), "port ID");
     end
 
+    // Revision and SWITCH of every port: reset value, writable and reserved bits
+    for (int p = 0; p < PORTS; p++) begin
+      ahb_read(port_address(p, PORT_ID), value);
+      if (value[7:4] != PORT_REVISION) begin
+        fail($sformatf("port %0d ID %08h gives revision %0d, expected %0d", p, value, value[7:4], PORT_REVISION));
+      end
+      expect_read(port_address(p, PORT_SWITCH), SWITCH_RESET, $sformatf("port %0d SWITCH after reset", p));
+      write_port_switch(p, 32'hFFFF_FFFF);
+      expect_read(port_address(p, PORT_SWITCH), SWITCH_WRITABLE, $sformatf("port %0d SWITCH writable bits", p));
+      write_port_switch(p, ~SWITCH_WRITABLE);
+      expect_read(port_address(p, PORT_SWITCH), 32'h0, $sformatf("port %0d SWITCH reserved bits", p));
+      for (int i = 0; i < 4; i++) begin
+        value = $urandom;
+        write_port_switch(p, value);
+        expect_read(port_address(p, PORT_SWITCH), value & SWITCH_WRITABLE, $sformatf("port %0d SWITCH", p));
+      end
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      expect_read(port_address(p, PORT_SWITCH), port_switch[p], $sformatf("port %0d SWITCH after the others", p));
+      write_port_switch(p, SWITCH_RESET);
+    end
+
     // Register accesses wait for the bridge
     id = u_ahb.queue_op(1'b0, HUB_ID, 32'd0);
     u_ahb.wait_op(id);
@@ -1873,6 +1926,107 @@ module coua_sdi_tb;
     end
   endtask
 
+  // ---- Switching-line cases, common steps -----------------------------------------
+
+  // Library copy and length of an entry, enabled later by send_once
+  task automatic prepare_entry(input int n, input logic [3:0] mask, input int start, input anc_packet packet);
+    schedule[n].enable     = 1'b0;
+    schedule[n].every_line = 1'b0;
+    schedule[n].port_mask  = mask;
+    schedule[n].line       = 0;
+    schedule[n].start      = start;
+    schedule[n].length     = packet.insert_length();
+    schedule[n].packet     = packet;
+    write_library_packet(start, packet);
+    ahb_write(16'h0104 + 16'(8 * n), {6'd0, 10'(schedule[n].length), 6'd0, 10'(start)});
+  endtask
+
+  // The prepared entries send once, at the second line strobe from now.
+  // They match that strobe's line alone and are switched off one line
+  // later, since a disable that meets the scheduler's pass stops the
+  // entries that it has not reached yet.
+  task automatic send_once(input logic [15:0] entries);
+    int next;
+    @(posedge clk_video iff house_line);
+    next = (schedule_line + 1 >= strobe_frame_lines) ? 0 : schedule_line + 1;
+    for (int n = 0; n < 16; n++) begin
+      if (entries[n]) begin
+        schedule[n].every_line = 1'b0;
+        schedule[n].line       = next;
+        ahb_write(16'h0100 + 16'(8 * n), {1'b1, 1'b0, 10'd0, schedule[n].port_mask, 4'd0, 12'(next)});
+        schedule[n].enable = 1'b1;
+      end
+    end
+    @(posedge clk_video iff house_line);
+    if (verbose) begin
+      $display("[%0d] entries %04h sent at line %0d of port 0", video_cycle, entries, tx_line_number[0]);
+    end
+    stop_schedule();
+  endtask
+
+  // The line must start after the call, so that it follows the new plan
+  task automatic wait_tx_number(input int port, input int number);
+    int seen;
+    seen = tx_lines_numbered[port];
+    while (tx_lines_numbered[port] == seen || tx_line_number[port] != number) begin
+      @(posedge clk_video);
+    end
+    if (verbose) begin
+      $display("[%0d] port %0d line %0d on xp_tx", video_cycle, port, number);
+    end
+  endtask
+
+  // Transmit stimulus of one case, on the next line of every port
+  task automatic switch_stimulus(input format_t format, input int fill);
+    for (int p = 0; p < PORTS; p++) begin
+      tx_format[p]      = format;
+      tx_fill_lines[p]  = fill;
+      tx_vanc_chain[p]  = 1'b0;
+      tx_audio_lines[p] = 1'b0;
+      tx_numbers[p].delete();
+    end
+    start_traffic(PLAN_QUIET, PLAN_TX_SWITCH, 4'hF);
+  endtask
+
+  task automatic switch_case(input format_t format, input int fill);
+    switch_stimulus(format, fill);
+    start_strobes(format.line_words, 16);
+  endtask
+
+  task automatic numbers_from(input int port, input int first, input int lines);
+    tx_numbers[port].delete();
+    for (int k = 0; k < lines; k++) begin
+      tx_numbers[port].push_back((first + k - 1) % 1125 + 1);
+    end
+  endtask
+
+  // One insertion of the packet, in the given line and space
+  task automatic expect_line(input string what, input int port, input anc_packet packet, input int line,
+                             input int space);
+    int found;
+    found = 0;
+    foreach (inserted_packet[port][i]) begin
+      if (inserted_packet[port][i] == packet) begin
+        found++;
+        if (inserted_line[port][i] != line || inserted_space[port][i] != space) begin
+          fail($sformatf("%s: port %0d %s went out in line %0d %s, expected line %0d %s", what, port,
+                         packet.describe(), inserted_line[port][i], inserted_space[port][i] ? "VANC" : "HANC", line,
+                         space ? "VANC" : "HANC"));
+        end
+      end
+    end
+    if (found != 1) begin
+      fail($sformatf("%s: port %0d %s inserted %0d times, expected once in line %0d %s", what, port,
+                     packet.describe(), found, line, space ? "VANC" : "HANC"));
+    end
+  endtask
+
+  task automatic finish_case();
+    drain();
+    wait_insert_empty(4);
+    check_all(1'b0);
+  endtask
+
   // ---- Audio packet that meets the switching line -------------------------------
 
   // Lines 1 to 7 leave six words of HANC, so an audio packet queued in line 4
@@ -1880,8 +2034,15 @@ module coua_sdi_tb;
   // and must carry no inserted packet, so the packet belongs in line 9.
   task automatic run_switch_line();
     format_t     format;
+    format_t     vanc_format;
+    format_t     hd_format;
     anc_packet   audio;
+    anc_packet   packets[4];
+    anc_packet   long_packet;
     int          found;
+    int          line;
+    longint      started;
+    string       what;
     format = make_format(400, 100, 10, 1, 0);
     bring_up(format, format);
     configure_ports(4'hF, 3'b111);
@@ -1928,6 +2089,170 @@ module coua_sdi_tb;
       end
     end
     check_all(1'b0);
+
+    // Both streams, both spaces, lines 8 and 570 at the reset value. Each
+    // port takes a HANC packet and a VANC packet behind it, and lines 1 to 7
+    // have no VANC.
+    vanc_format = make_format(600, 100, 10, 8, 10);
+    packets[0] = library_packet(STREAM_C, 8'hE7, 8'h02, 24, 0);
+    packets[1] = library_packet(STREAM_Y, 8'h44, 8'h01, 20, 1);
+    packets[2] = library_packet(STREAM_Y, 8'h45, 8'h02, 12, 0);
+    packets[3] = library_packet(STREAM_C, 8'h46, 8'h03, 16, 1);
+    for (int n = 0; n < 4; n++) begin
+      prepare_entry(n, (n < 2) ? 4'h5 : 4'hA, 100 * n, packets[n]);
+    end
+    for (int pass = 0; pass < 2; pass++) begin
+      // The second pass writes both enables off and predicts release 1.0
+      if (pass == 1) begin
+        keep_out_model = 1'b0;
+        for (int p = 0; p < PORTS; p++) begin
+          write_port_switch(p, switch_register(7, 1'b0, 569, 1'b0));
+        end
+      end
+      switch_case(vanc_format, 7);
+      numbers_from(2, 563, 10);
+      numbers_from(3, 563, 10);
+      wait_tx_number(0, 3);
+      send_once(16'h000F);
+      wait_tx_lines(0, 9);
+      finish_case();
+      what = (pass == 0) ? "keep-out at reset" : "both enables off";
+      for (int p = 0; p < PORTS; p++) begin
+        line = ((p < 2) ? 8 : 570) + ((pass == 0) ? 1 : 0);
+        expect_line(what, p, packets[(p % 2) * 2], line, 0);
+        expect_line(what, p, packets[(p % 2) * 2 + 1], line, 1);
+      end
+    end
+    keep_out_model = 1'b1;
+    for (int p = 0; p < PORTS; p++) begin
+      write_port_switch(p, SWITCH_RESET);
+    end
+
+    // Switching line 1125, as line A on ports 0 and 1 and as line B on
+    // ports 2 and 3, keeps out no line when the number wraps to 1
+    for (int p = 0; p < PORTS; p++) begin
+      write_port_switch(p, (p < 2) ? switch_register(1125, 1'b1, 569, 1'b0) : switch_register(7, 1'b0, 1125, 1'b1));
+    end
+    switch_case(format, 7);
+    for (int p = 0; p < PORTS; p++) begin
+      numbers_from(p, 1119, 10);
+    end
+    schedule[0].port_mask = 4'hF;
+    wait_tx_number(0, 1121);
+    send_once(16'h0001);
+    wait_tx_lines(0, 9);
+    finish_case();
+    for (int p = 0; p < PORTS; p++) begin
+      expect_line("switching line 1125", p, packets[0], 1, 0);
+      write_port_switch(p, SWITCH_RESET);
+    end
+
+    // Line numbers that jump at unchanged spacing. Ports 0 and 1 carry 8
+    // after 6, which is kept out, and ports 2 and 3 carry 100 after 7,
+    // which is not.
+    switch_case(format, 7);
+    for (int p = 0; p < PORTS; p++) begin
+      numbers_from(p, 1, 10);
+      if (p < 2) begin
+        tx_fill_lines[p] = 6;
+        for (int k = 6; k < 10; k++) begin
+          tx_numbers[p][k]++;
+        end
+      end else begin
+        for (int k = 7; k < 10; k++) begin
+          tx_numbers[p][k] += 92;
+        end
+      end
+    end
+    wait_tx_number(0, 3);
+    send_once(16'h0001);
+    wait_tx_lines(0, 9);
+    finish_case();
+    for (int p = 0; p < PORTS; p++) begin
+      expect_line((p < 2) ? "jump from 6 to 8" : "jump from 7 to 100", p, packets[0], (p < 2) ? 9 : 100, 0);
+    end
+
+    // SWITCH written after the SAV of line 8, well before its free VANC.
+    // Line 8 keeps its own decision and line 9 takes the new value. Ports 0
+    // and 1 enable line 7, which leaves line 8 open, and ports 2 and 3 move
+    // line A to 8, which keeps out line 9 while line 8 stays kept out.
+    for (int p = 0; p < PORTS; p++) begin
+      write_port_switch(p, (p < 2) ? switch_register(7, 1'b0, 569, 1'b1) : SWITCH_RESET);
+    end
+    switch_case(vanc_format, 7);
+    for (int p = 0; p < PORTS; p++) begin
+      tx_vanc_chain[p] = 1'b1;
+    end
+    schedule[1].port_mask = 4'hF;
+    wait_tx_number(0, 3);
+    send_once(16'h0002);
+    wait_tx_number(0, 8);
+    repeat (vanc_format.hanc_words + 40) @(posedge clk_video);
+    started = video_cycle;
+    for (int p = 0; p < PORTS; p++) begin
+      write_port_switch(p, (p < 2) ? SWITCH_RESET : switch_register(8, 1'b1, 569, 1'b1));
+    end
+    $display("four SWITCH writes took %0d cycles, from word %0d of line 8", video_cycle - started,
+             vanc_format.hanc_words + 40);
+    wait_tx_lines(0, 5);
+    finish_case();
+    for (int p = 0; p < PORTS; p++) begin
+      expect_line("SWITCH written in line 8", p, packets[1], (p < 2) ? 8 : 10, 1);
+      write_port_switch(p, SWITCH_RESET);
+    end
+
+    // 1080p 60, C stream: the packet fits an empty line 8 but not line 9,
+    // where four audio control and four audio data packets leave 72 words
+    hd_format = make_format(2200, 268, 10, 1, 0);
+    long_packet = library_packet(STREAM_C, 8'h47, 8'h04, 93, 0);
+    prepare_entry(4, 4'hF, 400, long_packet);
+    switch_case(hd_format, 7);
+    for (int p = 0; p < PORTS; p++) begin
+      tx_audio_lines[p] = 1'b1;
+    end
+    wait_tx_number(0, 3);
+    send_once(16'h0010);
+    wait_tx_lines(0, 9);
+    finish_case();
+    for (int p = 0; p < PORTS; p++) begin
+      expect_line("1080p 60 line 9 full of audio", p, long_packet, 10, 0);
+    end
+
+    // A frame strobe while the head waits through the kept-out line. Frame
+    // strobes come in the middle of lines 2, 5 and 8 of ports 0 and 1, so
+    // the packet queued in line 3 meets its second strobe in line 8 and is
+    // dropped. Ports 2 and 3 number their lines from 4, so their line 8 is
+    // the one with the first strobe, and the packet goes out in line 9.
+    tx_lossless = 1'b0;
+    switch_stimulus(format, 7);
+    for (int p = 2; p < PORTS; p++) begin
+      tx_fill_lines[p] = 4;
+      numbers_from(p, 4, 10);
+    end
+    schedule[0].every_line = 1'b0;
+    schedule[0].line       = 1;
+    wait_tx_number(0, 2);
+    repeat (200) @(posedge clk_video);
+    start_strobes(format.line_words, 3);
+    ahb_write(16'h0100, {1'b1, 1'b0, 10'd0, 4'hF, 16'd1});
+    schedule[0].enable = 1'b1;
+    stop_schedule();
+    wait_tx_lines(0, 9);
+    drain();
+    wait_insert_empty(4);
+    check_all(1'b0);
+    for (int p = 0; p < PORTS; p++) begin
+      if (p < 2) begin
+        expect_counter(p, PORT_TX_DROPPED, 1, "TX_DROPPED for a packet that met its second strobe in line 8");
+        if (tx_inserted_seen[p] != 0) begin
+          fail($sformatf("frame strobe in line 8: port %0d inserted the packet that its second strobe drops", p));
+        end
+      end else begin
+        expect_counter(p, PORT_TX_DROPPED, 0, "TX_DROPPED for a packet that met one strobe in line 8");
+        expect_line("frame strobe in line 8", p, packets[0], 9, 0);
+      end
+    end
+    tx_lossless = 1'b1;
   endtask
 
   initial begin
diff --git a/tb/sdi_scoreboard_pkg.sv b/tb/sdi_scoreboard_pkg.sv
index 4700d9c..776f01e 100644
--- a/tb/sdi_scoreboard_pkg.sv
+++ b/tb/sdi_scoreboard_pkg.sv
@@ -77,6 +77,15 @@ package sdi_scoreboard_pkg;
   int      rx_lines_sent[PORTS];
   int      tx_lines_sent[PORTS];
   int      tx_line_number[PORTS];
+  int      tx_lines_numbered[PORTS];
+
+  // Switching-line stimulus: the numbers that the transmit lines of a frame
+  // carry (empty for 1 up), how many lines open with a full HANC, and the
+  // VANC and audio content of the later lines
+  int      tx_numbers[PORTS][$];
+  int      tx_fill_lines[PORTS];
+  bit      tx_vanc_chain[PORTS];
+  bit      tx_audio_lines[PORTS];
   bit      rx_restart[PORTS];
   bit      tx_restart[PORTS];
   bit      tx_words_only = 1'b0;
@@ -296,6 +305,11 @@ package sdi_scoreboard_pkg;
       rx_lines_sent[p]     = 0;
       tx_lines_sent[p]     = 0;
       tx_line_number[p]    = 0;
+      tx_lines_numbered[p] = 0;
+      tx_numbers[p].delete();
+      tx_fill_lines[p]     = 7;
+      tx_vanc_chain[p]     = 1'b0;
+      tx_audio_lines[p]    = 1'b0;
       rx_restart[p]        = 1'b0;
       tx_restart[p]        = 1'b0;
       port_control[p]      = '0;
diff --git a/tb/sdi_source.sv b/tb/sdi_source.sv
index 257efa0..79aa3bd 100644
--- a/tb/sdi_source.sv
+++ b/tb/sdi_source.sv
@@ -250,10 +250,33 @@ module sdi_source
       end
       PLAN_TX_SWITCH: begin
         // Full HANC up to the switching line, so that a queued packet waits for line 8
-        if (next_line <= 7) begin
+        if (next_line <= tx_fill_lines[port]) begin
           b.hanc_y.push_back(make_packet(STREAM_Y, 8'h70, 8'h02, b.hanc_words - 13));
           b.hanc_c.push_back(make_packet(STREAM_C, 8'h70, 8'h03, b.hanc_words - 13));
         end
+
+        // Packets that open every VANC, so that its free space starts late
+        if (tx_vanc_chain[port] && next_line >= b.vanc_first && next_line <= b.vanc_last) begin
+          b.vanc_y.push_back(make_packet(STREAM_Y, 8'h71, 8'h01, 255));
+          b.vanc_y.push_back(make_packet(STREAM_Y, 8'h71, 8'h02, 100));
+          b.vanc_c.push_back(make_packet(STREAM_C, 8'h71, 8'h03, 255));
+          b.vanc_c.push_back(make_packet(STREAM_C, 8'h71, 8'h04, 100));
+        end
+
+        // Audio of four groups from line 9 on, with the control packets in line 9
+        if (tx_audio_lines[port] && next_line >= 9) begin
+          if (next_line == 9) begin
+            for (int g = 0; g < 4; g++) begin
+              b.hanc_c.push_back(make_packet(STREAM_C, 8'hE3 - 8'(g), 8'h00, 11));
+            end
+          end
+          for (int g = 0; g < 4; g++) begin
+            b.hanc_c.push_back(make_packet(STREAM_C, 8'hE7 - 8'(g), next_dbn(g), 24));
+          end
+        end
+        if (tx_numbers[port].size() >= next_line) begin
+          b.line_override = tx_numbers[port][next_line - 1];
+        end
       end
       PLAN_FILTER_SWEEP: begin
         // The receive sweep's packets, so that the transmit filter sees them too
@@ -424,7 +447,6 @@ module sdi_source
       plan_tx(tx_line);
       tx_line.build();
       tx_lines_sent[port]++;
-      tx_line_number[port] = tx_line.sent_line;
       tx_position = 0;
       if (tx_arm_request[port]) begin
         tx_armed = 1'b1;
diff --git a/tb/sdi_tx_monitor.sv b/tb/sdi_tx_monitor.sv
index 13c85cb..0c167cc 100644
--- a/tb/sdi_tx_monitor.sv
+++ b/tb/sdi_tx_monitor.sv
@@ -226,6 +226,10 @@ module sdi_tx_monitor
           if (armed && line_kept) begin
             kept_lines[port]++;
           end
+          if (verbose && (line_kept || line_unsure)) begin
+            $display("[%0d] port %0d line %0d %s, SWITCH %08h", video_cycle, port, line_number[stream],
+                     line_unsure ? "may be kept out" : "kept out", port_switch[port]);
+          end
         end
       end
       if (line_left[stream] > 2) begin
