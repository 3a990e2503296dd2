.. ==========================================================================
.. release-1.1.rst  Release 1.1 of Coua-SDI
.. ==========================================================================

=====================
Coua-SDI release 1.1
=====================

1 Change
========

Release 1.1 keeps inserted packets out of the line after each enabled
switching line (interface specification, section 5.1), adds the ``SWITCH``
port register at word 003h and reads revision 1 in bits 7:4 of the port
ID word. The defect that it fixes was shown first: bench run
``switch_line``, added by ``eco/01-bench-switching-line.patch`` alone to a
copy of release 1.0, printed::

   ERROR [12082] port 0: audio packet C DID e7 SDID 01 DC 24 went out in line 8 HANC, expected line 9 HANC (line 8 follows switching line 7)

and ended in BENCH FAIL, the same on ports 1 to 3. On the patched tree
(``eco/01`` to ``eco/04``) every bench run passes, ``switch_line``
included, and the release 1.1 bench runs in CI (steps ``bench_top_eco``
and ``bench_port_eco``).

2 Status
========

Release 1.1 is not released. Its partition ECO misses setup by 0.084 ns
at sign-off, and no clean ``make signoff`` has built it. Release 1.0's
RTL, bench, constraints and flow are unchanged, and ``make signoff-1.0``
builds it as before.

The best layout is trial 21 of ``runs/sdi_port_eco-01-keep-out.rst``, made
by the stage as committed at a8c8633 in a working build folder from
release 1.0's final partition database. ``make signoff-top-eco`` then ran
both ECO configurations with ``--record`` on it (the rows of
``sdi_port_eco`` and ``coua_sdi_eco`` in ``runs/signoff.csv``).

.. table:: Partition ECO sign-off, trial 21 (``signoff/sdi_port_eco.toml``)

   ============ ========= =============================================================
   Check        Verdict   Figure or cause
   ============ ========= =============================================================
   slack        OPEN      setup -0.084 ns at the slow corner in function mode on 2 of
                          7,557 endpoints (``u_regs.counter_q[94]`` from
                          ``u_link_node.req_addr_q[8]``), output setup -0.0015 ns on
                          ``lk_w_dn_o[44]``; hold +0.200 ns slow, +0.046 ns fast
   goals        FAIL      setup -0.084 ns against +0.0312 ns; mean clock arrival at the
                          slow corner 1.8651 ns against at most 1.8627 ns (fast
                          0.7848 ns, within its goal); cells added 688 (at most
                          1,255) and moved 0 passed
   equiv        FAIL      every point proved (6 of 6 items); the failing item is the
                          stale pending row of trial 17, since removed
   frozen       FAIL      pins, pin order, outline, placement and clock tree passed;
                          the failing item is the stale pending row of trial 17, since
                          removed
   24 others    PASS      lock, design, size, placement, structure, antenna, grid,
                          crossings, parasitics, corners, electrical, macros, clocks,
                          exceptions, constrained, sdc, routing, bench, coverage, rtl,
                          lvs, gatesim, power (42.86 mW), mutants, ir, drc
   ============ ========= =============================================================

``doc/images/sdi_port_eco.png`` (``make eco-image``) shows trial 21's
partition with the patch's cells (named ``eco_*``) selected: most sit in a
band between the register block and the transmit path, the repairs' own
buffers are not selected.

``[frozen]`` figures: 688 cells added, 91 removed, 0 resized, 0 moved,
1,753 nets rerouted.

.. table:: Partition before and after (sign-off figures; release 1.0 from the ``sdi_port`` rows of ``runs/signoff.csv``, clean build 9)

   ========================== ============= =============
   Figure                     Release 1.0   ECO trial 21
   ========================== ============= =============
   Setup, slow corner         +0.061 ns     -0.084 ns
   Hold, fast corner          +0.046 ns     +0.046 ns
   Cell area                  456,888 um2   466,538 um2
   Wire length                1,946,500 um  2,060,580 um
   Power                      41.89 mW      42.86 mW
   ========================== ============= =============

The top's sign-off (``signoff/coua_sdi_eco.toml``) on the merged GDS and
the trial's partition views passed 30 checks, ``[frozen]`` (ports and
netlist against release 1.0's final top netlist), ``equiv``, ``slack``
(setup +0.218 ns, hold +0.064 ns, as in release 1.0), LVS, DRC and its
goals among them, and failed only ``levels``, since the partition's own
sign-off failed. The top's power reads 188.26 mW (release 1.0:
184.37 mW).

The own checks on the ECO's layouts ran in the same working folder (the
targets of ``make checks-eco``, run one by one):

.. table:: Own checks on the layouts of trial 21

   ============================== ======= ==================================================
   Check                          Verdict Figure
   ============================== ======= ==================================================
   Scan shift, partition and top  PASS    4 chains of 921, 949, 901 and 913 flops; 20 chains
                                          at the top, longest 1,270
   Four-state simulation          PASS    400 cycles after reset, no unknown control output
   Flat timing, four contexts     FAIL    function mode, slow corner: setup -0.209 ns inside
                                          the partition (TNS -18.94 ns over the four
                                          copies); hold +0.214 ns slow, +0.025 ns fast;
                                          worst context hold +0.007 ns (``u_port0``
                                          ``xb_out``); shift mode passes
   Expansion bus stages           PASS    1 in the partition, 4 at the top
   Utilization, channels          PASS    54.48%; channels on release 1.0's top database
   TM2.bR                         PASS    both GDS
   Pin diodes                     PASS    2,876 pin nets carry a diode
   Global route overflow          PASS    none on a fresh global route of the partition
   Clock slew                     PASS    no set_max_transition in the constraints
   Input slew                     FAIL    the partition's own setup misses (-0.209 ns on the
                                          flow's extraction) before any input slew is applied
   ============================== ======= ==================================================

3 What remains
==============

- Setup closure of the patch: -0.084 ns at sign-off on the counter clear
  decode and -0.0015 ns on ``lk_w_dn_o[44]`` (``signoff/pending``,
  ``runs/sdi_port_eco-01-keep-out.rst``, section 5), and the goal on the
  slow corner's mean clock arrival.
- One clean ``make signoff`` with release 1.1, its record in
  ``runs/make-signoff.rst``, and ``signoff run --release`` on both ECO
  configurations. Neither has run.
- ``make handoff-1.1`` and its check, which have not run.
