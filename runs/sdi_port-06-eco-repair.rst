.. ==========================================================================
.. sdi_port-06-eco-repair.rst  Timing round on the extracted partition
.. ==========================================================================

=====================================================
sdi_port run 06: timing round on extracted parasitics
=====================================================

1 Run
=====

Sign-off of run 05 failed setup at the slow corner (-0.767 ns on 34
endpoints) and slew on 37 pins, worst ``mouth_8/A`` at 3.786 ns against
2.507 ns. In every case a weak gate in the SRAM pin channel drives a long
wire to a mouth repeater. This run adds a timing round to the ECO stage
(``flow/sdi_port/eco.tcl``) that repairs on the sign-off extraction and
routes only what it changed.

The round was tried on a copy of ``6_final.odb`` in ``build/eco`` with
OpenROAD on 8 threads, reading the sign-off SPEF of the slow and fast
corners. The make stage, which runs the antenna step of run 05 ahead of
the round, was not run end to end in this round.

2 Round
=======

The round runs these steps in one session:

1. ``read_spef -corner`` for the slow and fast corners.
2. ``remove_fillers`` and ``global_route -start_incremental``, with the
   route stage's layer adjustments.
3. ``repair_timing -setup -repair_tns 100`` and ``repair_timing -hold
   -hold_margin 0.03``.
4. ``detailed_placement`` with every unchanged cell ``LOCKED``, and
   ``PLACED`` again after it.
5. ``odb::dbWire_destroy`` on every net whose pins changed or whose cells
   were resized or moved.
6. ``global_route -end_incremental`` and ``detailed_route``.
7. ``repair_antennas`` on the detailed wires and a second
   ``detailed_route``.
8. Fill, ``global_connect`` and ``check_antennas``.

Destroying the old wires cured the DRT-1010 stop of the earlier trial. The
router now starts from the kept wires and converges in about two minutes.

3 Trials
========

The first trial ran ``repair_design`` ahead of ``repair_timing``. It
reported 17 slew, 6 fanout and 1 capacitance violations, inserted 22
buffers and resized 4 cells, and ``repair_timing`` then reached +0.011 ns.
Both repairs warned ``EST-0027 no estimated parasitics. Using wire load
models``, because the new nets have no extracted wires. On the stage's own
extraction after routing, setup fell from -0.413 to -1.100 ns. One of the
fanout buffers was an ``sg13g2_buf_1`` on the ``port_id[1]`` tree driving
0.234 pF::

   fanout4760/X (sg13g2_buf_4)        0.276    0.373    1.480
   fanout11331/X (sg13g2_buf_1)       1.475    1.204    2.684
   ...
   lk_e_up_o[4] (out)                                   3.834

The router left two antenna violations as well.

The second trial leaves ``repair_design`` out. ``repair_timing`` only
resizes and swaps pins, which keeps every net's extracted wires::

   0*  |  0 |  0 | 0 | 0 |  0 | +0.0% | -0.883 | -2.5 | -15.1 | 57 | u_link_node.dc_q[6]
   final | 0 | 20 | 0 | 0 | 10 | +0.0% | 0.030 | 0.0 | 0.0 | 0 | u_regs.counter_q[151]

It resized 20 cells and swapped pins on 10, and the round rerouted 62
nets. The first detailed route converged in 1 min 49 s to 0 violations.
``repair_antennas`` then found one violation and inserted 2 diodes, and
the second detailed route converged to 0 as well. ``check_antennas``
found no violation after fill.

4 Results
=========

The table below compares the final database of run 05 with the second
trial. Setup and slew were taken on the stage's own extraction
(``rcx_patterns.rules``, nominal RC) in both columns, since sign-off has
not been run on the trial. The sign-off figure of run 05 read 0.35 ns
worse than the stage's own, because the slow corner's maximum RC is 1.12
times nominal.

============================= ========== ==========
Figure                        Run 05     Trial 2
============================= ========== ==========
Setup WNS, slow (ns)          -0.413     +0.157
Setup TNS, slow (ns)          -3.05      0
Hold WNS, slow (ns)           +0.193     +0.193
Hold WNS, fast (ns)           +0.055     +0.053
Slew violations (pins)        30         26
Worst slew (ns)               3.39       3.13
Router violations             0          0
Antenna violations            0          0
Cells                         26,583     26,583
Cell area (um2)               449,839    449,966
============================= ========== ==========

The first trial, with ``repair_design``, gave -1.100 ns of setup on the
same extraction and is not used.

5 Open
======

* Slew still fails on 26 pins at the stage's extraction, worst
  ``mouth_15/A`` (3.13 ns against 2.51 ns). Upsizing alone does not reach
  the limit there. These nets need a buffer in the channel, and a buffer
  needs extracted or global-route wires for its new nets, which this round
  does not give ``repair_design``.
* The trial ran the round on the database of run 05, not through
  ``make sdi_port-eco``, which runs the antenna step of run 05 first and
  then the round. Sign-off has not been run on the result, so the setup
  margin at the slow corner's maximum RC is unknown.
* ``build/sdi_port`` still holds the database of run 05. The stage must be
  run again, followed by the GDS stage and sign-off.
* When no sign-off extraction exists, the round falls back on the stage's
  own extraction. That branch has not been run.
* ``repair_timing`` warned ``RSZ-0075 makeBufferedNet failed`` for
  ``mouth_77/X``, ``mouth_80/X``, ``u_fifo_meta.rd_valid`` and ``_16314_/Y``.
