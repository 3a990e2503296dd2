.. ==========================================================================
.. sdi_port-10-keep-out-layout.rst  Partition laid out with the keep-out
.. ==========================================================================

=========================================================
sdi_port run 10: the partition laid out with the keep-out
=========================================================

1 Run
=====

The partition was laid out again from RTL that holds the switching-line
keep-out (release 1.1), with the flow of release 1.0, in a working build
folder on ten threads. It synthesizes to 20,282 cells (release 1.0:
19,863), places at 50.4% and reaches 53.4% after the clock tree. The
stages failed four times before the final extraction. Each failure, its
cause and the fix that followed are given below, in the order met.
Figures are the flow's own (slow corner, nominal RC extraction scaled per
corner) unless a line says otherwise.

2 Route stage: overflow at the channel mouth
============================================

The second global route, after the repair on global routes, ended with::

   [ERROR GRT-0116] Global routing finished with congestion.

on one edge (net ``mouth_62``, vertical, capacity 0, usage 1) at
(590.4, 194.4) um, the gcell row under ``u_fifo_meta``'s SRAM east of the
receive FIFOs' pin channel. With 150 congestion iterations in place of 50
that route passed, but the antenna pass's incremental route then failed
(``GRT-0232``, routing congestion too high) on four edges of capacity 0,
all of them nets that had stepped over an SRAM edge: ``mouth_72`` at the
same place, ``net8124`` beside the metadata FIFO's west end and
``xb_in[108]`` over the audio FIFO. Each is a net that left the channel's
horizontal tracks, which are full at the mouth (release 1.0 already routed
there with one overflow to spare, run sdi_port-05).

Three trials from the clock stage's database, each on three threads, ran
the stage's global route, repair, second route and antenna pass with
other horizontal adjustments:

.. table:: Global route trials from the clock stage

   ======= ======= ======= ==================================================
   Trial   Metal3  Metal5  Outcome
   ======= ======= ======= ==================================================
   a       0.10    0.10    stopped once c had passed
   b       0.15    0.05    stopped once c had passed
   c       0.10    0.05    second route and antenna pass passed, first of three
   ======= ======= ======= ==================================================

One of trials a and b had also passed both steps when they were stopped,
and which of the two was not noted.

The stage now keeps 90% of Metal3 and 95% of Metal5 (trial c) and takes
150 congestion iterations. The detailed route ended with 0 violations.

3 ECO stage
===========

3.1 Rebuffering on partial global routes
----------------------------------------

The slew session's setup round stopped at once::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_extract.queue_read\[2\]$_DFFE_PP0P_/Q' and net 'u_extract.queue_read\[2\]'
   at grid (457200, 637200): found route to 1 pins, expected 4

The incremental route takes a routed net's route from its wires, and this
net's reached one of its four pins. The error names the net only in the
log, since Tcl gets ``RSZ-0074`` alone. A fallback to sizing and swaps let
the stage finish, but left buffering out of every round, and the final
extraction read -0.115 ns (TNS -0.53 ns). Every signal net on a path
within 0.1 ns of its requirement now gives up its wires before the
incremental route starts (365 nets in the slew session, 99 in the timing
round), and the route takes them afresh. No RSZ-0074 came after that.

3.2 Buffer removal
------------------

The timing round's first repair then stopped with signal 11 in
``rsz::Resizer::stitchTrees``, called from ``UnbufferMove`` through the
slew estimate after a buffer's removal. The rounds on routed wires now run
with ``-skip_buffer_removal``, as the top's do.

3.3 Rebuffer chains
-------------------

The worst path of that extraction, to ``u_regs.counter_q[340]``, ran
through 19 ``rebuffer*`` cells in series of about 0.1 ns each, and a second
chain of 27 sat on another counter path. The route stage's repair on global
routes had made both. The slew session removes every chain of four or more
single-load ``rebuffer`` cells before the incremental route starts (46
cells), since the route's update stopped on a removed buffer's pins
(``GRT-0703``), and the joined nets give up their wires.

3.4 Single-size gates on long wires
-----------------------------------

After the chains, the worst paths were an ``sg13g2_o21ai_1`` driving
0.110 pF in ``u_extract`` (1.3 ns) and an ``sg13g2_nand4_1`` driving
0.052 pF behind ``lk_e_up_i[70]``, for which the kit has no larger size and
which the repair did not buffer. The timing round now gives every gate on
a path near its requirement whose net carries over 0.05 pF an
``sg13g2_buf_8`` beside it, and a buffer the next size up. At a margin of
0.05 ns the pass took 14 drivers and the extraction read -0.011 ns (TNS
-0.022 ns), on three ``lk_e_dn_o`` outputs behind the ``port_id`` fanout.
A later run, whose estimate read the ``o21ai_1`` net from its fresh global
route, left it out at that margin, and the extraction read -0.170 ns, so
the margin is now 0.3 ns.

3.5 A register on a mouth branch
--------------------------------

Sign-off of the -0.011 ns database (``signoff run signoff/sdi_port.toml``,
working folder) passed 28 checks, slack among them (setup +0.026 ns, hold
+0.044 ns), and failed ``clocks``::

   fail slew/func/typ_1p20V_25C: 168.91 ps (at most 150),
   u_fifo_meta.u_sram.rd_data[9]$_DFFE_PP_/CLK; 1 of 3684 pins over

and ``record``, which compares with release 1.0's figures. The register
sat on the branch net that the clock stage's mouth buffer ``clock_mouth_0``
drives, beside three leaf buffers, at the end of 678 um of wire. The slew
session now moves any register on a mouth buffer's net to the nearest leaf
buffer of that net with a free sink (here ``clkbuf_leaf_515``, 88 um
away).

4 Figures
=========

.. table:: Partition final extraction, working folder

   ============================== ============ ============ ============
   Figure                         First ECO    Chains, path Sink moved
                                  complete     pass 0.05
   ============================== ============ ============ ============
   Setup WNS, slow                -0.115 ns    -0.011 ns    -0.170 ns
   Setup TNS, slow                -0.526 ns    -0.022 ns    -0.273 ns
   Hold, slow / fast              +0.226 /     +0.183 /     +0.166 /
                                  +0.054 ns    +0.035 ns    +0.043 ns
   Cells                          27,071       27,032       not read
   Utilization                    53.8%        53.8%        53.8%
   ============================== ============ ============ ============

The stage with all of the fixes above ran first in clean build 11
(``runs/make-signoff.rst``).
