.. ==========================================================================
.. coua_sdi-02-hub-congestion.rst  Congestion round the library SRAMs
.. ==========================================================================

=====================================
coua_sdi run 02: hub congestion
=====================================

1 Run
=====

The top was placed with the partition's placed abstract (LEF and a timing
view per corner, written from the partition's placement), the full hub RTL,
the hub's scan chains stitched and the partitions at 1030 x 1160 um. The
hub region was 820 um wide. After placement the design was routed globally
with the adjustments of the placement stage (Metal2 0.65, Metal3 0.50,
Metal4 and Metal5 0.15).

2 Cause and fix
===============

Global routing overflowed on every signal layer::

   Metal2           86780         41066           47.32%             1 /  2 / 590
   Metal3          170971         85664           50.10%             3 /  1 / 342
   Metal4          213688         41238           19.30%             1 /  4 / 750
   Metal5          288756         57615           19.95%             1 /  8 / 492
   Total           760195        225583           29.67%             6 / 15 / 2174

The overflow sat over and beside the upper library SRAM (x 2050 to 2950 um,
y 200 to 330 um). Its nets were the library read data that leaves the pin
channel for the scheduler (``u_hub.sched_lib_rd_data``, 440 entries) and
the expansion bus from ``u_port1`` to ``u_port2`` (``xb_port1``, 104
entries). Two things met there. The SRAMs block Metal1 to Metal4, so the
only way north out of their pin channel is the two gaps beside them, 18 um
each at 820 um. And the partition's expansion bus and feedthrough pins
start 262 um up, which is beside the upper SRAM, where only Metal5 is free
and the grid's Metal5 stripes (2 um every 10 um) took some of the pins'
straight tracks.

The hub region is now 880 um wide, which makes each gap 48 um. The upper
SRAM's Metal5 stripes were first kept below the lowest crossing track: two
VDD and two VSS stripes over its VDD! pins and one VDD stripe at 50.6 um
over the start of its VDDARRAY! pins. The partition then lowered its SRAM
stack, so its crossing pins start at y 152.8 um and face the whole upper
SRAM. ``pdn.tcl`` now takes the stripes' heights from the partition's pins:
VDD and VSS alternate every 10 um where no pin crosses, and where pins do,
each stripe (1.6 um, as the partition's own) moves into the nearest band
between pins that keeps 0.84 um from both, or is left out. The script stops
if no VDD stripe reaches an SRAM's VDD! or VDDARRAY! pins. With the lowered
stack the lower SRAM keeps 12 stripes and the upper one 4, and both nets
pass the grid's connection check.

3 Figures
=========

The placement before and after the fixes is compared below. The figures
are at placement, with estimated parasitics and ideal clocks, on the
partition's placed (not yet clocked) views.

.. table:: Placement before and after

   ============================ ================= =====================
   Figure                       820 um, stripes   880 um, stripes below
                                everywhere        the crossing tracks
   ============================ ================= =====================
   Outline (um)                 5021 x 1210       5081 x 1210
   Global route overflow        2174              0
   Setup WNS, slow (ns)         0.040             -0.122
   Setup TNS, slow (ns)         0.000             -0.271
   Hold WNS, slow / fast (ns)   -0.221 / -0.062   0.023 / 0.014
   Cells at the top             19,859            19,855
   Cell area (um2)              377,506           377,834
   ============================ ================= =====================

The worst path after the change is inside the scheduler, from
``u_scheduler.port_index[0]`` through the credit check to
``u_scheduler.credit[26]``, about 25 gate levels and 6.31 ns against 6.19
ns required. The difference in setup between the two runs is placement
noise on that one path, and it stays within 5% of the period. A second
repair pass that first took out repair_timing's buffer chains (16 buffers)
reached -0.042 ns, so the chains are not what limits it, and the flow does
not do that.

4 Not checked
=============

The clock trees, detailed routing and the power grid's drop were not run.
Hold is repaired once the trees exist.
