// ============================================================================
// coua_sdi_hub_tb.sv  Hub scheduler and reset crossing bench
// ============================================================================

module coua_sdi_hub_tb;

  import sdi_model_pkg::*;
  import sdi_scoreboard_pkg::*;

  coua_sdi_tb #(
    .OWN_RUNS (1'b0)
  ) bench ();

  // ==========================================================================
  // Probes inside the hub
  // ==========================================================================

  // The sign-off's mutant check builds every bench on a flattened netlist
  // that keeps no internal names, so the probes compile only with HUB_PROBES
  // defined (tb/run.sh). Without them the runs keep every check made at the
  // pins and registers.
  longint link_packet_cycle[$];
  int     link_packet_port[$];
  int     link_packet_words[$];
  string  link_context;
  bit     link_check;
  bit     capture_on;
  int     capture_events;
  int     capture_flops;
  int     capture_words[$];
  int     stage_draws;
  int     stage_late;

  initial begin
    link_context   = "";
    link_check     = 1'b0;
    capture_on     = 1'b0;
    capture_events = 0;
    capture_flops  = 0;
    stage_draws    = 0;
    stage_late     = 0;
  end

`ifdef HUB_PROBES
  localparam bit PROBES = 1'b1;
`include "coua_sdi_hub_probes.svh"
`else
  localparam bit PROBES = 1'b0;
`endif

  function automatic int link_packets_to(input int port, input int first);
    int count;
    count = 0;
    for (int i = first; i < link_packet_cycle.size(); i++) begin
      if (link_packet_port[i] == port) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Runs of the hub
  // ==========================================================================

  // ---- Scheduler strobes during a pass --------------------------------------------

  // Strobes at the given spacing from two cycles on, and the first one's cycle
  function automatic longint plan_strobes(input int spacing, input int count, input bit frame_first);
    longint first;
    first = video_cycle + 2;
    for (int i = 0; i < count; i++) begin
      bench.house_plan_cycle.push_back(first + i * spacing);
      bench.house_plan_frame.push_back(frame_first && i == 0);
    end
    return first;
  endfunction

  task automatic read_sched_counters(output logic [31:0] sent, output logic [31:0] skipped);
    bench.ahb_read(bench.HUB_SCHED_SENT, sent);
    bench.ahb_read(bench.HUB_SCHED_SKIPPED, skipped);
  endtask

  task automatic clear_sched_counters();
    bench.ahb_write(bench.HUB_SCHED_SENT, 32'd0);
    bench.ahb_write(bench.HUB_SCHED_SKIPPED, 32'd0);
  endtask

  task automatic expect_link_packets(input int first, input int count, input string what);
    if (!PROBES) begin
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (link_packets_to(p, first) != count) begin
        fail($sformatf("%s: port %0d received %0d packets on its hub link, expected %0d", what, p,
                       link_packets_to(p, first), count));
      end
    end
  endtask

  // Entry registers and image alone, for a packet already in the library
  task automatic write_entry(input int n, input bit enable, input int line, input logic [3:0] mask, input int start,
                             input int length);
    schedule[n].enable     = enable;
    schedule[n].every_line = 1'b0;
    schedule[n].port_mask  = mask;
    schedule[n].line       = line;
    schedule[n].start      = start;
    schedule[n].length     = length;
    bench.ahb_write(16'h0104 + 16'(8 * n), {6'd0, 10'(length), 6'd0, 10'(start)});
    bench.ahb_write(16'h0100 + 16'(8 * n), {enable, 1'b0, 10'd0, mask, 4'd0, 12'(line)});
  endtask

  task automatic expect_sched_counters(input int sent, input int skipped, input string what);
    logic [31:0] sent_read;
    logic [31:0] skipped_read;
    read_sched_counters(sent_read, skipped_read);
    $display("%s: SCHED_SENT %0d, SCHED_SKIPPED %0d", what, sent_read, skipped_read);
    if (sent_read != 32'(sent) || skipped_read != 32'(skipped)) begin
      fail($sformatf("%s: SCHED_SENT %0d and SCHED_SKIPPED %0d, expected %0d and %0d", what, sent_read, skipped_read,
                     sent, skipped));
    end
  endtask

  task automatic run_sched_burst();
    format_t     format;
    anc_packet   packet;
    anc_packet   second;
    logic [31:0] sent;
    logic [31:0] skipped;
    logic [31:0] sent_later;
    logic [31:0] skipped_later;
    longint      strobe_at;
    int          first;
    int          lead;
    int          span;
    int          match_cycles;
    int          empty_cycles;
    int          due;
    int          dropped;
    int          unused;
    format = bench.make_format(256, 64, 8, 1, 0);
    bench.bring_up(format, format);
    link_check = 1'b1;

    // One 11-word packet to every port on every line. Insert enable stays
    // clear in every port, so no insertion credit returns.
    packet = bench.library_packet(STREAM_Y, 8'h70, 8'h01, 30, 0);
    bench.write_schedule(0, 1'b1, 0, 4'hF, 0, packet);
    bench.ahb_write(bench.HUB_CONTROL, 32'h2);
    clear_sched_counters();

    // Five strobes 64 cycles apart, the first with the frame strobe
    first = link_packet_cycle.size();
    void'(plan_strobes(64, 5, 1'b1));
    repeat (3002) @(posedge bench.clk_video);
    read_sched_counters(sent, skipped);
    $display("five strobes 64 cycles apart: SCHED_SENT %0d, SCHED_SKIPPED %0d", sent, skipped);
    if (sent != 32'd20 || skipped != 32'd0) begin
      fail($sformatf("five strobes 64 cycles apart: SCHED_SENT %0d and SCHED_SKIPPED %0d, expected 20 and 0", sent,
                     skipped));
    end
    expect_link_packets(first, 5, "five strobes 64 cycles apart");

    // Length of a pass, from the first insert words of passes that follow
    // each other. A second strobe two cycles after the first waits for the
    // whole first pass.
    lead         = -1;
    span         = -1;
    match_cycles = -1;
    empty_cycles = -1;
    first        = link_packet_cycle.size();
    strobe_at    = plan_strobes(0, 1, 1'b0);
    repeat (600) @(posedge bench.clk_video);
    expect_link_packets(first, 1, "one strobe");
    if (link_packet_cycle.size() == first + 4) begin
      lead = int'(link_packet_cycle[first] - strobe_at);
      span = int'(link_packet_cycle[first + 3] - link_packet_cycle[first]);
    end

    first = link_packet_cycle.size();
    void'(plan_strobes(2, 2, 1'b0));
    repeat (800) @(posedge bench.clk_video);
    expect_link_packets(first, 2, "two strobes two cycles apart");
    if (link_packet_cycle.size() == first + 8) begin
      match_cycles = int'(link_packet_cycle[first + 4] - link_packet_cycle[first]);
    end

    // The frame strobe's line 0 matches no entry, the next strobe's line 1 does
    bench.ahb_write(16'h0100, {1'b1, 1'b0, 10'd0, 4'hF, 4'd0, 12'd1});
    schedule[0].every_line = 1'b0;
    schedule[0].line       = 1;
    first     = link_packet_cycle.size();
    strobe_at = plan_strobes(2, 2, 1'b1);
    repeat (800) @(posedge bench.clk_video);
    expect_link_packets(first, 1, "a strobe behind one that matches no entry");
    if (link_packet_cycle.size() == first + 4 && lead >= 0) begin
      empty_cycles = int'(link_packet_cycle[first] - strobe_at) - lead;
    end
    if (PROBES) begin
      $display("pass cycles: %0d for one 11-word entry to four ports and 15 entries off, %0d with no entry matching",
               match_cycles, empty_cycles);
      $display("pass cycles: %0d from house_line to the first insert word on the links, %0d from port 0's to port 3's",
               lead, span);

      // 49 cycles, 4 for the matching entry and LENGTH + 3 for each destination
      if (match_cycles != 109 || empty_cycles != 49) begin
        fail($sformatf("passes of %0d and %0d cycles, expected 109 and 49", match_cycles, empty_cycles));
      end
    end

    // Sixteen strobes 64 cycles apart, more than the passes keep up with, and
    // a second entry that is due on line 9 alone
    bench.write_schedule(0, 1'b1, 0, 4'hF, 0, packet);
    second = bench.library_packet(STREAM_C, 8'h71, 8'h02, 30, 0);
    bench.write_schedule(1, 1'b0, 9, 4'h5, 16, second);
    clear_sched_counters();
    first = link_packet_cycle.size();
    void'(plan_strobes(64, 16, 1'b1));
    repeat (16 * 64 + 3000) @(posedge bench.clk_video);
    read_sched_counters(sent, skipped);
    due = 16 * 4 + 2;
    $display("sixteen strobes 64 cycles apart: SCHED_SENT %0d, SCHED_SKIPPED %0d, %0d destinations due", sent, skipped,
             due);
    if (sent + skipped != due) begin
      fail($sformatf("sixteen strobes 64 cycles apart: SCHED_SENT %0d and SCHED_SKIPPED %0d, %0d destinations were due",
                     sent, skipped, due));
    end
    if (sent < 32'd20) begin
      fail($sformatf("sixteen strobes 64 cycles apart: SCHED_SENT %0d, at least 20 expected", sent));
    end
    if (PROBES && link_packet_cycle.size() - first != sent) begin
      fail($sformatf("%0d packets on the hub links, SCHED_SENT %0d", link_packet_cycle.size() - first, sent));
    end

    // Clearing the scheduler enable empties the queue and counts nothing
    clear_sched_counters();
    void'(plan_strobes(64, 6, 1'b0));
    repeat (5 * 64 + 10) @(posedge bench.clk_video);
    bench.ahb_write(bench.HUB_CONTROL, 32'h0);
    repeat (1500) @(posedge bench.clk_video);
    read_sched_counters(sent, skipped);
    repeat (1000) @(posedge bench.clk_video);
    read_sched_counters(sent_later, skipped_later);
    if (sent_later != sent || skipped_later != skipped) begin
      fail($sformatf("scheduler disabled: SCHED_SENT went from %0d to %0d and SCHED_SKIPPED from %0d to %0d", sent,
                     sent_later, skipped, skipped_later));
    end
    bench.ahb_write(bench.HUB_CONTROL, 32'h2);
    repeat (1000) @(posedge bench.clk_video);
    read_sched_counters(sent_later, skipped_later);
    if (sent_later != sent || skipped_later != skipped) begin
      fail($sformatf("enabled again, no strobe: SCHED_SENT went from %0d to %0d and SCHED_SKIPPED from %0d to %0d",
                     sent, sent_later, skipped, skipped_later));
    end
    void'(plan_strobes(0, 1, 1'b0));
    repeat (1000) @(posedge bench.clk_video);
    read_sched_counters(sent_later, skipped_later);
    if (sent_later + skipped_later != sent + skipped + 32'd4) begin
      fail($sformatf("one strobe after the queue emptied: SCHED_SENT plus SCHED_SKIPPED went from %0d to %0d, not 4 up",
                     sent + skipped, sent_later + skipped_later));
    end

    // Both resets give every port its credits back and clear the table
    bench.both_resets(1'b0, '0, '0, unused);
    bench.arm();
    bench.write_schedule(0, 1'b1, 0, 4'hF, 0, packet);
    bench.write_schedule(1, 1'b0, 3, 4'h5, 16, second);

    // Thirteen entries due on line 6 alone, one disabled entry on line 5
    dropped = 4;
    for (int n = 2; n < 15; n++) begin
      logic [3:0] mask;
      mask = (n == 14) ? 4'hF : 4'((n * 7) % 15 + 1);
      write_entry(n, 1'b1, 6, mask, 0, packet.insert_length());
      dropped += $countones(mask);
    end
    write_entry(15, 1'b0, 5, 4'hF, 0, packet.insert_length());
    bench.ahb_write(bench.HUB_CONTROL, 32'h2);

    // Seven strobes two cycles apart, lines 0 to 6: the first starts a pass,
    // four wait and the strobes of lines 5 and 6 find the queue full
    first = link_packet_cycle.size();
    void'(plan_strobes(2, 7, 1'b1));
    repeat (1500) @(posedge bench.clk_video);
    expect_sched_counters(5 * 4 + 2, 4 + dropped, "seven strobes two cycles apart");
    if (PROBES) begin
      for (int p = 0; p < PORTS; p++) begin
        if (link_packets_to(p, first) != ((p % 2 == 0) ? 6 : 5)) begin
          fail($sformatf("seven strobes two cycles apart: port %0d received %0d packets on its hub link, expected %0d",
                         p, link_packets_to(p, first), (p % 2 == 0) ? 6 : 5));
        end
      end
    end

    // The enable cleared while entry 0 of a pass is sent and four strobes
    // wait: the pass ends after that entry, and the waiting strobes are gone
    clear_sched_counters();
    first = link_packet_cycle.size();
    void'(plan_strobes(2, 5, 1'b0));
    repeat (16) @(posedge bench.clk_video);
    bench.ahb_write(bench.HUB_CONTROL, 32'h0);
    repeat (1500) @(posedge bench.clk_video);
    expect_sched_counters(4, 0, "enable cleared with four strobes waiting");
    expect_link_packets(first, 1, "enable cleared with four strobes waiting");
    bench.ahb_write(bench.HUB_CONTROL, 32'h2);
    repeat (1000) @(posedge bench.clk_video);
    expect_sched_counters(4, 0, "enabled again, no strobe");
    void'(plan_strobes(0, 1, 1'b0));
    repeat (1000) @(posedge bench.clk_video);
    expect_sched_counters(8, 0, "one strobe after the enable");
  endtask

  // ---- Each reset into the other clock's half of the bridge ---------------------

  typedef enum int {
    TRANSFER_REG_WRITE,
    TRANSFER_REG_CLEAR,
    TRANSFER_REG_READ,
    TRANSFER_LIB_WRITE,
    TRANSFER_LIB_READ,
    TRANSFER_WEST_WRITE,
    TRANSFER_WEST_READ,
    TRANSFER_EAST_WRITE,
    TRANSFER_EAST_READ,
    TRANSFER_FETCH
  } transfer_t;

  localparam int          TRANSFER_KINDS = 10;
  localparam logic [15:0] SCRATCH_WORD   = 16'h017C;
  localparam int          FETCH_START    = 520;
  localparam int          ACCESS_TIMEOUT = 300;
  localparam int          AHB_DRAWS      = 2;
  localparam int          VIDEO_DRAWS    = 1;
  localparam int          SWEEP_ERRORS   = 30;
  localparam real         SETUP_LEAD_NS  = 0.05;

  anc_packet   fetch_packet;
  logic [31:0] scratch_image;
  logic [31:0] port_filter_image[2];
  int          sent_expected;
  int          skipped_expected;
  string       trial_name;
  bit          trial_failed;
  bit          bus_hung;
  int          trial_count;
  int          trials_failed;

  function automatic string transfer_name(input transfer_t kind);
    case (kind)
      TRANSFER_REG_WRITE:  return "hub register write";
      TRANSFER_REG_CLEAR:  return "SCHED_SKIPPED clear";
      TRANSFER_REG_READ:   return "hub register read";
      TRANSFER_LIB_WRITE:  return "library write";
      TRANSFER_LIB_READ:   return "library read";
      TRANSFER_WEST_WRITE: return "port 1 write on the west link";
      TRANSFER_WEST_READ:  return "port 1 read on the west link";
      TRANSFER_EAST_WRITE: return "port 2 write on the east link";
      TRANSFER_EAST_READ:  return "port 2 read on the east link";
      default:             return "library access beside a scheduler fetch";
    endcase
  endfunction

  function automatic bit transfer_writes(input transfer_t kind, input int draw);
    case (kind)
      TRANSFER_REG_WRITE, TRANSFER_REG_CLEAR, TRANSFER_LIB_WRITE, TRANSFER_WEST_WRITE, TRANSFER_EAST_WRITE: return 1'b1;
      TRANSFER_FETCH: return draw % 2 == 0;
      default:        return 1'b0;
    endcase
  endfunction

  function automatic string result_text(input result_t result);
    case (result)
      RESULT_OKAY:  return "OKAY";
      RESULT_ERROR: return "ERROR";
      default:      return "ABORTED";
    endcase
  endfunction

  function automatic void trial_fail(input string message);
    if (!trial_failed) begin
      trials_failed++;
    end
    trial_failed = 1'b1;
    fail($sformatf("%s: %s", trial_name, message));
  endfunction

  // A transfer that the bus does not end within the time-out fails the trial
  task automatic timed_wait(input int id, input string what);
    int waited;
    waited = 0;
    while (!bench.u_ahb.result_kind.exists(id) && waited < ACCESS_TIMEOUT) begin
      @(posedge bench.clk_ahb);
      waited++;
    end
    if (!bench.u_ahb.result_kind.exists(id)) begin
      bus_hung = 1'b1;
      trial_fail($sformatf("%s: hreadyout still low after %0d clk_ahb cycles", what, ACCESS_TIMEOUT));
    end
  endtask

  task automatic timed_access(input bit write, input logic [15:0] addr, input logic [31:0] data, output result_t result,
                              output logic [31:0] value);
    int    id;
    string what;
    result = RESULT_ABORTED;
    value  = '0;
    if (bus_hung) begin
      return;
    end
    if (write) begin
      what = "write";
    end else begin
      what = "read";
    end
    id = bench.u_ahb.queue_op(write, addr, data);
    timed_wait(id, $sformatf("%s of %04h", what, addr));
    if (!bus_hung) begin
      result = bench.u_ahb.result_kind[id];
      value  = bench.u_ahb.result_data[id];
    end
  endtask

  task automatic timed_write(input logic [15:0] addr, input logic [31:0] data, input string what);
    result_t     result;
    logic [31:0] value;
    timed_access(1'b1, addr, data, result, value);
    if (!bus_hung && result != RESULT_OKAY) begin
      trial_fail($sformatf("%s: write of %04h ended %s", what, addr, result_text(result)));
    end
  endtask

  task automatic timed_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    result_t     result;
    logic [31:0] value;
    timed_access(1'b0, addr, 32'd0, result, value);
    if (!bus_hung && (result != RESULT_OKAY || value !== expected)) begin
      trial_fail($sformatf("%s: %04h read %s %08h, expected OKAY %08h", what, addr, result_text(result), value,
                           expected));
    end
  endtask

  // A changed word is reported once, and the image then follows it
  task automatic timed_library_expect(input int word, input string what);
    result_t     result;
    logic [31:0] value;
    timed_access(1'b0, bench.LIBRARY_BASE + 16'(word * 4), 32'd0, result, value);
    if (!bus_hung && (result != RESULT_OKAY || value !== library_image[word])) begin
      trial_fail($sformatf("%s: library word %0d read %s %08h, expected OKAY %08h", what, word, result_text(result),
                           value, library_image[word]));
      library_image[word] = value;
    end
  endtask

  // Registers that a video reset clears, as the run keeps them
  task automatic capture_defaults();
    scratch_image        = '0;
    port_filter_image[0] = '0;
    port_filter_image[1] = '0;
    sent_expected        = 0;
    skipped_expected     = 0;
  endtask

  // Entry 0 sends the region-3 packet to port 3, which drops it and returns
  // its credits. Entry 1 is longer than any port's credits and is skipped at
  // both of its ports on every line.
  task automatic capture_setup();
    schedule[0].enable     = 1'b1;
    schedule[0].every_line = 1'b1;
    schedule[0].port_mask  = 4'h8;
    schedule[0].line       = 0;
    schedule[0].start      = FETCH_START;
    schedule[0].length     = fetch_packet.insert_length();
    schedule[0].packet     = fetch_packet;
    timed_write(16'h0104, {6'd0, 10'(schedule[0].length), 6'd0, 10'(FETCH_START)}, "set-up");
    timed_write(16'h0100, 32'hC008_0000, "set-up");
    timed_write(16'h010C, {6'd0, 10'd300, 6'd0, 10'd600}, "set-up");
    timed_write(16'h0108, 32'hC003_0000, "set-up");
    timed_write(bench.HUB_CONTROL, 32'h2, "set-up");
  endtask

  task automatic capture_ahb_pulse(input int offset);
    repeat (offset + 1) @(posedge bench.clk_video);
    #((bench.period_ns - SETUP_LEAD_NS) * 1ns);
    bench.ahb_hresetn = 1'b0;
    #(8 * bench.period_ns * 1ns);
    @(negedge bench.clk_ahb);
    bench.ahb_hresetn = 1'b1;
  endtask

  task automatic capture_video_pulse(input int offset);
    repeat (offset + 1) @(posedge bench.clk_ahb);
    #((bench.ahb_period_ns - SETUP_LEAD_NS) * 1ns);
    bench.disarm();
    bench.rst_video_n = 1'b0;
    bench.forget_video_state();
    #(bench.VIDEO_RESET_CYCLES * bench.period_ns * 1ns);
    bench.rst_video_n = 1'b1;
  endtask

  // Both resets with the model off, then the registers again
  task automatic capture_recover();
    int unused;
    capture_on = 1'b0;
    bench.both_resets(1'b0, '0, '0, unused);
    bench.arm();
    while (bench.u_ahb.pending.size() > 0 || bench.u_ahb.data_active || bench.u_ahb.address_active) begin
      @(posedge bench.clk_ahb);
    end
    bus_hung     = 1'b0;
    trial_failed = 1'b0;
    capture_defaults();
    capture_setup();
    if (trial_failed) begin
      fail("the set-up after both resets failed");
      $display("BENCH FAIL");
      $finish;
    end
    capture_on = 1'b1;
  endtask

  // Clock cycles from the acceptance of a transfer to its end
  task automatic transfer_span(input bit write, input logic [15:0] addr, input logic [31:0] data, output int video_span,
                               output int ahb_span);
    int      id;
    realtime start;
    id = bench.u_ahb.queue_op(write, addr, data);
    while (!bench.u_ahb.accepted_at.exists(id)) begin
      @(posedge bench.clk_ahb);
    end
    start = $realtime;
    bench.u_ahb.wait_op(id);
    video_span = int'(($realtime - start) / bench.period_ns) + 1;
    ahb_span   = int'(($realtime - start) / bench.ahb_period_ns) + 1;
  endtask

  task automatic capture_trial(input transfer_t kind, input bit ahb_side, input int offset, input int draw);
    logic [15:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] fresh;
    bit          write;
    int          word;
    int          id;
    int          waited;
    longint      strobe_at;
    result_t     result;
    result_t     readback;
    int          errors_before;
    string       side;
    if (ahb_side) begin
      side = "AHB";
    end else begin
      side = "video";
    end

    trial_name    = $sformatf("%s reset at cycle %0d of a %s (draw %0d)", side, offset, transfer_name(kind), draw);
    link_context  = {trial_name, ": "};
    errors_before = errors;
    trial_failed  = 1'b0;
    bus_hung      = 1'b0;
    write         = transfer_writes(kind, draw);
    trial_count++;
    capture_words.delete();

    // Target and values of the transfer
    word = (kind == TRANSFER_FETCH) ? 700 + trial_count % 100 : 100 + trial_count % 100;
    case (kind)
      TRANSFER_REG_WRITE, TRANSFER_REG_READ: begin
        addr      = SCRATCH_WORD;
        old_value = scratch_image;
        new_value = {6'd0, 10'($urandom), 6'd0, 10'($urandom)};
      end
      TRANSFER_REG_CLEAR: begin
        addr      = bench.HUB_SCHED_SKIPPED;
        old_value = 32'(skipped_expected);
        new_value = '0;
      end
      TRANSFER_WEST_WRITE, TRANSFER_WEST_READ: begin
        addr      = bench.port_address(1, bench.PORT_FILTER + 6);
        old_value = port_filter_image[0];
        new_value = 32'($urandom) & 32'h00FF_FFFF;
      end
      TRANSFER_EAST_WRITE, TRANSFER_EAST_READ: begin
        addr      = bench.port_address(2, bench.PORT_FILTER + 6);
        old_value = port_filter_image[1];
        new_value = 32'($urandom) & 32'h00FF_FFFF;
      end
      default: begin
        addr      = bench.LIBRARY_BASE + 16'(word * 4);
        old_value = library_image[word];
        new_value = ~old_value;
      end
    endcase
    if (!write) begin
      new_value = old_value;
    end

    // A read leaves other data in hrdata first, so that a stale response shows
    if (!write) begin
      timed_expect(bench.HUB_ID, 32'h5D1C_0001, "hub ID before the transfer");
    end

    // The fetch kind starts a pass and meets it with the library access
    if (kind == TRANSFER_FETCH && !bus_hung) begin
      strobe_at = plan_strobes(0, 1, 1'b0);
      sent_expected++;
      skipped_expected += 2;
      while (video_cycle < strobe_at + 12 + draw) begin
        @(posedge bench.clk_video);
      end
    end

    // The transfer, and the reset at the chosen cycle after its acceptance
    if (!bus_hung) begin
      id     = bench.u_ahb.queue_op(write, addr, new_value);
      waited = 0;
      while (!bench.u_ahb.accepted_at.exists(id) && waited < ACCESS_TIMEOUT) begin
        @(posedge bench.clk_ahb);
        waited++;
      end
      if (!bench.u_ahb.accepted_at.exists(id)) begin
        bus_hung = 1'b1;
        trial_fail("the transfer was never accepted");
      end else begin
        if (ahb_side) begin
          capture_ahb_pulse(offset);
        end else begin
          capture_video_pulse(offset);
        end
        timed_wait(id, "the transfer that met the reset");
      end
    end
    if (!ahb_side) begin
      bench.arm();
      capture_defaults();
      capture_setup();
    end

    // Outcome allowed for the transfer that met the reset
    if (!bus_hung) begin
      result = bench.u_ahb.result_kind[id];
      value  = bench.u_ahb.result_data[id];
      if (ahb_side ? result == RESULT_ERROR : result == RESULT_ABORTED) begin
        trial_fail($sformatf("the transfer ended %s", result_text(result)));
      end
      if (!write && result == RESULT_OKAY && value !== old_value) begin
        trial_fail($sformatf("the read ended OKAY with %08h, expected %08h", value, old_value));
      end
      if (write) begin
        timed_access(1'b0, addr, 32'd0, readback, value);
        if (!bus_hung && readback != RESULT_OKAY) begin
          trial_fail($sformatf("read of %04h after the transfer ended %s", addr, result_text(readback)));
        end else if (!bus_hung) begin
          if (!ahb_side && addr < bench.LIBRARY_BASE || !ahb_side && addr >= 16'h4000) begin
            if (value != 32'd0) begin
              trial_fail($sformatf("register %04h reads %08h after the video reset, expected 0", addr, value));
            end
          end else if (result == RESULT_OKAY ? value != new_value : value != old_value && value != new_value) begin
            trial_fail($sformatf("after a write that ended %s, %04h reads %08h (before %08h, written %08h)",
                                 result_text(result), addr, value, old_value, new_value));
          end
          case (kind)
            TRANSFER_REG_WRITE:  scratch_image        = value;
            TRANSFER_REG_CLEAR:  skipped_expected     = int'(value);
            TRANSFER_WEST_WRITE: port_filter_image[0] = value;
            TRANSFER_EAST_WRITE: port_filter_image[1] = value;
            default:             library_image[word]  = value;
          endcase
        end
      end
    end

    // Later transfers of the same kind take effect
    fresh = 32'($urandom) & 32'h00FF_FFFF;
    case (kind)
      TRANSFER_REG_WRITE, TRANSFER_REG_READ: begin
        fresh = fresh & 32'h03FF_03FF;
        timed_write(SCRATCH_WORD, fresh, "hub register write after the reset");
        scratch_image = fresh;
      end
      TRANSFER_REG_CLEAR: begin
        timed_write(bench.HUB_SCHED_SKIPPED, 32'd0, "SCHED_SKIPPED clear after the reset");
        skipped_expected = 0;
      end
      TRANSFER_WEST_WRITE, TRANSFER_WEST_READ: begin
        timed_write(bench.port_address(1, bench.PORT_FILTER + 6), fresh, "port 1 write after the reset");
        port_filter_image[0] = fresh;
      end
      TRANSFER_EAST_WRITE, TRANSFER_EAST_READ: begin
        timed_write(bench.port_address(2, bench.PORT_FILTER + 6), fresh, "port 2 write after the reset");
        port_filter_image[1] = fresh;
      end
      default: begin
        fresh = $urandom;
        timed_write(bench.LIBRARY_BASE + 16'(word * 4), fresh, "library write after the reset");
        library_image[word] = fresh;
      end
    endcase

    // The scheduler goes on, and every target reads what it holds
    strobe_at = plan_strobes(0, 1, 1'b0);
    sent_expected++;
    skipped_expected += 2;
    timed_expect(SCRATCH_WORD, scratch_image, "hub register after the reset");
    timed_expect(bench.port_address(1, bench.PORT_FILTER + 6), port_filter_image[0], "port 1 after the reset");
    timed_expect(bench.port_address(2, bench.PORT_FILTER + 6), port_filter_image[1], "port 2 after the reset");
    timed_library_expect(word, "after the reset");
    timed_library_expect((trial_count * 37) % 1024, "a word that no transfer wrote");
    foreach (capture_words[i]) begin
      timed_library_expect(capture_words[i], "a word that a randomized capture may have written");
    end
    while (video_cycle < strobe_at + 130) begin
      @(posedge bench.clk_video);
    end
    timed_expect(bench.HUB_SCHED_SENT, 32'(sent_expected), "SCHED_SENT after a strobe");
    timed_expect(bench.HUB_SCHED_SKIPPED, 32'(skipped_expected), "SCHED_SKIPPED after a strobe");

    // A changed packet on a link, or a response outside a transfer, counts
    // against the trial as well
    if (errors != errors_before && !trial_failed) begin
      $display("the errors above came in the %s", trial_name);
      trials_failed++;
      trial_failed = 1'b1;
    end
    link_context = "";
    if (trial_failed) begin
      capture_recover();
    end
  endtask

  task automatic run_reset_capture();
    format_t     format;
    int          ids[$];
    int          video_span[TRANSFER_KINDS];
    int          ahb_span[TRANSFER_KINDS];
    int          spans;
    int          unused;
    logic [31:0] value;
    format = bench.make_format(256, 64, 8, 1, 0);
    bench.bring_up(format, format);
    link_check    = 1'b1;
    trial_count   = 0;
    trials_failed = 0;

    // Every library word known, then the packet that the scheduler sends
    for (int i = 0; i < 1024; i++) begin
      library_image[i] = $urandom;
      ids.push_back(bench.u_ahb.queue_op(1'b1, bench.LIBRARY_BASE + 16'(i * 4), library_image[i]));
    end
    bench.u_ahb.wait_op(ids[$]);
    fetch_packet = bench.library_packet(STREAM_Y, 8'h72, 8'h03, 117, 3);
    bench.write_library_packet(FETCH_START, fetch_packet);
    capture_defaults();
    capture_setup();

    // Lengths of the transfers, which the sweep covers cycle by cycle
    transfer_span(1'b1, SCRATCH_WORD, 32'd0, video_span[TRANSFER_REG_WRITE], ahb_span[TRANSFER_REG_WRITE]);
    transfer_span(1'b1, bench.HUB_SCHED_SKIPPED, 32'd0, video_span[TRANSFER_REG_CLEAR], ahb_span[TRANSFER_REG_CLEAR]);
    transfer_span(1'b0, SCRATCH_WORD, 32'd0, video_span[TRANSFER_REG_READ], ahb_span[TRANSFER_REG_READ]);
    transfer_span(1'b1, bench.LIBRARY_BASE + 16'(100 * 4), library_image[100], video_span[TRANSFER_LIB_WRITE],
                  ahb_span[TRANSFER_LIB_WRITE]);
    transfer_span(1'b0, bench.LIBRARY_BASE + 16'(100 * 4), 32'd0, video_span[TRANSFER_LIB_READ],
                  ahb_span[TRANSFER_LIB_READ]);
    transfer_span(1'b1, bench.port_address(1, bench.PORT_FILTER + 6), 32'd0, video_span[TRANSFER_WEST_WRITE],
                  ahb_span[TRANSFER_WEST_WRITE]);
    transfer_span(1'b0, bench.port_address(1, bench.PORT_FILTER + 6), 32'd0, video_span[TRANSFER_WEST_READ],
                  ahb_span[TRANSFER_WEST_READ]);
    transfer_span(1'b1, bench.port_address(2, bench.PORT_FILTER + 6), 32'd0, video_span[TRANSFER_EAST_WRITE],
                  ahb_span[TRANSFER_EAST_WRITE]);
    transfer_span(1'b0, bench.port_address(2, bench.PORT_FILTER + 6), 32'd0, video_span[TRANSFER_EAST_READ],
                  ahb_span[TRANSFER_EAST_READ]);
    video_span[TRANSFER_FETCH] = video_span[TRANSFER_LIB_WRITE];
    ahb_span[TRANSFER_FETCH]   = ahb_span[TRANSFER_LIB_WRITE];
    for (int k = 0; k < TRANSFER_KINDS; k++) begin
      $display("%s: %0d clk_video and %0d clk_ahb cycles from acceptance to the end", transfer_name(transfer_t'(k)),
               video_span[k], ahb_span[k]);
    end

    // Each reset alone at every cycle of every transfer kind. The sweep
    // stops short of the bench's error limit, so that its tally is printed.
    capture_on = 1'b1;
    for (int side = 1; side >= 0 && errors < SWEEP_ERRORS; side--) begin
      for (int k = 0; k < TRANSFER_KINDS && errors < SWEEP_ERRORS; k++) begin
        spans = side ? video_span[k] : ahb_span[k];
        for (int offset = 0; offset <= spans && errors < SWEEP_ERRORS; offset++) begin
          for (int draw = 0; draw < (side ? AHB_DRAWS : VIDEO_DRAWS) && errors < SWEEP_ERRORS; draw++) begin
            capture_trial(transfer_t'(k), side, offset, draw);
          end
        end
      end
    end
    capture_on = 1'b0;
    if (errors >= SWEEP_ERRORS) begin
      $display("capture sweep stopped at %0d errors", errors);
    end
    $display("capture sweep: %0d trials, %0d of them failed", trial_count, trials_failed);
    if (PROBES) begin
      $display("capture sweep: %0d captures randomized with %0d flip-flops drawn", capture_events, capture_flops);
      $display("capture sweep: %0d first synchronizer stages drawn, %0d of them took the input before the change",
               stage_draws, stage_late);
    end

    // No library word changed that no transfer wrote
    ids.delete();
    for (int i = 0; i < 1024; i++) begin
      ids.push_back(bench.u_ahb.queue_op(1'b0, bench.LIBRARY_BASE + 16'(i * 4), 32'd0));
    end
    bench.u_ahb.wait_op(ids[$]);
    for (int i = 0; i < 1024; i++) begin
      if (bench.u_ahb.result_kind[ids[i]] != RESULT_OKAY || bench.u_ahb.result_data[ids[i]] != library_image[i]) begin
        fail($sformatf("library word %0d reads %s %08h at the end, expected %08h", i,
                       result_text(bench.u_ahb.result_kind[ids[i]]), bench.u_ahb.result_data[ids[i]],
                       library_image[i]));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    #(5ns);
    case (bench.test_name)
      "sched_burst":   run_sched_burst();
      "reset_capture": run_reset_capture();
      default:         fail($sformatf("unknown test %s", bench.test_name));
    endcase
    bench.finish(1'b0);
  end

endmodule
