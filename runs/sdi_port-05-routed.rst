.. ==========================================================================
.. sdi_port-05-routed.rst  Routed partition, GDS and first sign-off
.. ==========================================================================

====================================================
sdi_port run 05: routed partition and first sign-off
====================================================

1 Run
=====

This run takes the partition of run 03 through global and detailed routing
to the final database and its GDS, with
``make sdi_port-place sdi_port-clock sdi_port-route sdi_port-eco`` on the
RTL at c6ce2ee (placement with the supply fix of run 04), and then runs the
sign-off command on it. OpenROAD ran with 6 threads. Global routing was judged first, on the clock stage's database,
and detailed routing started only once it routed with no overflow.

2 Global route
==============

2.1 Cause
---------

Run 03 left 319 overflows, nearly all in gcells over the SRAMs that have no
vertical capacity. The congestion report named about 20 nets that crossed
the metadata and insertion FIFOs upright, and the clock tree:

* The write data buffers that timing-driven placement adds for the receive
  FIFOs' low ``A_DIN`` bits stood in the north band. The mouth repeater pass
  of run 02 missed their nets, since the SRAMs' pins lie just inside their
  outlines and were taken as neither channel nor north band.
* The tree builder knows nothing of the stack either. Five branch buffers in
  the north band fed leaves in the pin channel, and the SRAMs' own branch
  ran from the north band to the receive FIFOs' clock pins, behind up to
  seven ``sg13g2_buf_16`` delay buffers that matched the registers' latency.

With those fixed (below) 180 overflows were left, all at the channel's east
end. Every net between the channel and the rest of the partition leaves
there: the two SRAMs' write data, addresses and controls, the read data
registers' outputs and the side pins at the channel's height, about 240 in
all. With the placement stage's adjustments (Metal3 0.50, Metal5 0.15) the
mouth has about 190 horizontal tracks.

2.2 Fix
-------

* ``flow/sdi_port/channel.tcl`` holds the mouth repeater pass for both
  stages and takes 1 um of each SRAM outline into the channel and the north
  band. The placement stage now sets 92 repeaters at the mouth, 20 um into
  the column.
* The clock stage runs the same pass on the tree. A clock net whose loads
  all lie across the stack keeps its levels and its driver moves to the
  mouth (4 drivers), otherwise it gets a ``sg13g2_buf_8`` there (1).
* The SRAM clock pins leave the tree builder and get their own branch: a
  ``sg13g2_buf_16`` at the clock pin, one ``sg13g2_buf_8`` at the channel's
  mouth for the receive FIFOs and one at the north end of the column for
  the insertion FIFO. They now get the clock at 0.65 ns at the slow corner,
  against 1.81 to 2.49 ns at the registers, so the read data paths gain
  1.2 to 1.8 ns and the SRAM input paths lose as much.
* The route stage keeps 85% of Metal3 and 90% of Metal5 for routing. Its
  global route, repair and second global route are in section 3.

The trials below were each one global route of the clock stage's database.

=== =============================================================== ========
No. Change                                                          Overflow
=== =============================================================== ========
1   Run 03                                                          319
2   Channel edge pins, clock nets through the mouth, SRAM branch    180
3   As 2, Metal3 region adjustment of 0.15 over the channel         450
4   As 2, Metal3 at 0.15                                            1
5   As 4, Metal5 at 0.10                                            0
=== =============================================================== ========

A region adjustment can only take capacity away, so trial 3 lowered the
channel's capacity further and was dropped. The single overflow of trial 4
was a net from the column into the channel that stepped down over the
metadata FIFO's edge. Metal5 carries 19% of its capacity in all, and its
straps already take one track in ten over the stack.

3 Timing on routed wires
========================

The route stage first had the port budgets from an ideal clock, because it
read the SDC without marking the tree built, and reported -1.67 ns of setup
and -1.96 ns of hold slack. With the mark, the first global route gave the
figures in the first column below. The stage repairs slew, setup and hold
on the global routes and then routes the design afresh. The repair routes
each changed net on its own and left 6 overflows over the stack, where the
second full route left none.

The table below gives the clock stage, the global route before and after
repair, and the final database. The last column is the flow's own
extraction (``rcx_patterns.rules``, nominal RC) after the ECO stage of
section 4. Figures are at the slow corner unless the row says fast.

============================= ========== ========== ========== ==========
Figure                        Clock tree Global     Repaired   Final
============================= ========== ========== ========== ==========
Setup WNS (ns)                +0.013     -0.66      -0.075     -0.413
Setup TNS (ns)                0          -86.9      -2.63      -3.05
Hold WNS (ns)                 +0.225     -0.04      +0.177     +0.193
Hold WNS, fast (ns)           +0.034                +0.021     +0.055
Global route overflow         not run    0          0
Router violations                                              0
Cells                         26,482                26,583     26,583
Cell area (um2)               448,424               449,839    449,839
Utilization                   52.4%                 52.5%      52.5%
============================= ========== ========== ========== ==========

Cells and area leave out fill and the 579 antenna diodes.

The repair inserted 94 buffers and resized 99 cells. Its worst remaining
endpoints are ``u_regs.counter_q`` registers behind the event counters'
carry chains.

4 Antennas, fill and detailed route
===================================

``repair_antennas -ratio_margin 30`` found 411 violations on the global
routes and inserted 553 ``sg13g2_antennanp`` diodes in three rounds. It
first used jumpers as well, and a jumper on a Metal5 net goes up to
TopMetal1, which the detailed router refuses (DRT-0155), so the stage uses
diodes only. The global router also reaches ten side pins through a stack
up to TopMetal1 inside the pin's own gcell. Those guides are moved down to
Metal5 before detailed routing.

Fill is ``sg13g2_fill_8`` to ``sg13g2_fill_1`` only. Detailed routing ran on
Metal1 to Metal5 with 6 threads and converged in 6 iterations (12 minutes):

=========== =====================
Iteration   Router violations
=========== =====================
0           8,751
1           2,233
3           108
4           8
5           0
=========== =====================

``check_antennas`` then found 19 nets over the rule on the detailed wires,
which had passed on the global routes. The ECO stage (``eco.tcl``) removes
the fill, inserts 26 more diodes, places the fill again and routes once
more (0 violations, 0 antenna violations).

The ECO stage also renames 179 nets. The feedthrough buffers, the mouth
repeaters and the SRAM clock branch had each been given its output net's
name, which the written netlist cannot hold (Yosys stops on
``mouth_57``) and which left those 179 nets without parasitics when the
SPEF was read back. Each such net now ends in ``_net``. The first
extracted figures (+0.082 ns) were taken with those nets unannotated. With
every net annotated, setup misses by 0.413 ns on 49 endpoints, all in
``u_link_node``, behind a mouth repeater::

   u_fifo_meta.rd_valid$_DFF_PP0_/Q           0.700    2.989
   _17650_/Y (sg13g2_o21ai_1)        2.307    1.867    6.903
   mouth_76/X (sg13g2_buf_4)         0.456    1.009    7.912
   u_link_node.dc_q[6]$_DFFE_PP_/D                     8.369   -0.413

An ``o21ai_1`` in the channel drives 0.15 pF to the mouth, and the repeater
0.27 pF up the column. A trial repair on the extracted database
(``repair_design``, ``repair_timing``) added 18 buffers, resized 6 cells
and reached +0.100 ns, but its detailed route stopped on wires left on the
moved cells' nets (DRT-1010), so it is not in the flow yet.

5 GDS
=====

``flow/lib/stream.sh`` streams ``6_final.def`` with KLayout through the
flow's ``def2stream.py``, with the platform's ``sg13g2.lyt`` and
``sg13g2.map`` and the kit's cell and SRAM layouts. The .lyt is written
beside the DEF with LEF paths relative to it. The kit's SRAM layout holds
four empty cells (``RM_IHPSG13_2P_BITKIT_16x2_EDGE_TB`` and three more),
which are allowed by name. Pins land on datatype 2 with their labels on
datatype 25.

6 Sign-off
==========

``signoff run signoff/sdi_port.toml --out build/signoff/sdi_port -j 8`` ran
on ``6_final.odb``, ``6_final.gds`` and ``1_synth.v``. Its first run, before
the nets were renamed, stopped in every check that reads the final netlist
(rtl, structure, crossings, equiv, power, ir) and failed parasitics on the
179 nets. The run on the renamed database ended with::

   SIGNOFF FAIL sdi_port (not signed off): 25 passed; failed: mutants,
   slack, electrical, record; not applicable: frozen, rebuilt, levels,
   goals, faults

Its failures are listed below.

=========== ================================================================
Check       Failure
=========== ================================================================
slack       setup, func, slow: -0.767 ns, ``u_fifo_meta.rd_valid`` to
            ``u_link_node.dc_q[6]``, 34 of 7,386 endpoints, -9.41 ns in all
electrical  slew, func and shift, slow: 37 pins over, worst ``mouth_8/A``
            3.786 ns and ``_22259_/Y`` 3.782 ns (at most 2.507 ns)
mutants     the bench caught 25 of 30 mutants, 83.3% (at least 85%)
record      ``runs/signoff.csv`` has no row for ``sdi_port`` yet
=========== ================================================================

The slack and slew misses come from the same nets, where a weak gate in
the pin channel drives a mouth repeater or a repeater drives the column,
and the slow corner's maximum RC (1.12 times nominal) adds to the flow's
figure. drc, lvs, routing, antenna, clocks, parasitics, power, ir, bench,
gatesim, coverage, equiv and rtl passed, with the figures below.

================================ ============
Figure                           Sign-off
================================ ============
Setup slack (ns)                 -0.767
Hold slack (ns)                  +0.049
Router violations                0
Wire length (um)                 1,950,931
Vias                             191,090
Placed cells (with diodes)       27,162
Cell area (um2)                  452,990
Clock latency (ns)               1.88
Clock skew (ns)                  0.64
Clock pin slew (ps)              42.8
Power (mW)                       41.5
Static drop (%)                  0.046
================================ ============

The static drop was not checked against the partition's feed at the south
ends of its TopMetal1 straps.

7 Open
======

* Setup at the slow corner (-0.767 ns at sign-off) and the 37 slew misses.
  The fix is a repair on the extracted database in the ECO stage, with the
  wires of every net that it touches destroyed before the incremental
  global and detailed route. The trial above reached +0.100 ns in the flow.
* The names are mended in the ECO stage. The placement and clock stages
  should give the mouth repeaters, feedthrough buffers and SRAM clock
  buffers net names of their own, so that the rename can go.
* The route stage reports its figures after ``extract_parasitics`` without
  reading the SPEF back, so ``5_route.figures`` repeats the global route's
  estimate. The final figures come from the ECO stage.
* The clock stage runs no ``global_connect`` after its hold repair, so
  ``4_clock.odb`` has buffers off the supplies. The route stage connects
  them before detailed routing.
* The timing views are now taken from ``6_final.odb``. ``clk_video``
  shows 0.194 pF there, against 0.035 pF from the clock stage, since the
  port also drives the SRAM branch's root and the wire to it.
* The SRAM clock pins get the clock 1.2 to 1.8 ns ahead of the registers. The
  read paths gain that, the SRAM input paths lose it (``B_MEN`` of the
  metadata FIFO kept 0.02 ns at the clock stage).
* Detailed routing uses 85% of Metal3 in global routing, where run 02's
  settings planned 50%. It converged in 12 minutes.
* The mutant score (83.3%) belongs to the bench, and ``runs/signoff.csv``
  needs the run recorded with ``--record`` once it passes.
