.. ==========================================================================
.. coua_sdi-11-flat.rst  Flat timing of run coua_sdi-11 on sign-off's extraction
.. ==========================================================================

=============================================================
coua_sdi run 11: flat timing on sign-off's extraction
=============================================================

1 Run
=====

Flat timing was moved onto the netlists and corner SPEFs of both levels'
sign-off runs (``scripts/flat_timing.tcl``, ``make coua_sdi-flat``), with
the partition contexts written as a table and the views compared with it
(``make coua_sdi-views-vs-flat``). Every session read the signed-off
databases of runs sdi_port-07 and coua_sdi-11, one mode and corner at a
time on one core, about 40 s a session.

The first sessions read the top's committed SDC on the flat netlist. Its
``at_mean_arrival`` then took every register of the design into the mean
from which the top's port budgets count, the partitions' 14,408 included,
so the reference moved later than the hub's own (3.095 ns at the slow
corner). Inputs from the top's pins then arrived later, which cost setup
and hid hold misses. Sign-off times each partition through its view and
sees only the hub's registers. The script now reads a run-time copy of the
SDC in which its own procedure takes the mean over the top's registers
alone::

   budgets of the top: clk_video mean 1.295 ns over 3808 registers, reference u_hub.u_regs.g_entry[8].length[4]$_DFF_PN0_/CLK

2 Results
=========

The figures before and after the change of reference are listed below,
with the kit's standard-cell library.

.. table:: Flat timing, function mode

   ============================== ====================== ======================
   Figure                         All registers (before) Hub registers (after)
   ============================== ====================== ======================
   Setup, slow (ns)               +0.045                 +0.045
   Hold, fast (ns)                +0.024                 -0.021
   ``u_port0`` ``xb_in`` outside  4.390 ns of 4.0        4.270 ns of 4.0
   Setup budgets missed           1                      5
   Hold budgets missed, fast      6                      10
   Input slews over 0.30 ns       13                     13
   ============================== ====================== ======================

The hold miss is on the station flops behind ``u_port0``'s ``xb_in``
(``xb_in[93]``), in both modes. The hand-off package's own check reads the
same -0.022 ns from its standalone SDC. With the flow platform's copy of the
cell library, which sign-off reads, flat hold is +0.023 ns and setup
+0.189 ns, and the same contexts miss.

Timed through the partition's views on sign-off's library, the top gave
sign-off's figures of run coua_sdi-11 to the picosecond (setup +0.231 ns,
hold +0.065 ns). Against flat on the same library the views read hold up
to 0.058 ns better, and with the kit's library on both sides up to
0.085 ns. The link into ``u_port2`` reads 0.024 ns (sign-off's library)
and 0.038 ns (kit's) better through the views. The views' output arcs and
check values were found to be written at nominal delay on the late path,
so the partition's own 5% derates are missing from every check at the top.

3 Not checked
=============

* The partition's slow view has no ``max_transition`` yet, so
  ``make coua_sdi-flat`` fails on it after timing everything, and the
  slew figures were judged against the closing figure of 0.30 ns.
* The typical corner was not run, and no budget was judged in shift mode.
* The views written with the trunk's slew on ``clk_video`` were measured
  by the partition's own runs only, not by this one.
