.. ==========================================================================
.. coua_sdi-04-clock-views.rst  Clock trees against unclocked partition views
.. ==========================================================================

=====================================
coua_sdi run 04: clock views
=====================================

1 Run
=====

``make coua_sdi-clock`` built the top's clock trees on the placed top of run
03 (``flow/coua_sdi/clock.tcl``: buffers sg13g2_buf_4 and _8, root
sg13g2_buf_16, leaf clusters of 8 within 60 um, a buffer every 100 um),
then read the SDC again with the trees built and repaired setup and hold.
The partitions were read from their abstract, which was written from the
partition's placement and so has no tree inside.

2 Cause and fix
===============

The stage stopped in legalization::

   [INFO CTS-0033] Balancing latency for clock clk_video
   [INFO CTS-0036]  inserted 2930 delay buffers
   [ERROR DPL-0036] Detailed placement failed.

The tree builder puts the partitions' clock pins, the two SRAMs and the
hub's 107 clock gates on one macro tree (113 sinks) and then pads the
register tree to that tree's latency. In the unclocked view the partition's
``clk_video`` pin is the whole untreed clock net, 10.3 pF, so the macro tree
was slow and the padding took 2,930 buffers. Setting ``-delay_buffer_derate
0`` did not change the count, so it was taken out again.

To see what a clocked view would give, the stage was run once more on a
copy of the views in which only the clock pin's capacitance was set to
0.02 pF, a buffer's input. That copy is no deliverable and its figures are
not judged here. The padding then took 96 buffers and the stage finished,
but the trees were poor: the latency reached 3.2 ns and the setup skew
1.7 ns on clk_video, because the one macro tree spans the die, and a leaf
of the gated merger clock drove 16 sinks against the fanout limit of 8.
The figures of that stage are given below.

.. table:: Clock stage on the edited copy of the views (not judged)

   ============================== ============
   Figure                         Value
   ============================== ============
   Delay buffers                  96 (+4 on clk_ahb)
   Setup WNS, slow (ns)           -0.069
   Hold WNS, slow / fast (ns)     0.000 / 0.030
   clk_video latency, skew (ns)   up to 3.21, 1.71
   Cells, cell area (um2)         21,927, 435,966
   ============================== ============

The tree stage needs the partition's views from its clocked stage. The
plan's structure, a trunk in the south channel from the pin in front of the
hub to the four partition pins and a separate tree for the hub's own sinks,
is not built yet.

3 Not checked
=============

Nothing of the clock stage is judged: no tree was built on the partition's
real views.
