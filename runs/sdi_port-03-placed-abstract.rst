.. ==========================================================================
.. sdi_port-03-placed-abstract.rst  Placed partition, tree and abstract
.. ==========================================================================

=================================================
sdi_port run 03: placed partition and its abstract
=================================================

1 Run
=====

This is the flow's placement from run 02 (trial 8) on the RTL at d192b0a,
followed by the clock tree and the abstract, with
``make sdi_port-place sdi_port-check sdi_port-clock sdi_port-abstract``.
OpenROAD ran with 6 threads. Timing is the flow's own, from estimated
placement parasitics, with both corners loaded, scan flops and clock gates
in, 5% derates early and late on cells and nets, 200 ps setup and 50 ps
hold uncertainty, and ``scan_en`` left open so that shift paths are timed
too.

2 Figures
=========

The table below gives the placed figures and those after the clock tree.
Hold is after each stage's own repair.

============================= ============== ==============
Figure                        Placed         Clock tree
============================= ============== ==============
Setup WNS, slow (ns)          +0.003         +0.003
Setup TNS, slow (ns)          0              0
Setup WNS, fast (ns)          +0.495         +0.495
Hold WNS, slow (ns)           +0.059         +0.034
Hold WNS, fast (ns)           +0.030         +0.029
Cells                         26,854         28,277
Cell area (um2)               450,568        481,313
Utilization                   50.8%          54.3%
Global route overflow         979            not run
============================= ============== ==============

Synthesis gave 22,658 cells (649,651 um2 with the SRAMs). Scan takes 3,834
flops in four chains of 959, 959, 959 and 957 flops on ``clk_video``. The
tree spreads the flops' clock arrivals from 1.64 to 1.95 ns at the slow
corner, and the SRAM clock pins get it at 1.76 to 1.90 ns.

3 Worst paths
=============

The worst paths at the slow corner after placement are listed below.

=============================================== ============================================= ==========
Start                                           End                                           Slack (ns)
=============================================== ============================================= ==========
``u_regs.counter_q[288]``                       ``u_regs.counter_q[290]``                     +0.00
``u_regs.counter_q[160]``                       ``u_regs.counter_q[182]``                     +0.02
``u_fifo_aud.u_sram.u_sram/B_DOUT[31]``         ``u_fifo_aud.u_sram.rd_data[31]``             +0.45
``ft_w_i[16]``                                  ``ft_e_o[16]``                                +0.22
=============================================== ============================================= ==========

The feedthrough bound of 1.0 ns is met with 0.58 ns from pin to pin (0.22
ns of slack after the 0.2 ns uncertainty). The worst hold paths end on the
SRAMs' data and address inputs (+0.03 ns at the fast corner, +0.06 ns at
the slow one), which need up to 0.40 ns of hold at the slow corner.

4 Abstract
==========

The views are in ``build/sdi_port/abstract/``: ``sdi_port.lef`` from
``write_abstract_lef -bloat_occupied_layers``, and ``sdi_port_slow.lib``,
``sdi_port_typ.lib`` and ``sdi_port_fast.lib``, each written by
``write_timing_model`` in a session that had only its own corner loaded.
They are taken from the placed database, so the clock is ideal in them and
the tree's 1.6 to 1.9 ns of insertion delay is not in their arcs.

5 Open
======

* Utilization after the tree is 54.3%, above the 52% target. The core
  must grow by about 4% once routing repair is known.
* 979 of global route overflow remain over the stack (run 02, section 3).
* The SRAM clock pins are not early in the tree. They get the clock within
  the flops' range, which the read path's 0.45 ns of slack allows for now.
* The tree's insertion delay is large for the top to balance against.
* Routing, extraction, the grid's IR drop and sign-off were not run.
