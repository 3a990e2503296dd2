.. ==========================================================================
.. sdi_port-03-placed-abstract.rst  Placed partition, tree and abstract
.. ==========================================================================

==================================================
sdi_port run 03: placed partition and its abstract
==================================================

1 Run
=====

This is the flow's placement from run 02 (trial 9) on the RTL at 821272f,
which set the filter table to 8 entries, followed by the clock tree and the
abstract, with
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
Setup WNS, slow (ns)          +0.012         +0.013
Setup TNS, slow (ns)          0              0
Setup WNS, fast (ns)          +0.500         +0.494
Hold WNS, slow (ns)           +0.066         +0.038
Hold WNS, fast (ns)           +0.035         +0.031
Cells                         25,286         26,529
Cell area (um2)               422,035        449,432
Utilization                   49.3%          52.5%
Global route overflow         319            not run
============================= ============== ==============

Synthesis gave 19,866 cells (612,367 um2 with the SRAMs). With 8 filter
entries the outline was set again, to 1010 x 1150 um. Scan takes 3,602
flops in four chains of 901, 901, 901 and 899 flops on ``clk_video``. The
tree spreads the flops' clock arrivals from 1.74 to 2.09 ns at the slow
corner, and the SRAM clock pins get it at 1.87 to 2.00 ns.

3 Worst paths
=============

The worst paths at the slow corner after placement are listed below.

=============================================== ============================================= ==========
Start                                           End                                           Slack (ns)
=============================================== ============================================= ==========
``port_id[1]``                                  ``lk_w_up_o[41]``                             +0.01
``u_rx_check.event_line[0]``                    ``u_regs.counter_q[95]``                      +0.02
``u_extract.event_rx_cut[0]``                   ``u_regs.counter_q[258]``                     +0.19
``ft_w_i[65]``                                  ``ft_e_o[65]``                                +0.23
``u_fifo_aud.u_sram.u_sram/B_DOUT[14]``         ``u_fifo_aud.u_sram.rd_data[14]``             +0.44
=============================================== ============================================= ==========

The first row is the strap's bound of one period, less the link outputs'
4.0 ns outside.
The feedthrough bound of 1.0 ns is met with 0.57 ns from pin to pin (0.23
ns of slack after the 0.2 ns uncertainty). The worst hold paths end on the
SRAMs' data and address inputs (+0.03 ns at the fast corner, +0.07 ns at
the slow one), which need up to 0.40 ns of hold at the slow corner.

``signoff run signoff/sdi_port.toml --early`` on the floorplan passed lock,
sdc, constrained and exceptions in both modes. Its first run had failed on
``clk_video`` without a driver and on ``port_id`` cut in every mode, which
the SDCs now fix.

4 Abstract
==========

The views are in ``build/sdi_port/abstract/``: ``sdi_port.lef`` from
``write_abstract_lef -bloat_occupied_layers``, and ``sdi_port_slow.lib``,
``sdi_port_typ.lib`` and ``sdi_port_fast.lib``, each written by
``write_timing_model`` in a session that had only its own corner loaded.
They are taken from the clock stage. Views of the placed database, with an
ideal clock, gave ``clk_video`` a pin capacitance of 10.07 pF, every
register's clock pin, against which the top's tree builder padded its own
tree. From the clock stage the pin shows 0.035 pF, and the arcs hold the
tree's delay: ``clk_video`` to ``xb_out[0]`` takes 1.73 to 3.04 ns at the
slow corner and 0.75 to 1.28 ns at the fast one, over the load range.

5 Open
======

* Utilization after the tree is 52.5%, and routing repair will add to it.
* A global route overflow of 319 remains, mostly Metal4 over the stack.
* The SRAM clock pins are not early in the tree. They get the clock within
  the flops' range, which the read path's 0.45 ns of slack allows for now.
* The tree's insertion delay is large for the top to balance against.
* Routing, extraction, the grid's IR drop and sign-off were not run.
