// ============================================================================
// sdi_port_link_tb.sv  Link edges of the partition at its own ports
// ============================================================================
// Four copies of sdi_port stand alone, one for each port_id strap, with
// every link input driven by the bench. The checks hold the link outputs to
// the interface specification, sections 9 and 16:
//   * an unused link output is driven low, in every cycle;
//   * a near port (1 and 2) sends each down-bundle field it takes from the
//     hub toward its far neighbour one register later, with the valid bits
//     of its own traffic cleared;
//   * the valid bits it sends are low while its reset holds.
// In coua_sdi the unused outputs are left open or reach an input that the
// receiving partition does not select, and the hub returns one extract
// credit at a time, so only these ports show such faults.

`timescale 1ns / 1ps

module sdi_port_link_tb
  import sdi_pkg::*;
#(
  parameter int FILTER_ENTRIES = 8
);

  // ---- Run length --------------------------------------------------------------
  int run_cycles   = 3000;
  int seed         = 1;
  int reset_cycles = 20;
  int second_reset = 1500;

  // ---- Clock -------------------------------------------------------------------
  logic clk_video = 1'b0;

  always #3.367 clk_video = ~clk_video;

  // ---- Partitions --------------------------------------------------------------
  logic [UP_WIDTH-1:0]      w_up_i [4];
  logic [UP_WIDTH-1:0]      w_up_o [4];
  logic [DN_WIDTH-1:0]      w_dn_i [4];
  logic [DN_WIDTH-1:0]      w_dn_o [4];
  logic [UP_WIDTH-1:0]      e_up_i [4];
  logic [UP_WIDTH-1:0]      e_up_o [4];
  logic [DN_WIDTH-1:0]      e_dn_i [4];
  logic [DN_WIDTH-1:0]      e_dn_o [4];
  logic [19:0]              io_rx_data [4];
  logic [19:0]              io_tx_data [4];
  logic [19:0]              xp_rx_data [4];
  logic [19:0]              xp_tx_data [4];
  logic [XB_WIDTH-1:0]      xb_in [4];
  logic [XB_WIDTH-1:0]      xb_out [4];
  logic [FT_EAST_WIDTH-1:0] ft_w_i [4];
  logic [FT_EAST_WIDTH-1:0] ft_e_o [4];
  logic [FT_WEST_WIDTH-1:0] ft_e_i [4];
  logic [FT_WEST_WIDTH-1:0] ft_w_o [4];
  logic [3:0]               scan_out [4];

  for (genvar p = 0; p < 4; p++) begin : g_port
    sdi_port #(
      .FILTER_ENTRIES (FILTER_ENTRIES)
    ) u_port (
      .clk_video  (clk_video),
      .port_id    (2'(p)),
      .scan_en    (1'b0),
      .scan_in    (4'd0),
      .test_mode  (1'b0),
      .scan_out   (scan_out[p]),
      .io_rx_data (io_rx_data[p]),
      .io_tx_data (io_tx_data[p]),
      .xp_rx_data (xp_rx_data[p]),
      .xp_tx_data (xp_tx_data[p]),
      .xb_in      (xb_in[p]),
      .xb_out     (xb_out[p]),
      .lk_w_up_i  (w_up_i[p]),
      .lk_w_up_o  (w_up_o[p]),
      .lk_w_dn_i  (w_dn_i[p]),
      .lk_w_dn_o  (w_dn_o[p]),
      .lk_e_up_i  (e_up_i[p]),
      .lk_e_up_o  (e_up_o[p]),
      .lk_e_dn_i  (e_dn_i[p]),
      .lk_e_dn_o  (e_dn_o[p]),
      .ft_w_i     (ft_w_i[p]),
      .ft_e_o     (ft_e_o[p]),
      .ft_e_i     (ft_e_i[p]),
      .ft_w_o     (ft_w_o[p])
    );
  end

  // ---- Random bundles ----------------------------------------------------------
  // A down bundle from the hub: every field random, each valid bit high in
  // about a third of the cycles, a credit count of 1 to 3 (section 9), rare
  // strobes and the reset that the run asks for.
  function automatic logic [DN_WIDTH-1:0] hub_down(input logic reset);
    logic [DN_WIDTH-1:0] bundle;
    bundle = DN_WIDTH'({$urandom, $urandom, $urandom});
    bundle[DN_INS_VALID]      = $urandom_range(2) == 0;
    bundle[DN_REQ_VALID]      = $urandom_range(2) == 0;
    bundle[DN_ECR_VALID]      = $urandom_range(2) == 0;
    bundle[DN_ECR_COUNT+:2]   = 2'($urandom_range(3, 1));
    bundle[DN_SB_LINE]        = $urandom_range(15) == 0;
    bundle[DN_SB_FRAME]       = $urandom_range(63) == 0;
    bundle[DN_SB_RESET]       = reset;
    return bundle;
  endfunction

  // An up bundle with each valid bit high in about one cycle in twenty.
  function automatic logic [UP_WIDTH-1:0] any_up();
    logic [UP_WIDTH-1:0] bundle;
    bundle = UP_WIDTH'({$urandom, $urandom, $urandom});
    bundle[UP_EXT_VALID] = $urandom_range(19) == 0;
    bundle[UP_RSP_VALID] = $urandom_range(19) == 0;
    bundle[UP_ICR_VALID] = $urandom_range(19) == 0;
    return bundle;
  endfunction

  // ---- Expected forward bundle -------------------------------------------------
  // What a near port sends one cycle after it took HUB from the hub. The
  // valid bits of traffic for its own number are cleared.
  function automatic logic [DN_WIDTH-1:0] forward(input logic [DN_WIDTH-1:0] hub, input int id);
    logic [DN_WIDTH-1:0] bundle;
    bundle = hub;
    bundle[DN_INS_VALID] = hub[DN_INS_VALID] & (int'(hub[DN_INS_PORT+:2]) != id);
    bundle[DN_REQ_VALID] = hub[DN_REQ_VALID] & (int'(hub[DN_REQ_PORT+:2]) != id);
    bundle[DN_ECR_VALID] = hub[DN_ECR_VALID] & (int'(hub[DN_ECR_PORT+:2]) != id);
    return bundle;
  endfunction

  localparam logic [DN_WIDTH-1:0] DN_VALIDS = (DN_WIDTH'(1) << DN_INS_VALID)
                                            | (DN_WIDTH'(1) << DN_REQ_VALID)
                                            | (DN_WIDTH'(1) << DN_ECR_VALID);

  // ---- Checks ------------------------------------------------------------------
  int failures = 0;
  int checked_unused = 0;
  int checked_fields = 0;
  int checked_valids = 0;
  int checked_reset  = 0;
  int far_counts [4];
  bit reported [32];

  task automatic fail_once(input int index, input string text);
    failures++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("FAIL %s", text);
    end
  endtask

  task automatic check_zero(input int index, input string name, input logic [DN_WIDTH-1:0] value,
                            input int cycle);
    checked_unused++;
    if (value !== '0) begin
      fail_once(index, $sformatf("cycle %0d: unused output %s is %h, not low", cycle, name, value));
    end
  endtask

  // The bundle that each copy took from the hub at the last edge, and the
  // number of cycles before that which carried no reset.
  logic [DN_WIDTH-1:0] hub_in [4];
  int                  quiet [4];
  int                  resetting [4];
  int                  cycle = 0;
  logic                reset_now;

  task automatic drive(input logic reset);
    for (int p = 0; p < 4; p++) begin
      logic [DN_WIDTH-1:0] hub;
      hub = hub_down(reset);
      // Ports 0 and 1 face the hub on their east edge, ports 2 and 3 on
      // their west edge. The other down input is random in every field.
      if (p < 2) begin
        e_dn_i[p] = hub;
        w_dn_i[p] = DN_WIDTH'({$urandom, $urandom, $urandom});
      end else begin
        w_dn_i[p] = hub;
        e_dn_i[p] = DN_WIDTH'({$urandom, $urandom, $urandom});
      end
      w_up_i[p] = any_up();
      e_up_i[p] = any_up();
      hub_in[p] = hub;
      if (reset) begin
        quiet[p] = 0;
        resetting[p]++;
      end else begin
        quiet[p]++;
        resetting[p] = 0;
      end
      if (hub[DN_ECR_VALID] && int'(hub[DN_ECR_PORT+:2]) != p && hub[DN_ECR_COUNT+:2] > 2'd1) begin
        far_counts[p]++;
      end
      io_rx_data[p] = 20'($urandom);
      xp_tx_data[p] = 20'($urandom);
      xb_in[p]      = XB_WIDTH'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      ft_w_i[p]     = FT_EAST_WIDTH'({$urandom, $urandom, $urandom});
      ft_e_i[p]     = FT_WEST_WIDTH'({$urandom, $urandom});
    end
  endtask

  // Outputs are judged at the falling edge, from the first one on for the
  // unused outputs and from the second for the forwarded fields, and the
  // next inputs are driven there.
  always @(negedge clk_video) begin
    cycle++;
    check_zero(0, "u_port0 lk_w_dn_o", w_dn_o[0], cycle);
    check_zero(1, "u_port0 lk_e_dn_o", e_dn_o[0], cycle);
    check_zero(2, "u_port1 lk_e_dn_o", e_dn_o[1], cycle);
    check_zero(3, "u_port2 lk_w_dn_o", w_dn_o[2], cycle);
    check_zero(4, "u_port3 lk_w_dn_o", w_dn_o[3], cycle);
    check_zero(5, "u_port3 lk_e_dn_o", e_dn_o[3], cycle);
    check_zero(6, "u_port0 lk_w_up_o", DN_WIDTH'(w_up_o[0]), cycle);
    check_zero(7, "u_port1 lk_w_up_o", DN_WIDTH'(w_up_o[1]), cycle);
    check_zero(8, "u_port2 lk_e_up_o", DN_WIDTH'(e_up_o[2]), cycle);
    check_zero(9, "u_port3 lk_e_up_o", DN_WIDTH'(e_up_o[3]), cycle);

    if (cycle > 1) begin
      for (int p = 1; p <= 2; p++) begin
        logic [DN_WIDTH-1:0] sent;
        logic [DN_WIDTH-1:0] expected;
        string               name;
        sent     = (p == 1) ? w_dn_o[1] : e_dn_o[2];
        name     = (p == 1) ? "u_port1 lk_w_dn_o" : "u_port2 lk_e_dn_o";
        expected = forward(hub_in[p], p);
        checked_fields++;
        if ((sent & ~DN_VALIDS) !== (expected & ~DN_VALIDS)) begin
          fail_once(10 + p, $sformatf("cycle %0d: %s fields %h, expected %h from the hub's %h (differing bits %h)",
                                      cycle, name, sent & ~DN_VALIDS, expected & ~DN_VALIDS, hub_in[p],
                                      (sent ^ expected) & ~DN_VALIDS));
        end
        // The node's reset is its reset sideband two registers later, so the
        // valid bits follow the inputs from the fourth cycle after a reset
        // and are cleared from the third cycle of one.
        if (quiet[p] >= 4) begin
          checked_valids++;
          if ((sent & DN_VALIDS) !== (expected & DN_VALIDS)) begin
            fail_once(12 + p, $sformatf("cycle %0d: %s valid bits %h, expected %h from the hub's %h",
                                        cycle, name, sent & DN_VALIDS, expected & DN_VALIDS, hub_in[p]));
          end
        end else if (resetting[p] >= 3) begin
          checked_reset++;
          if ((sent & DN_VALIDS) !== '0) begin
            fail_once(14 + p, $sformatf("cycle %0d: %s valid bits %h in reset", cycle, name, sent & DN_VALIDS));
          end
        end
      end
    end

    reset_now = cycle <= reset_cycles || (cycle > second_reset && cycle <= second_reset + 8);
    drive(reset_now);
  end

  // ---- Run ---------------------------------------------------------------------
  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    drive(1'b1);
    repeat (run_cycles) @(posedge clk_video);
    @(negedge clk_video);
    #1;
    $display("FILTER_ENTRIES %0d, seed %0d, %0d cycles", FILTER_ENTRIES, seed, cycle);
    $display("unused outputs judged %0d times, forwarded fields %0d, valid bits %0d, valid bits in reset %0d",
             checked_unused, checked_fields, checked_valids, checked_reset);
    $display("far credit returns of 2 or 3: %0d at port 1, %0d at port 2", far_counts[1], far_counts[2]);
    if (checked_unused == 0 || checked_fields == 0 || checked_valids == 0 || checked_reset == 0 || far_counts[1] == 0 || far_counts[2] == 0) begin
      failures++;
      $display("FAIL a check judged nothing");
    end
    if (failures == 0) begin
      $display("PORT LINK PASS");
    end else begin
      $display("PORT LINK FAIL: %0d failed samples", failures);
    end
    $finish;
  end

endmodule
