.. ==========================================================================
.. coua_sdi-07-clock-trunk.rst  Video trunk and hub trees on estimated views
.. ==========================================================================

=====================================
coua_sdi run 07: clock trunk
=====================================

1 Run
=====

``make coua_sdi-clock`` built the top's clock on the placed top of run 06.
The partition still publishes its views from its placement, so the stage
ran on a run-time copy of them (``flow/coua_sdi/clock_view.py``, written to
``build/coua_sdi/clock_views``). Everything in this record rests on that copy
and is an estimate. Nothing here is judged.

The copy takes its figures from the partition's own clock stage, measured on
its clocked database at both corners:

.. table:: Partition clock figures used by the copy

   ================================ ============ ============
   Figure                           Slow         Fast
   ================================ ============ ============
   Clock pin load (pF)              0.16         0.16
   Register insertion delay (ns)    1.63 to 2.16 0.81 to 1.12
   Insertion delay in the copy (ns) 1.90         0.97
   ================================ ============ ============

The copy sets the clock pin's capacitance to that load (10.1 pF in the
unclocked view) and its clock tree paths to the insertion delay. It moves
every register arc by the same delay: outputs later, setup earlier and hold
later, as a view written from the clocked partition would give them. A view
whose clock pin is already below 1 pF comes from the clocked partition and
is copied unchanged, so the same stage serves the real views once they are
published. The clock stage takes the partitions' insertion delay from the
clock tree paths of the slow view in either case.

2 Cause and fix
===============

In run 04 the tree builder put the partitions' clock pins on the same macro
tree as the hub's SRAMs and clock gates. That tree spanned the die, so the
latency reached 3.2 ns with 1.7 ns of skew. The clock stage now builds the
plan's structure itself.

The partitions' clock pins leave the clk_video net before the tree builder
runs, so it builds the hub's trees alone (clk_video and clk_ahb, leaves of 8
within 60 um). A trunk of sg13g2_buf_16 then runs in the south channel from
a root buffer at the clk_video pin in front of the hub, one branch and one
row for each partition, with a buffer every 400 um at most and the last one
under the partition's clock pin (x 799 of its 1030 um)::

   trunk to u_port0: 5 buffers over 1729 um
   trunk to u_port1: 2 buffers over 679 um
   trunk to u_port2: 4 buffers over 1232 um
   trunk to u_port3: 6 buffers over 2282 um

Delay buffers (sg13g2_buf_2) then go at the start of each faster branch
until the four pins meet the slowest, and in front of the hub's tree until
the hub's registers meet the partitions' registers, which are clocked at
their pin plus the 1.90 ns insertion delay. Each pin is timed again after
every buffer, since one buffer also moves the others' arrival by a few tens
of picoseconds::

   before balance: hub registers 2.194 ns, partition registers 3.724 ns
   after balance: hub registers 3.572 ns, partition registers 3.523 ns, 32 delay buffers

In run 04 a leaf of the gated merger clock drove 16 sinks against the
fanout limit of 8. The tree builder gives so small a gated tree a single
buffer, so the stage now splits the sinks of any tree buffer with more than
8 by position into groups of 8, each behind a buffer of its own::

   clkbuf_0_u_hub.u_merge.beat_gated_clk: 16 sinks split into groups of 8

The setup and hold repair after the tree read the SDC again with
``clock_tree_built`` set, as in run 04, and added 316 hold buffers.

3 Figures
=========

The table compares run 04 with its copy (only the pin load edited) and this
run. Both are at the clock stage, slow corner unless stated, with
estimated parasitics.

.. table:: Clock stage, on estimated partition views

   ================================ ================= =================
   Figure                           Run 04, one macro Run 07, trunk and
                                    tree              hub trees
   ================================ ================= =================
   Partition clock pins (ns)        not recorded      1.60 to 1.68
   Hub register latency (ns)        up to 3.21        3.03 to 3.78
   Partition registers (ns)         no delay modelled 3.50 to 3.58
   Setup WNS / TNS, slow (ns)       -0.069 / n.a.     0.098 / 0.000
   Setup WNS, fast (ns)             n.a.              1.251
   Hold WNS, slow / fast (ns)       0.000 / 0.030     0.192 / 0.030
   clk_ahb latency (ns)             n.a.              0.97 to 1.22
   Cells at the top                 21,927            21,202
   Cell area (um2)                  435,966           428,126
   Fanout misses on the tree        1                 0
   ================================ ================= =================

The latency is long, because the partitions' own trees take 1.9 ns behind
their pins and the hub's registers are delayed to meet them. With 5%
derates on the launch and capture clocks, the 3.5 ns that a path between
the hub and a partition does not share costs it up to about 0.35 ns.

4 Not checked
=============

While this run was made, the partition published views from its clocked
stage (1010 x 1150 um, clock pin 0.035 pF, clock tree paths 0.99 to 1.45 ns
slow). The top's floorplan on them stopped in the grid, because channel
repair no longer finds room for VSS on Metal1 in the channels between the
partitions, where the partition's easternmost VSS strap has moved from
1018.4 to 968.0 um::

   [WARNING PDN-0178] Remaining channel (1032.4800, 26.2400) - (1048.3200, 1183.3600) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

An explicit TopMetal1 pair in the middle of each channel and margin did not
clear it, and the top has not yet been placed or clocked on those views.

The clock pins' slew was not measured. The fast corner is balanced only
through the slow corner's figures, and the timer gives the partitions the
slow corner's internal latency in its fast report. The tree has not been
built on the partition's clocked views, which it needs before anything of
this stage can be judged, and no routing was run on it.
