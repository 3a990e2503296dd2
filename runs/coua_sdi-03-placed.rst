.. ==========================================================================
.. coua_sdi-03-placed.rst  Placement on the partition's placed abstract
.. ==========================================================================

=====================================
coua_sdi run 03: placed top
=====================================

1 Run
=====

``make coua_sdi-place`` ran the whole top from the RTL: synthesis with the
partitions as black boxes, the floorplan and grid of runs 01 and 02, and
timing-driven placement with the hub's scan chains, port buffers and repair
at the slow corner while the fast corner was loaded. The partitions were
read from their abstract (LEF, and Liberty per corner written from the
partition's placement, so their clock is still ideal inside). The floorplan
check and the flat timing script were run on the result.

2 Cause and fix
===============

The first run of this stage reported slews of 5.1 ns on the clock gates'
test enables::

   u_hub.u_merge.g_port[2].u_buffer.g_slot[12].u_slot_gate.u_gate/SCE    2.51    5.16   -2.65 (VIOLATED)

``test_mode`` is held by case analysis in the function SDC, and electrical
repair leaves such a net alone, so one buffer drove all 113 test enables
and the reset synchronizers' bypass. The placement stage now lifts the case
analysis on ``test_mode`` for ``repair_design`` alone and sets it again
afterwards. The same first run also printed its timing after the congestion
route, on the router's parasitics, which gave setup slacks of -11.8 ns that
a fresh session on placement parasitics did not show (+1.52 ns on the same
endpoint). Timing is now reported on placement parasitics after the route.

3 Figures
=========

The figures below are at placement, with estimated parasitics and ideal
clocks, and rest on the partition's unclocked timing views, so they are
estimates. The first column is the run after the two fixes above. The
second is a later run on newer hub RTL and on the partition's republished
abstract, whose lowered SRAM stack puts the crossing buses over both
library SRAMs (run 05), and in it the placement stage also repairs hold at
the fast corner (margin 0.03 ns), as the partition's does.

.. table:: Placed top

   ================================== ================= =================
   Figure                             Setup repair      Setup and hold
                                      only              repair
   ================================== ================= =================
   Outline (um)                       5081.28 x 1210.02 5081.28 x 1210.02
   Setup WNS / TNS, slow (ns)         0.233 / 0.000     0.056 / 0.000
   Setup WNS, fast (ns)               1.642             1.654
   Hold WNS, slow / fast (ns)         -0.098 / -0.038   0.085 / 0.060
   Global route overflow              296               571
   Cells at the top                   19,632            19,159
   Cell area (um2)                    375,017           371,718
   Slew, capacitance, fanout misses   0                 0
   ================================== ================= =================

In the later run synthesis gave 12,957 cells for the hub and the top-level
wiring (456,155 um2 with the two SRAMs), and the scan chains hold 1,241,
1,241, 1,241 and 93 flops. The worst setup endpoints at the slow corner are
the library read registers, the macro's 5.42 ns clock to output and one
multiplexer::

   u_hub.u_library.u_bank1.rd_data[15]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.17    6.11    0.06 (MET)
   u_hub.u_library.u_bank1.rd_data[23]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.17    5.95    0.22 (MET)

In the first run an audio stream output was worst (``aud_data[6]``, +0.23
ns), from ``u_merge.aud_data[6]`` across the feedthroughs of ``u_port2``
(0.37 ns) and ``u_port3`` (0.37 ns) to the east pin. The overflow sits in
the gaps beside the upper library SRAM (Metal4 235, Metal5 275).

Every floorplan target passed (``make coua_sdi-check``). Flat timing of the
placed netlists of both levels, without parasitics and with ideal clocks
(``make coua_sdi-flat-placed``), gave:

.. table:: Flat timing of the placed netlists

   ====== ====== ============== ==============
   Mode   Corner Setup WNS (ns) Hold WNS (ns)
   ====== ====== ============== ==============
   func   slow   0.503          -0.663
   func   fast   2.032          -0.270
   shift  slow   6.019          -0.663
   shift  fast   6.445          -0.270
   ====== ====== ============== ==============

The hold misses are at the partitions' SRAM data inputs, whose hold is
repaired inside the partition against wire delays that this run leaves out.
The script was also run once without the parasitics it needs, and failed::

   FAIL flat timing: build/signoff/coua_sdi/parasitics/slow_1p08V_125C.spef does not exist

A static drop estimate of the placed top (vectorless activity, 12.7 mW for
the hub alone, since the partitions' views carry no power) gave 0.18% on
VDD and 0.20% on VSS, against the top's share of 1.0%. ``signoff run
--early`` on the placed database passed lock, sdc, constrained and
exceptions.

4 Not checked
=============

No clock tree, no detailed routing, no extracted parasitics and no drop
analysis. The flat figures have no wire delays at all.
