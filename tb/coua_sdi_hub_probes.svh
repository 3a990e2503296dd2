// ============================================================================
// coua_sdi_hub_probes.svh  Hub link monitor and crossing capture model
// ============================================================================

  // ==========================================================================
  // Clock edges
  // ==========================================================================

  realtime video_rise_time;
  realtime video_rise_previous;
  realtime ahb_rise_time;
  realtime ahb_rise_previous;

  initial begin
    video_rise_time     = 0.0;
    video_rise_previous = 0.0;
    ahb_rise_time       = 0.0;
    ahb_rise_previous   = 0.0;
  end

  always @(posedge bench.clk_video) begin
    video_rise_previous = video_rise_time;
    video_rise_time     = $realtime;
  end

  always @(posedge bench.clk_ahb) begin
    ahb_rise_previous = ahb_rise_time;
    ahb_rise_time     = $realtime;
  end

  // ==========================================================================
  // Insert packets on the hub's links
  // ==========================================================================

  // Each packet is taken in the order the hub sends it. Runs that set
  // link_check also compare its words with the library words of the
  // schedule entry whose header the first word carries.
  bit link_open[2];
  bit link_bad[2];
  int link_index[2];
  int link_start[2];
  int link_length[2];

  initial begin
    for (int l = 0; l < 2; l++) begin
      link_open[l] = 1'b0;
      link_bad[l]  = 1'b0;
    end
  end

  function automatic void link_fail(input int l, input string message);
    link_bad[l] = 1'b1;
    fail({link_context, message});
  endfunction

  always @(posedge bench.clk_video) begin
    logic [sdi_pkg::DN_WIDTH-1:0] down;
    logic [31:0]                  word;
    int                           index;
    for (int l = 0; l < 2; l++) begin
      down = (l == 0) ? bench.dut.dn_hub_west : bench.dut.dn_hub_east;
      word = down[sdi_pkg::DN_INS_DATA +: 32];

      // A video reset ends any packet on the way
      if (bench.video_quiet || !bench.rst_video_n) begin
        link_open[l] = 1'b0;
      end else if (down[sdi_pkg::DN_INS_VALID]) begin
        if (!link_open[l]) begin
          link_open[l]   = 1'b1;
          link_bad[l]    = 1'b0;
          link_index[l]  = link_packet_cycle.size();
          link_start[l]  = -1;
          link_length[l] = 0;
          for (int n = 0; n < 16; n++) begin
            if (link_check && link_start[l] < 0 && schedule[n].length > 0
                && library_image[schedule[n].start] == word) begin
              link_start[l]  = schedule[n].start;
              link_length[l] = schedule[n].length;
            end
          end
          if (link_check && link_start[l] < 0) begin
            link_fail(l, $sformatf("insert packet to port %0d on the hub link starts with %08h, which no entry holds",
                                   down[sdi_pkg::DN_INS_PORT +: 2], word));
          end
          link_packet_cycle.push_back(video_cycle);
          link_packet_port.push_back(int'(down[sdi_pkg::DN_INS_PORT +: 2]));
          link_packet_words.push_back(0);
        end
        index = link_index[l];
        if (link_start[l] >= 0 && !link_bad[l]
            && word != library_image[(link_start[l] + link_packet_words[index]) % 1024]) begin
          link_fail(l, $sformatf("insert word %0d to port %0d is %08h, library word %0d holds %08h",
                                 link_packet_words[index], link_packet_port[index], word,
                                 link_start[l] + link_packet_words[index],
                                 library_image[(link_start[l] + link_packet_words[index]) % 1024]));
        end
        link_packet_words[index]++;
        if (down[sdi_pkg::DN_INS_LAST]) begin
          link_open[l] = 1'b0;
          if (link_start[l] >= 0 && !link_bad[l] && link_packet_words[index] != link_length[l]) begin
            link_fail(l, $sformatf("insert packet to port %0d has %0d words, its entry %0d", link_packet_port[index],
                                   link_packet_words[index], link_length[l]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Capture of crossing signals that a foreign reset changes between edges
  // ==========================================================================

  // In this zero-delay simulation a signal of one clock changes only at that
  // clock's rising edge, unless a reset of the other clock has cleared its
  // source at once. The flops that sample such a signal, where their own
  // reset does not clear them, then take at their next edge either the input
  // of before the change or the one after it, each bit on its own draw.
  // Where both inputs are equal the flop keeps what it captured.

  event        video_capture;
  event        ahb_capture;
  bit          port_changed;
  bit          regs_changed;
  bit          lib_changed;
  bit          grant_changed;
  realtime     video_change_time;
  realtime     ahb_change_time;

  initial begin
    port_changed   = 1'b0;
    regs_changed   = 1'b0;
    lib_changed    = 1'b0;
    grant_changed  = 1'b0;
  end

  // Changes within a few picoseconds of an edge are the edge's own, or follow
  // from a capture that this model made just after it. A change is judged
  // 1 ps after it, when the edge of its own time step has been noted for
  // certain, against the last edge at or before it.
  function automatic bit off_edge(input realtime at, input realtime rise, input realtime earlier);
    return (at - ((rise > at) ? earlier : rise)) > 0.005;
  endfunction

  task automatic judge(input bit video, input bit armed, output bit between, output realtime at);
    at = $realtime;
    #(0.001ns);
    if (video) begin
      between = armed && off_edge(at, video_rise_time, video_rise_previous);
    end else begin
      between = armed && off_edge(at, ahb_rise_time, ahb_rise_previous);
    end
  endtask

  function automatic logic [63:0] capture_mix(input logic [63:0] previous, input logic [63:0] present);
    logic [63:0] differ;
    logic [63:0] draw;
    differ = previous ^ present;
    draw   = {$urandom, $urandom};
    capture_flops += $countones(differ);
    return (present & ~(differ & draw)) | (previous & differ & draw);
  endfunction

  function automatic void capture_note(input string what, input logic [63:0] value, input logic [63:0] previous,
                                       input logic [63:0] present, input logic [63:0] readback);
    if (verbose && previous != present) begin
      $display("[%0d] capture: %s takes %0h from inputs %0h and %0h, reads back %0h", video_cycle, what, value,
               previous, present, readback);
    end
  endfunction

  function automatic void capture_say(input string what);
    if (verbose) begin
      $display("[%0d] capture: %s", video_cycle, what);
    end
  endfunction

  // ---- Crossing signals ------------------------------------------------------
  always @(bench.dut.u_hub.u_bridge.port_valid) begin
    bit      between;
    realtime at;
    judge(1'b1, capture_on && bench.rst_video_n, between, at);
    if (between) begin
      port_changed      = 1'b1;
      video_change_time = at;
      -> video_capture;
    end
  end

  always @(bench.dut.u_hub.u_bridge.reg_valid) begin
    bit      between;
    realtime at;
    judge(1'b1, capture_on && bench.rst_video_n, between, at);
    if (between) begin
      regs_changed      = 1'b1;
      video_change_time = at;
      -> video_capture;
    end
  end

  always @(bench.dut.u_hub.u_bridge.lib_valid) begin
    bit      between;
    realtime at;
    judge(1'b1, capture_on && bench.rst_video_n, between, at);
    if (between) begin
      lib_changed       = 1'b1;
      video_change_time = at;
      -> video_capture;
    end
  end

  always @(bench.dut.u_hub.u_library.sched_grant) begin
    bit      between;
    realtime at;
    judge(1'b1, capture_on && bench.rst_video_n, between, at);
    if (between) begin
      grant_changed     = 1'b1;
      video_change_time = at;
      -> video_capture;
    end
  end

  always @(bench.dut.u_hub.u_bridge.access_done) begin
    bit      between;
    realtime at;
    judge(1'b0, capture_on && bench.ahb_hresetn, between, at);
    if (between) begin
      ahb_change_time = at;
      -> ahb_capture;
    end
  end

  // ---- State just before the receiving edge -------------------------------------
  logic        snap_port_valid;
  logic        snap_link;
  logic [1:0]  snap_busy;
  logic [1:0]  snap_rsp_valid;
  logic        snap_reg_valid;
  logic        snap_write;
  logic [9:0]  snap_word;
  logic [31:0] snap_wdata;
  logic [31:0] snap_skipped;
  logic [31:0] snap_sent;
  logic [6:0]  snap_skip_count;
  logic        snap_sent_event;
  logic        snap_lib_valid;
  logic        snap_grant;
  logic [8:0]  snap_sched_addr;
  logic [9:0]  snap_fetch_left;
  logic [8:0]  snap_fetch_addr;
  logic        snap_packet_start;
  logic [63:0] snap_read_data[2];
  logic [63:0] snap_memory[2];
  logic        snap_access_done;
  logic        snap_access_start;
  logic        snap_wait;
  logic        snap_check;
  logic        snap_video_ready;
  logic        snap_address_capture;
  logic        snap_error_first;
  logic [31:0] snap_hrdata;
  logic [31:0] snap_access_rdata;

  function automatic logic [7:0] bank_address(input logic valid, input logic [9:0] word, input logic [8:0] sched);
    return valid ? word[8:1] : sched[7:0];
  endfunction

  function automatic logic bank_enable(input int bank, input logic valid, input logic grant, input logic [9:0] word,
                                       input logic [8:0] sched);
    return (valid & (word[9] == bank)) | (grant & (sched[8] == bank));
  endfunction

  task automatic capture_snapshot_video();
    logic [7:0] address;
    snap_port_valid   = bench.dut.u_hub.u_bridge.port_valid;
    snap_link         = bench.dut.u_hub.u_bridge.local_port[1];
    snap_busy[0]      = bench.dut.u_hub.u_link_w.request_busy;
    snap_busy[1]      = bench.dut.u_hub.u_link_e.request_busy;
    snap_rsp_valid[0] = bench.dut.u_hub.u_link_w.rsp_valid;
    snap_rsp_valid[1] = bench.dut.u_hub.u_link_e.rsp_valid;
    snap_reg_valid    = bench.dut.u_hub.u_bridge.reg_valid;
    snap_write        = bench.dut.u_hub.u_bridge.local_write;
    snap_word         = bench.dut.u_hub.u_bridge.local_word;
    snap_wdata        = bench.dut.u_hub.u_bridge.local_wdata;
    snap_skipped      = bench.dut.u_hub.u_regs.u_skipped.count;
    snap_sent         = bench.dut.u_hub.u_regs.u_sent.count;
    snap_skip_count   = bench.dut.u_hub.skip_count;
    snap_sent_event   = bench.dut.u_hub.sent_event;
    snap_lib_valid    = bench.dut.u_hub.u_bridge.lib_valid;
    snap_grant        = bench.dut.u_hub.u_library.sched_grant;
    snap_sched_addr   = bench.dut.u_hub.u_library.sched_addr;
    snap_fetch_left   = bench.dut.u_hub.u_scheduler.fetch_left;
    snap_fetch_addr   = bench.dut.u_hub.u_scheduler.fetch_addr;
    snap_packet_start = bench.dut.u_hub.u_scheduler.packet_start;
    address           = bank_address(snap_lib_valid, snap_word, snap_sched_addr);
    snap_read_data[0] = bench.dut.u_hub.u_library.u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r;
    snap_read_data[1] = bench.dut.u_hub.u_library.u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r;
    snap_memory[0]    = bench.dut.u_hub.u_library.u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address];
    snap_memory[1]    = bench.dut.u_hub.u_library.u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endtask

  task automatic capture_snapshot_ahb();
    snap_access_done     = bench.dut.u_hub.u_bridge.access_done;
    snap_access_start    = bench.dut.u_hub.u_ahb_slave.access_start;
    snap_wait            = bench.dut.u_hub.u_ahb_slave.wait_q;
    snap_check           = bench.dut.u_hub.u_ahb_slave.check_q;
    snap_video_ready     = bench.dut.u_hub.u_ahb_slave.video_ready;
    snap_address_capture = bench.dut.u_hub.u_ahb_slave.address_capture;
    snap_error_first     = bench.dut.u_hub.u_ahb_slave.error_first;
    snap_hrdata          = bench.dut.u_hub.u_ahb_slave.hrdata;
    snap_access_rdata    = bench.dut.u_hub.u_bridge.access_rdata;
  endtask

  // ---- Schedule entry writes ---------------------------------------------------
  event        entry_capture;
  int          entry_capture_index;
  bit          entry_capture_b;
  logic [31:0] entry_capture_data;

  for (genvar n = 0; n < 16; n++) begin : g_entry_capture
    always @(entry_capture) begin
      if (entry_capture_index == n) begin
        if (entry_capture_b) begin
          bench.dut.u_hub.u_regs.g_entry[n].length = entry_capture_data[25:16];
          bench.dut.u_hub.u_regs.g_entry[n].start  = entry_capture_data[9:0];
        end else begin
          bench.dut.u_hub.u_regs.g_entry[n].entry_enable = entry_capture_data[31];
          bench.dut.u_hub.u_regs.g_entry[n].every_line   = entry_capture_data[30];
          bench.dut.u_hub.u_regs.g_entry[n].port_mask    = entry_capture_data[19:16];
          bench.dut.u_hub.u_regs.g_entry[n].line         = entry_capture_data[11:0];
        end
        capture_say($sformatf("schedule entry %0d register %04h written with %08h", n,
                              16'h0100 + 16'(8 * n + 4 * entry_capture_b), entry_capture_data));
      end
    end
  end

  // ---- Receivers of clk_video ------------------------------------------------
  task automatic capture_links();
    logic previous;
    logic present;
    logic hold;
    logic value;
    hold     = snap_busy[snap_link] & ~snap_rsp_valid[snap_link];
    present  = snap_port_valid;
    previous = ~present;
    value    = capture_mix(previous, present);
    if (snap_link) begin
      bench.dut.u_hub.u_link_e.req_valid_q = value;
      capture_note("east link req_valid_q", value, previous, present, bench.dut.u_hub.u_link_e.req_valid_q);
    end else begin
      bench.dut.u_hub.u_link_w.req_valid_q = value;
      capture_note("west link req_valid_q", value, previous, present, bench.dut.u_hub.u_link_w.req_valid_q);
    end
    value = capture_mix(previous | hold, present | hold);
    if (snap_link) begin
      bench.dut.u_hub.u_link_e.request_busy = value;
      capture_note("east link request_busy", value, previous | hold, present | hold,
                   bench.dut.u_hub.u_link_e.request_busy);
    end else begin
      bench.dut.u_hub.u_link_w.request_busy = value;
      capture_note("west link request_busy", value, previous | hold, present | hold,
                   bench.dut.u_hub.u_link_w.request_busy);
    end
  endtask

  // The counter adds its amount and holds at all ones
  task automatic capture_counter(input bit sent, input logic [31:0] count, input logic [6:0] amount);
    logic        gate;
    logic [32:0] sum;
    logic [31:0] next;
    logic [31:0] value;
    sum   = {1'b0, count} + {26'd0, amount};
    next  = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    gate  = capture_mix(1'b1, (amount != 7'd0) & ~(&count));
    value = gate ? 32'(capture_mix(64'd0, 64'(next))) : count;
    if (sent) begin
      bench.dut.u_hub.u_regs.u_sent.count = value;
      capture_note("SCHED_SENT counter", value, 0, next, bench.dut.u_hub.u_regs.u_sent.count);
    end else begin
      bench.dut.u_hub.u_regs.u_skipped.count = value;
      capture_note("SCHED_SKIPPED counter", value, 0, next, bench.dut.u_hub.u_regs.u_skipped.count);
    end
  endtask

  task automatic capture_registers();
    logic previous;
    logic present;
    logic value;
    present  = snap_reg_valid;
    previous = ~present;
    value    = capture_mix(previous, present);
    bench.dut.u_hub.u_regs.rsp_valid = value;
    capture_note("hub register rsp_valid", value, previous, present, bench.dut.u_hub.u_regs.rsp_valid);
    if (!snap_write) begin
      return;
    end

    // The write's clock gate opens or stays shut, and its data inputs are steady
    if (snap_word == 10'h001) begin
      if (capture_mix(previous, present)) begin
        bench.dut.u_hub.u_regs.merge_enable = snap_wdata[0];
        bench.dut.u_hub.u_regs.sched_enable = snap_wdata[1];
        capture_say($sformatf("hub CONTROL written, reads back %0h", {bench.dut.u_hub.u_regs.sched_enable,
                                                                       bench.dut.u_hub.u_regs.merge_enable}));
      end
    end else if (snap_word == 10'h003) begin
      capture_counter(1'b0, snap_skipped, snap_skip_count);
    end else if (snap_word == 10'h004) begin
      capture_counter(1'b1, snap_sent, {6'd0, snap_sent_event});
    end else if (snap_word[9:5] == 5'b00010) begin
      if (capture_mix(previous, present)) begin
        entry_capture_index = int'(snap_word[4:1]);
        entry_capture_b     = snap_word[0];
        entry_capture_data  = snap_wdata;
        -> entry_capture;
      end
    end
  endtask

  // Library read pipeline, both SRAM banks and the scheduler's fetch counters
  task automatic capture_library();
    logic        valid_old;
    logic        grant_old;
    logic        value;
    logic        enable_old;
    logic        enable_new;
    logic        write_old;
    logic        write_new;
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  address;
    logic [7:0]  address_old;
    logic [7:0]  address_new;
    logic [63:0] mask;
    logic [63:0] data;
    logic [9:0]  left;
    logic [8:0]  fetch;
    valid_old = lib_changed ? ~snap_lib_valid : snap_lib_valid;
    grant_old = grant_changed ? ~snap_grant : snap_grant;

    value = capture_mix(valid_old & ~snap_write, snap_lib_valid & ~snap_write);
    bench.dut.u_hub.u_library.bridge_pending[0] = value;
    capture_note("library bridge_pending[0]", value, valid_old & ~snap_write, snap_lib_valid & ~snap_write,
                 bench.dut.u_hub.u_library.bridge_pending[0]);
    value = capture_mix(grant_old, snap_grant);
    bench.dut.u_hub.u_library.sched_pending[0] = value;
    capture_note("library sched_pending[0]", value, grant_old, snap_grant, bench.dut.u_hub.u_library.sched_pending[0]);

    value = capture_mix(grant_old, snap_grant);
    bench.dut.u_hub.u_scheduler.granted_last = value;
    capture_note("scheduler granted_last", value, grant_old, snap_grant, bench.dut.u_hub.u_scheduler.granted_last);
    if (!snap_packet_start) begin
      left = 10'(capture_mix(64'(snap_fetch_left - 10'(grant_old)), 64'(snap_fetch_left - 10'(snap_grant))));
      bench.dut.u_hub.u_scheduler.fetch_left = left;
      capture_note("scheduler fetch_left", left, snap_fetch_left - 10'(grant_old),
                   snap_fetch_left - 10'(snap_grant), bench.dut.u_hub.u_scheduler.fetch_left);
      fetch = 9'(capture_mix(64'(snap_fetch_addr + 9'(grant_old)), 64'(snap_fetch_addr + 9'(snap_grant))));
      bench.dut.u_hub.u_scheduler.fetch_addr = fetch;
      capture_note("scheduler fetch_addr", fetch, snap_fetch_addr + 9'(grant_old),
                   snap_fetch_addr + 9'(snap_grant), bench.dut.u_hub.u_scheduler.fetch_addr);
    end

    // Each bank's macro samples its enables and address on its own
    mask = snap_word[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    data = {snap_wdata, snap_wdata};
    address_old = bank_address(valid_old, snap_word, snap_sched_addr);
    address_new = bank_address(snap_lib_valid, snap_word, snap_sched_addr);
    write_old   = valid_old & snap_write;
    write_new   = snap_lib_valid & snap_write;
    for (int bank = 0; bank < 2; bank++) begin
      enable_old = bank_enable(bank, valid_old, grant_old, snap_word, snap_sched_addr);
      enable_new = bank_enable(bank, snap_lib_valid, snap_grant, snap_word, snap_sched_addr);
      if (enable_old == enable_new && write_old == write_new && address_old == address_new) begin
        continue;
      end
      men     = capture_mix(enable_old, enable_new);
      wen     = capture_mix(enable_old & write_old, enable_new & write_new);
      ren     = capture_mix(enable_old & ~write_old, enable_new & ~write_new);
      address = 8'(capture_mix(64'(address_old), 64'(address_new)));
      value   = capture_mix(enable_old & ~write_old, enable_new & ~write_new);
      if (bank == 0) begin
        bench.dut.u_hub.u_library.u_bank0.read_pending = value;
      end else begin
        bench.dut.u_hub.u_library.u_bank1.read_pending = value;
      end

      // Undo what the macro did with the inputs of after the change
      if (enable_new && write_new) begin
        if (bank == 0) begin
          bench.dut.u_hub.u_library.u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address_new] = snap_memory[0];
        end else begin
          bench.dut.u_hub.u_library.u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address_new] = snap_memory[1];
        end
      end else if (enable_new) begin
        if (bank == 0) begin
          bench.dut.u_hub.u_library.u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r = snap_read_data[0];
        end else begin
          bench.dut.u_hub.u_library.u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r = snap_read_data[1];
        end
      end

      // Then do what the drawn inputs ask for
      if (men && wen) begin
        if (bank == 0) begin
          bench.dut.u_hub.u_library.u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] =
            (bench.dut.u_hub.u_library.u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] & ~mask)
            | (data & mask);
        end else begin
          bench.dut.u_hub.u_library.u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] =
            (bench.dut.u_hub.u_library.u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address] & ~mask)
            | (data & mask);
        end
        capture_words.push_back(bank * 512 + int'(address) * 2 + int'(snap_word[0]));
        capture_say($sformatf("library bank %0d writes %08h at 64-bit word %0d (addresses %0d and %0d)", bank,
                              snap_wdata, address, address_old, address_new));
      end else if (men && ren) begin
        if (bank == 0) begin
          bench.dut.u_hub.u_library.u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r =
            bench.dut.u_hub.u_library.u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address];
        end else begin
          bench.dut.u_hub.u_library.u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r =
            bench.dut.u_hub.u_library.u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address];
        end
        capture_say($sformatf("library bank %0d reads 64-bit word %0d (addresses %0d and %0d)", bank, address,
                              address_old, address_new));
      end
    end
  endtask

  initial begin
    forever begin
      @(video_capture);
      capture_snapshot_video();
      @(posedge bench.clk_video);
      #(0.001ns);
      if (bench.rst_video_n && capture_on) begin
        capture_events++;
        if (verbose) begin
          $display("[%0d] capture at clk_video, %0.3f ns after port_valid %0d reg_valid %0d lib_valid %0d grant %0d",
                   video_cycle, $realtime - 0.001 - video_change_time, port_changed, regs_changed, lib_changed,
                   grant_changed);
        end
        if (port_changed) begin
          capture_links();
        end
        if (regs_changed) begin
          capture_registers();
        end
        if (lib_changed || grant_changed) begin
          capture_library();
        end
      end
      port_changed  = 1'b0;
      regs_changed  = 1'b0;
      lib_changed   = 1'b0;
      grant_changed = 1'b0;
    end
  end

  // ---- Receivers of clk_ahb ----------------------------------------------------
  function automatic logic slave_wait(input logic done);
    return snap_access_start | (snap_wait & snap_video_ready & ~done);
  endfunction

  function automatic logic slave_ready(input logic done);
    return ~(snap_address_capture | snap_error_first | snap_check | (snap_wait & ~done));
  endfunction

  initial begin
    logic previous;
    logic value;
    forever begin
      @(ahb_capture);
      capture_snapshot_ahb();
      @(posedge bench.clk_ahb);
      #(0.001ns);
      if (bench.ahb_hresetn && capture_on) begin
        capture_events++;
        if (verbose) begin
          $display("[%0d] capture at clk_ahb, %0.3f ns after access_done changed", video_cycle,
                   $realtime - 0.001 - ahb_change_time);
        end
        previous = ~snap_access_done;
        value    = capture_mix(slave_wait(previous), slave_wait(snap_access_done));
        bench.dut.u_hub.u_ahb_slave.wait_q = value;
        capture_note("AHB slave wait_q", value, slave_wait(previous), slave_wait(snap_access_done),
                     bench.dut.u_hub.u_ahb_slave.wait_q);
        value = capture_mix(slave_ready(previous), slave_ready(snap_access_done));
        bench.dut.u_hub.u_ahb_slave.hreadyout = value;
        capture_note("AHB slave hreadyout", value, slave_ready(previous), slave_ready(snap_access_done),
                     bench.dut.u_hub.u_ahb_slave.hreadyout);
        value = capture_mix(snap_wait & previous, snap_wait & snap_access_done);
        bench.dut.u_hub.u_ahb_slave.hrdata = value ? snap_access_rdata : snap_hrdata;
        capture_note("AHB slave hrdata gate", value, snap_wait & previous, snap_wait & snap_access_done,
                     bench.dut.u_hub.u_ahb_slave.hrdata);
      end
    end
  end

  // ---- First synchronizer stages -------------------------------------------------

  // A reset pin, and a toggle that a reset pin clears at once, reach a first
  // stage of the other clock between its edges. The stage then holds the
  // input of after the change or, on a draw, the one before it, so that each
  // reset reaches its half of the bridge two or three cycles after the pin
  // and a cleared toggle arrives a cycle before or after the reset beside it.
  // Waits for the receiving edge, unless it came within the picosecond of judging
  task automatic stage_edge(input bit video, input realtime at);
    if (video) begin
      if (video_rise_time <= at) begin
        @(posedge bench.clk_video);
      end
    end else begin
      if (ahb_rise_time <= at) begin
        @(posedge bench.clk_ahb);
      end
    end
    #(0.001ns);
  endtask

  function automatic logic stage_draw(input string what, input logic present);
    bit late;
    late = 1'($urandom);
    stage_draws++;
    stage_late += int'(late);
    if (verbose) begin
      $display("[%0d] capture: %s first stage takes %0d, %s", video_cycle, what, late ? ~present : present,
               late ? "the input before the change" : "the new input");
    end
    return late ? ~present : present;
  endfunction

  always @(bench.ahb_hresetn) begin
    bit      between;
    realtime at;
    logic    present;
    present = bench.ahb_hresetn;
    judge(1'b1, capture_on, between, at);
    if (between) begin
      stage_edge(1'b1, at);
      if (capture_on && bench.ahb_hresetn == present) begin
        bench.dut.u_hub.u_ahb_reset_video.reset_stage1_n = stage_draw("ahb_hresetn into clk_video", present);
      end
    end
  end

  always @(bench.rst_video_n) begin
    bit      between;
    realtime at;
    logic    present;
    present = bench.rst_video_n;
    judge(1'b0, capture_on, between, at);
    if (between) begin
      stage_edge(1'b0, at);
      if (capture_on && bench.rst_video_n == present) begin
        bench.dut.u_hub.u_video_reset_ahb.reset_stage1_n = stage_draw("rst_video_n into clk_ahb", present);
      end
    end
  end

  // A request toggle that changes between clk_ahb edges was cleared by ahb_hresetn
  always @(bench.dut.u_hub.u_bridge.request_toggle) begin
    bit      between;
    realtime at;
    logic    present;
    present = bench.dut.u_hub.u_bridge.request_toggle;
    judge(1'b0, capture_on, between, at);
    if (between) begin
      stage_edge(1'b1, at);
      if (capture_on && bench.dut.u_hub.video_side_reset_n
          && bench.dut.u_hub.u_bridge.request_toggle == present) begin
        bench.dut.u_hub.u_bridge.u_request_sync.sync_stage1 = stage_draw("request toggle into clk_video", present);
      end
    end
  end

  // An acknowledge toggle that changes between clk_video edges was cleared by rst_video_n
  always @(bench.dut.u_hub.u_bridge.ack_toggle) begin
    bit      between;
    realtime at;
    logic    present;
    present = bench.dut.u_hub.u_bridge.ack_toggle;
    judge(1'b1, capture_on, between, at);
    if (between) begin
      stage_edge(1'b0, at);
      if (capture_on && bench.dut.u_hub.ahb_side_reset_n && bench.dut.u_hub.u_bridge.ack_toggle == present) begin
        bench.dut.u_hub.u_bridge.u_ack_sync.sync_stage1 = stage_draw("acknowledge toggle into clk_ahb", present);
      end
    end
  end
