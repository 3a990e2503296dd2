.. ==========================================================================
.. sdi_port-08-chain-ends.rst  Scan chain ends, input slew and view clock
.. ==========================================================================

==============================================================
sdi_port run 08: scan chain ends, input slew and view clock
==============================================================

1 Run
=====

Three faults of the signed-off partition of run 07 were found at the top.
The four-state simulation of the placed netlists left ``scan_out`` bits 2
and 3 of every partition unknown in function mode, because the planner
ended those chains on registers without a reset
(``u_link_node.far_words[176]`` and ``anc_span[0]``). The views gave the
input pins no slew limit, so the 1.05-ns slew of the expansion bus at
``u_port2``'s ``xb_in`` was never repaired. The top also read hold on the
hub's link into ``u_port2`` about 50 ps better through the views than in
flat timing.

This run rebuilds the partition from its placement stage to the GDS and the
views (``make sdi_port-eco sdi_port-gds sdi_port-abstract``, OpenROAD on 6
threads), from the synthesis and floorplan of run 07.

2 Changes
=========

Placement stage. After ``execute_dft_plan`` each chain is walked back from
its ``scan_out`` port. A chain whose last register has a tied ``RESET_B``
gets the reset register nearest that end moved behind it. The chains keep
901, 901, 901 and 899 registers. The test of the last register counts the
``scan_out`` port on its own output net as a reason to move it, so chains 0
and 1, which already ended on reset registers, also took their neighbours
(0.3 and 8.0 um away). Chains 2 and 3 needed moves of 210 and 59 um::

   scan chain 2: 901 flops, ends on u_link_node.next_udw\[1\]$_DFFE_PP0P_ in place of u_link_node.far_words\[176\]$_DFFE_PP_, moved 210.3 um
   scan chain 3: 899 flops, ends on u_anc_parse.anc_data_valid\[0\]$_DFF_PP0_ in place of u_anc_parse.anc_span\[0\]$_DFFE_PP_, moved 59.3 um

Route stage. The placement and tree figures were those of run 07 to the
last digit, but the repair on the global routes found 62 hold endpoints on
the expansion station (7 in run 07), and the second global route then
failed::

   [ERROR GRT-0116] Global routing finished with congestion.

Its 398 overflows were mostly vertical, at capacity 0 over the SRAM stack
in the south band, on ``xb_in`` nets. With 40% of Metal2 and 90% of Metal4
for the global router (was 35% and 85%) the repair found 7 hold endpoints,
both global routes ended with no overflow and the detailed route with 0
violations.

ECO stage. The slew pass reads a run-time copy of the function constraints
in which the data inputs take 0.30 ns in place of the ``sg13g2_buf_4``
driver, and repairs setup on it before its buffers (25 endpoints, WNS
+0.009 ns). The last session repairs with the sign-off driver as before and
then repeats diodes and detailed route while an antenna violation remains.
The first build of this run left one (``mouth_88/A``, cumulative area ratio
352 of 200), which one diode removed.

Views. Each Liberty view gets ``max_transition 0.30`` on its 640 data input
pins (``flow/sdi_port/view_slew.py``), and ``clk_video`` takes the trunk's
slew measured at ``u_port0`` to ``u_port3`` on the top's final database of
run coua_sdi-11 (0.11 ns slow, 0.07 ns typical, 0.05 ns fast, the four
within 7 ps) in place of an ideal edge.

3 Results
=========

The table compares the final databases of runs 07 and 08 on the stage's own
scaled extraction, and the whole sign-off of each.

.. table:: Final partition, runs 07 and 08

   =========================== ============ ============ ============ ============
   Figure                      Stage 07     Stage 08     Sign-off 07  Sign-off 08
   =========================== ============ ============ ============ ============
   Setup WNS, slow (ns)        +0.045       +0.017       +0.100       +0.067
   Hold WNS, slow (ns)         +0.217       +0.196       +0.217       +0.197
   Hold WNS, fast (ns)         +0.045       +0.044       +0.052       +0.044
   Setup WNS at 0.30 ns (ns)   -0.061       +0.007       n/a          n/a
   Port skew, slow (ns)        n/a          n/a          0.456        0.510
   Capacitance misses (pins)   0            1            0            1
   Router violations           0            0            0            0
   Antenna violations          0            0            0            0
   Cells                       26,617       26,613       n/a          n/a
   Cell area (um2)             450,918      450,864      454,080      453,874
   =========================== ============ ============ ============ ============

The slew of the trunk moves every hold constraint of the views by +46 ps
slow and +13 ps fast, and the tree paths by 46 to 58 ps slow. Timed through
views rewritten that way from run 07, the top of run coua_sdi-11 reads the
hold on ``u_port2``'s ``lk_w_dn_i`` 0.002 ns better than flat timing at the
slow corner (0.048 ns before) and 0.011 ns at the fast one (0.024 ns
before). The partition's output groups move the other way and now read
hold 0.036 to 0.056 ns better than flat at the slow corner (``u_port2``
``io_tx_data``, ``xp_rx_data`` and ``lk_w_up_o``, ``u_port1``
``lk_e_up_o``). Their cause is not known.

The top of run coua_sdi-11 with this run's partition reads setup -0.021
ns (slow) and hold +0.030 ns (fast) through these views, and setup -0.061
ns and hold -0.002 ns in flat timing on the partition's sign-off
extraction. On u_port2's ``lk_w_dn_i`` the views then read hold 0.015 ns
(slow) and 0.014 ns (fast) better than flat.

The longest tree path of the slow view is now 2.144 / 2.170 ns (rise /
fall), against 2.063 / 2.092 ns in run 07, since the slew at the pin adds
46 ps and the new routes about 35 ps. The top's clock stage balances the
partitions on that figure, so the top must be rebuilt on these views.

The whole sign-off (``signoff run signoff/sdi_port.toml -j 6``, not
recorded) failed on three checks, with 27 passing, mutants (30 of 30) and
the die area goal (1,161,500 um2) among them::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_extract.wr_data[0]$_DFF_P_/Q 371.3 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/clk_video: 0.50977 ns (at most 0.5), u_fifo_aud.u_sram.rd_data[0]$_DFFE_PP_/CLK at 2.378, mean 1.868; 2 of 487 port registers over
   fail excepted_endpoints: 5246, recorded as 5252 (within 0.02)

The capacitance miss arose in the slew pass. Its setup round at 0.30 ns
upsized ``place9054`` on the net, so the net lost its wires and the router
laid it again longer, after the pass had read its drivers. The flow's own
extraction shows the same 0.37 pF. The port skew grew from 0.456 ns in run
07 with the new routes of the tree's nets, since the tree itself is that of
run 07. The record check compares with the figures of run 07. None of the
three has been fixed.

The four-state simulation with the top's final netlist of run coua_sdi-11
and this run's placed or final partition netlist leaves only bits 16 to 18
unknown, the hub's chains. The top was not rebuilt.
