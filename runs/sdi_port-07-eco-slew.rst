.. ==========================================================================
.. sdi_port-07-eco-slew.rst  Channel buffers and timing round on the partition
.. ==========================================================================

=========================================================
sdi_port run 07: channel buffers and scaled extraction
=========================================================

1 Run
=====

Run 05 failed setup at the slow corner (-0.767 ns on 34 endpoints) and
slew on 37 pins at sign-off. The round of run 06 upsized cells but left 26
slew misses, since the drivers are single-size gates. This run rebuilds the
ECO stage (``make sdi_port-eco sdi_port-abstract``, commit 3d60db0) from
``5_route.odb`` of run 05, with OpenROAD on 6 threads.

Two causes were found. First, the stage repaired on nominal parasitics,
while sign-off extracts the slow corner with 1.12 times the capacitance and
the fast corner with 0.88 times. Extracting with the kit's rules and
scaling the capacitance unit of the SPEF reproduced sign-off's slew list of
run 05 exactly (37 pins, ``mouth_8/A`` 3.79 ns). Second, every slew miss
is a gate of one size (``o21ai_1``, ``a21oi_1``, ``a221oi_1``) placed
beside the SRAM stack that drives up to 700 um of wire to its mouth
repeater::

   _22259_ sg13g2_o21ai_1 @ (422.9, 517.9)  ->  mouth_8 sg13g2_buf_4 @ (767.0, 173.9)

2 Stage
=======

The stage now runs as five sessions, since extraction drops the detailed
router's patches from the database:

1. ``antenna.tcl``: net names and antenna diodes on the detailed routes
   (``6_1_antenna.odb``).
2. ``extract.tcl``: extraction scaled to each corner.
3. ``eco_slew.tcl``: every driver over 80% of the slow slew limit or 90% of
   the capacitance limit gets an ``sg13g2_buf_8`` beside it, or the next
   size up when it is a buffer. The clock tree is left alone. The changed
   nets lose their wires and are routed again (``6_2_slew.odb``).
4. ``extract.tcl`` again.
5. ``eco.tcl``: ``repair_timing`` for setup and hold (sizing and pin swaps),
   antenna repair, fill, final database, and the final extraction.

The slew pass found 70 drivers. It left two clock buffers alone, upsized 34
buffers and put 34 buffers beside 23 ``o21ai_1``, 7 ``a21oi_1``, 2
``a221oi_1`` and 2 scan flops. The router converged to 0 violations on the
132 rerouted nets in about 3 minutes. The timing round then resized 3 cells::

   final |  0 |  3 |  0 |  0 |  0 | +0.0% | 0.044 | 0.0 | 0.0 | 0 | u_regs.counter_q[151]

The timing views are written from the same scaled extraction, each corner
in its own session.

3 Results
=========

The table compares the final database of run 05 with this run. The stage
columns are the stage's own scaled extraction. The sign-off columns come
from the whole sign-off run on each database (``signoff run
signoff/sdi_port.toml -j 8``).

=========================== ============ ============ ============ ============
Figure                      Stage 05     Stage 07     Sign-off 05  Sign-off 07
=========================== ============ ============ ============ ============
Setup WNS, slow (ns)        -0.883       +0.045       -0.767       +0.100
Setup TNS, slow (ns)        -15.13       0            -9.41        0
Hold WNS, slow (ns)         +0.209       +0.217       +0.209       +0.217
Hold WNS, fast (ns)         +0.047       +0.045       +0.049       +0.052
Slew misses (pins)          37           0            37           0
Router violations           0            0            0            0
Antenna violations          0            0            0            0
Cells                       26,583       26,617       27,162       n/a
Cell area (um2)             449,839      450,918      452,990      454,080
=========================== ============ ============ ============ ============

The worst setup path at sign-off is now ``xb_in[13]`` to the expansion
station (+0.100 ns), through a hold delay cell in the pin channel. Static
IR drop is 0.41% on VDD and 0.42% on VSS, power 41.5 mW, DRC and LVS clean.
The sign-off run failed only on pending rows that no longer had a miss under
them (slack, electrical, mutants) and on the missing record row. The rows
were removed and the run repeated with ``--record``, which passed::

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS sdi_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures are the partition's row in ``runs/signoff.csv``.

4 Open
======

* The stage's extraction reads setup about 0.05 ns worse than sign-off.
  The margin left at sign-off is 0.100 ns.
* The partition's chains 2 and 3 still end on registers without a reset,
  so their scan outputs are unknown in function mode after reset.
