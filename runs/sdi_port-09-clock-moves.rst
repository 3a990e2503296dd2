.. ==========================================================================
.. sdi_port-09-clock-moves.rst  Clock buffer moves and load repair
.. ==========================================================================

==========================================================
sdi_port run 09: clock buffer moves and load repair
==========================================================

1 Run
=====

The whole sign-off of run sdi_port-08 failed on two checks of the
partition itself. The capacitance on ``u_extract.wr_data[0]$_DFF_P_/Q``
was 371 fF against its 300 fF limit, and the port skew at the slow corner
was 0.510 ns against 0.5 ns, on ``u_fifo_aud.u_sram.rd_data[0]``. This run
repeats the ECO stage from the routed database of run 08
(``make sdi_port-eco sdi_port-gds sdi_port-abstract``, OpenROAD on 6
threads), then the whole sign-off and the partition's own checks.

2 Causes
========

The late registers of the port paths are the SRAM read and write data
registers of ``u_fifo_aud``, ``u_fifo_meta`` and ``u_extract``, in the pin
channel west of the SRAM stack. Their clock comes from
``clkbuf_6_0_0_clk_video_regs`` at (230.9, 502.7) um through
``clkbuf_7_0_0``, ``clkbuf_7_1_0`` and ``clkbuf_7_3_0``, which the tree
builder had legalised at x = 726 to 728 um, east of the stack. Each of
their leaf buffers sits at x = 39 to 300 um, so the branch ran 830 um out
and 440 to 690 um back. On the flow's extraction the level-7 stage took
0.38 ns and the registers were clocked up to 0.554 ns after the mean::

   clkbuf_6_0_0_clk_video_regs/X (sg13g2_buf_8)   0.332 pF  0.190 ns
   clkbuf_7_0_0_clk_video_regs/A                  wire      0.141 ns
   clkbuf_7_0_0_clk_video_regs/X (sg13g2_buf_8)   0.183 pF  0.289 ns
   clkbuf_leaf_1_clk_video_regs/A                 wire      0.055 ns

The capacitance miss came from the slew pass. Its drivers are read before
its setup round, which upsized a load of ``aud_wr_data[0]``, so the net
was routed again, longer, and the final session never read the drivers
again.

3 Changes
=========

Slew pass. Before its setup round, a clock buffer whose loads lie more
than 300 um away on average is moved to their centroid when that also
shortens its input wire, and is legalised with every other cell locked.
The pass's own extraction then carries the new clock wires into the last
session's timing round. Three buffers moved::

   clock move: clkbuf_7_0_0_clk_video_regs from (728.2, 170.1) to (96.4, 169.2) um, loads 640 um away on average, input wire 468 um, was 830 um
   clock move: clkbuf_7_1_0_clk_video_regs from (726.2, 173.9) to (127.7, 174.8) um, loads 609 um away on average, input wire 431 um, was 824 um
   clock move: clkbuf_7_3_0_clk_video_regs from (726.2, 177.7) to (292.2, 170.1) um, loads 442 um away on average, input wire 350 um, was 742 um

Last session. After the timing round the drivers over their limits are
read again at the slew pass's margins (0.27 pF), and buffered or upsized
before the incremental route. It found 20 drivers, upsized 17 buffers,
left ``mouth_79`` and ``mouth_81`` at their largest size and buffered
``u_extract.wr_data[0]`` with ``load_0``. The 18 nets touched are
``mouth_27_net``, ``mouth_71_net``, ``mouth_72_net``, ``mouth_74_net``,
``mouth_82_net``, ``net8541``, ``net10189``, ``net10182``, ``net9028``,
``net9030``, ``net9036`` to ``net9041``, ``u_link_node.next_udw[1]`` and
``aud_wr_data[0]``. The buffer and inverter steps of both passes are one
procedure (``flow/sdi_port/drivers.tcl``).

4 Results
=========

The table compares run 08 with this run, on the stage's own scaled
extraction and in the whole sign-off.

.. table:: Final partition, runs 08 and 09

   =========================== ============ ============ ============ ============
   Figure                      Stage 08     Stage 09     Sign-off 08  Sign-off 09
   =========================== ============ ============ ============ ============
   Setup WNS, slow (ns)        +0.017       +0.017       +0.067       +0.067
   Hold WNS, slow (ns)         +0.196       +0.196       +0.197       +0.196
   Hold WNS, fast (ns)         +0.044       +0.044       +0.044       +0.044
   Setup WNS at 0.30 ns (ns)   +0.007       +0.013       n/a          n/a
   Port skew, slow (ns)        n/a          n/a          0.510        0.105
   rd_data[0] after mean (ns)  0.532        0.112        0.510        0.105
   Capacitance misses (pins)   1            0            1            0
   Router violations           0            0            0            0
   Antenna violations          0            0            0            0
   Cells                       26,613       26,614       n/a          n/a
   Cell area (um2)             450,864      451,116      453,874      454,110
   =========================== ============ ============ ============ ============

The partition's own checks pass on the final database: utilization 53.02%
(52.68% without diodes), one register stage on each of the 168 expansion
bus bits, no TopMetal2, four scan chains of 901, 901, 901 and 899 flops,
and setup and hold met at both corners at the stated input slew.

The whole sign-off (``signoff run signoff/sdi_port.toml -j 6``, not
recorded) passes electrical and clocks and fails on the record alone, with
29 checks passing::

   pass capacitance/func/slow_1p08V_125C: 0 pins over; worst place7273/X 268.5 fF (at most 300)
   pass port_skew/func/slow_1p08V_125C/clk_video: 0.1052 ns (at most 0.5), u_fifo_aud.u_sram.rd_data[0]$_DFFE_PP_/CLK at 1.968, mean 1.863; 0 of 487 port registers over
   fail excepted_endpoints: 5246, recorded as 5252 (within 0.02)

The record check still compares with the figures of run 07, as in run 08.

Every upsized buffer drives an internal net, so no partition pin changes
its load. The views were written again from this database, and the top has
not been rebuilt on them.

The nets that the last session's own timing round resizes are routed after
the drivers are read, so a load that grows there is seen only in the final
extraction and in sign-off, as in run 08.

This run read the stated input slew of 0.30 ns. The slew was raised to
0.80 ns on main after it, so the slew pass and the views of a build from
main differ from the figures above, which have not been measured at 0.80 ns.
