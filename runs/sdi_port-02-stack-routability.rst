.. ==========================================================================
.. sdi_port-02-stack-routability.rst  Routes round the SRAM stack
.. ==========================================================================

===============================================
sdi_port run 02: routes round the SRAM stack
===============================================

1 Cause
=======

Run 01 placed in time but routed badly. The SRAMs obstruct Metal1 to
Metal4, so a net between cells north and south of the stack can only run
round its east end. The placer does not know this and spread several units
over both bands, and the global router, which searches near each net's
bounding box, then routed such nets straight over the SRAMs into gcells of
no capacity. The global router also took Metal5 over the stack as blocked
(run 01, section 5).

Every trial below was judged by a global route of the placed database with
the flow's layer adjustments (Metal2 0.65, Metal3 0.50, Metal4 and Metal5
0.15) and TopMetal1 named as top layer with no capacity, which
``flow/sdi_port/route.tcl`` now does as well.

2 Trials
========

Each row below is one placement of the same RTL, timed at the slow corner
with estimated parasitics and ideal clocks.

=== ========================================================= ========= ========== ==========
No. Placement                                                 WNS (ns)  TNS (ns)   Overflow
=== ========================================================= ========= ========== ==========
1   Run 01, stack from y 262, no Metal5 over the stack        -0.022    -0.029     15,204
2   Run 01 routed with Metal5 over the stack                  -0.022    -0.029     5,251
3   Units held to hard regions per band, stack from y 121     -0.821    -148.4     39,637
4   No regions, stack from y 121, read data registers at pins +0.015    0          4,024
5   As 4, west port buffers and feedthrough buffers in column +0.088    0          3,212
6   As 5, stack on the south edge, south pins at the column   +0.041    0          1,457
7   As 6, pin channel blocked in global placement             +0.011    0          3,507
8   As 6, tie cells of tied SRAM inputs at their pins         +0.098    0          1,318
9   As 8 on run 03's RTL, repeaters at the channel's mouth    +0.012    0          319
=== ========================================================= ========= ========== ==========

Trial 3 held the receive front end and transmit back end to the south
band, the parser, filters, extractor and receive FIFOs to the column and
the link node, inserter and register bank to the north band. Global
placement takes such regions as hard, and the other cells as barred from
them, so the free area became crowded and the wire demand rose from
323,000 to 455,000. Timing-driven placement with regions also stopped
twice in the resizer::

   [CRITICAL RSZ-2008] buffering pin u_fifo_meta.rd_valid$_DFF_PP0_/Q: wire step options empty

so that trial placed by wire length alone. Regions were dropped.

Trials 4 to 7 were each read from the nets that still crossed the stack:

* Trial 4: 64% of the remaining crossings were the input buffers of the
  west ``xb_in`` pins, which sit over the stack with no rows beside them,
  so the buffers landed in the channel or the south band. The buffers now
  move to the column at their pin's height, and each of the 100
  feedthroughs, a bare wire from pin to pin in the netlist, gets a
  ``sg13g2_buf_4`` there, so that all side nets cross the SRAMs straight on
  Metal5.
* Trial 5: the rest joined cells of the south band's west half to the
  north band. The south band held only the front end and back end, so the
  stack now stands on the south edge, and the south pins and those units
  sit at the column's south end.
* Trial 6: the remaining 51 nets joined cells in the pin channel to the
  north band, such as the extractor's write data registers. Trial 7
  blocked the channel through global placement, with only the read data
  registers, their input gates and the SRAMs' tie cells set in it. That
  pushed the read data registers' own tie cells and loads north of the
  stack, and the overflow rose to 3,507, so the blockage was dropped.
  Trial 8 keeps only the tie cells of the tied SRAM inputs (762 of them) at
  their pins, where they had drifted along the channel.

3 Result
========

Trial 8 still overflowed by 1,318 (1,096 on the 8-entry RTL of run 03),
nearly all on Metal4 over the stack, from about 50 nets that joined the pin
channel to the north band at the same x, in both directions. Trial 9 gives
each such net a buffer at the channel's east mouth for its loads on the far
side (76 buffers), so that the router sees one net along the channel and
one up the column. That took the overflow to 319 (Metal4 250, Metal2 57).
Trial 9 is the flow's placement. Its figures are in run 03 with the
abstract.

4 Changes to the plan
=====================

The SRAM stack no longer lies between y 230 and y 720 with a south band
below it. It stands on the south edge, and every south pin
(``io_*``, ``clk_video``, ``port_id``, ``scan_*``, ``test_mode``) stands in
front of the column, east of the stack. ``clk_video`` is therefore at x 789
of 1010 rather than at the middle of the south edge. The top's clock trunk
and I/O wiring must follow.

5 Not checked
=============

Detailed routing was not run, so the overflow figures are the global
router's only.
