.. ==========================================================================
.. coua_sdi-01-hub-region.rst  Hub region width and channel blockages
.. ==========================================================================

=====================================
coua_sdi run 01: hub region
=====================================

1 Run
=====

The first placements of the top used the full hub RTL and a partition LEF
abstract written from the partition's floorplan stage (pins as placed there,
no timing view, so paths through the partitions were untimed). The outline
followed the plan: 20-um margins and channels, 850-um partitions and a hub
region of 820 um. The stages were ``flow/coua_sdi/floorplan.tcl``,
``pdn.tcl`` and ``place.tcl``, and the floorplan targets were read by
``scripts/check_top_floorplan.tcl``.

2 Cause and fix
===============

At 820 um the hub's cells spilled out of their region. The check reported::

   FAIL hub between u_port1 and u_port2 (7732 cells, 149 outside 1740.40 to 2560.80)

The cells outside were merger buffer flops (``u_merge.g_port[2].u_buffer``
slot words) and their tie cells, placed in the north channel above
``u_port2`` at y 996 to 1003 um. Above the SRAMs the hub region holds about
540,000 um2 of rows, and the placed hub needs 372,000 um2 after scan and
repair, so at a placement density of 0.62 the placer had no room left near
the east link and used the nearest free rows.

Two changes followed. The hub region was made 880 um wide, and the margins,
the two channels between partitions and the strips north and south of every
partition got soft placement blockages, so that global placement keeps the
hub's logic out while the port buffers and repair buffers that come later
may still use those rows.

The partition was then sized at 1030 x 1160 um from its first synthesis.
The hub region takes the partitions' height, so at 820 um it holds about
700,000 um2 of rows above the SRAMs, and the width went back to the plan's
820 um. The blockages stay.

3 Figures
=========

The figures below are at placement, with estimated parasitics and ideal
clocks. They are estimates, since no partition timing view was loaded.

.. table:: Placement before and after

   ============================ =========== =========== ==================
   Figure                       820 um      880 um      880 um, blockages
   ============================ =========== =========== ==================
   Outline (um)                 4301 x 1010 4361 x 1010 4361 x 1010
   Hub cells outside region     149         18          0
   Setup WNS, slow (ns)         0.143       0.161       0.499
   Hold WNS, slow (ns)          -0.013      -0.046      -0.038
   Hold WNS, fast (ns)          0.021       -0.008      0.010
   Cells at the top             19,339      19,331      19,455
   Cell area (um2)              371,306     371,428     372,280
   ============================ =========== =========== ==================

The outline aspect was 4.32 at 880 um. Hold is repaired only once the clock
trees exist.

4 Check on a bad input
======================

The floorplan check was run once on a copy of the placed database in which
``u_port1`` and ``u_port2`` had swapped places. It failed as it should::

   FAIL partitions in order u_port0 to u_port3 from west to east
   FAIL channel u_port0-u_port1 1750.64 um (at most 30)
   FAIL hub between u_port1 and u_port2 (7732 cells, 7732 outside 3470.80 to 890.40)
   FAIL library SRAMs inside the hub region
   check_top_floorplan: 8 failed

On the placed database itself every item passed.

5 Not checked
=============

Paths through the partitions were not timed, routing was not run, and the
power grid was checked for connection only (``check_power_grid``), not for
drop.
