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
port register at word 003h and reads revision 1 in bits 7:4 of the port ID
word. It also repairs two defects of the hub. A line strobe that arrived
during a scheduler pass replaced the one that waited, so whole strobes'
sends were lost uncounted (section 8), and each reset cleared the other
clock's half of the bridge at once, so signals that registers of that
clock sample could change between two of its edges (section 13).

Each defect was shown first by a bench run that fails on the RTL before
its repair:

.. table:: Defects and their failing runs

   ============================== =================================================================
   Run                            Failure before the repair
   ============================== =================================================================
   ``switch_line`` (main bench)   ``ERROR [12082] port 0: audio packet C DID e7 SDID 01 DC 24 went
                                  out in line 8 HANC, expected line 9 HANC (line 8 follows switching
                                  line 7)``, on release 1.0 with the first bench patch of ``eco/``
   ``sched_burst`` (hub bench)    ``five strobes 64 cycles apart: SCHED_SENT 16 and SCHED_SKIPPED
                                  0, expected 20 and 0``
   ``reset_capture`` (hub bench)  5 of 397 trials failed, the first ``AHB reset at cycle 2 of a
                                  library write (draw 0): ... library word 177 read OKAY 3f1d32b0,
                                  expected OKAY 0a7ca255``, and two ``hreadyout still low after 300
                                  clk_ahb cycles``
   ============================== =================================================================

All three pass on release 1.1 (verification plan, sections 8 to 10). The
bridge's protocol model was run again on the new reset crossings and
passes all 17 runs of ``make model`` (Coua-SDI Protocol Models, section
6).

2 Layout
========

The keep-out was first made as a functional ECO of release 1.0's routed
partition (``runs/sdi_port_eco-01-keep-out.rst``). The hub's repairs change
the top's RTL as well, so both levels were laid out again by a new run
from RTL that holds all three changes. The ECO's patches, stage scripts and
configurations stay in the tree outside the build and CI, and run at
commit 49b1596.

The first new run was clean build 12 (``runs/make-signoff.rst``, section
14), one ``make signoff`` from a clean checkout of commit b815649, recorded
as runs sdi_port-18 and coua_sdi-21. The partition's flow needed the
changes of ``runs/sdi_port-10-keep-out-layout.rst``. Both levels passed
their whole sign-off, but eleven partition contexts of flat timing and one
pin diode missed. Run coua_sdi-22 (``runs/coua_sdi-22-contexts.rst``) found
the cause of the contexts in the clock stage's balance on the view's
longest tree path, which the keep-out layout moved, and the top's last ECO
stage now counts the partitions' registers from flat timing, trims them to
0.135 ns before the hub's mean and gives each hold-short link bit one delay
cell. The diode move follows up to sixteen buffers.

The layout of release 1.1 is clean build 13 (``runs/make-signoff.rst``,
section 15), one ``make signoff`` from a clean checkout of commit 7f54dd5
with an empty build folder, from 17:38:26 to 19:17:56 UTC, recorded as runs
sdi_port-19 and coua_sdi-23. Its partition is build 12's, netlist for
netlist, and its top's final database equals that of run coua_sdi-22's
trial 19. The detailed route of the last ECO stage ended with 0 violations.

3 Verdicts
==========

.. table:: Sign-off of clean build 13

   ========== ======================== ==========================================================================
   Level      Run                      Verdict
   ========== ======================== ==========================================================================
   sdi_port   sdi_port-19, sign-off    SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   coua_sdi   coua_sdi-23, sign-off    SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   ========== ======================== ==========================================================================

Every own check passed but flat timing. Its paths all meet (setup
+0.120 ns, hold +0.018 ns) and every partition context fits but one, the
top's inputs into ``u_port0``'s ``xb_in`` at 4.116 ns of their 4.0 ns.
``make signoff`` therefore exited 1, and release 1.1 is not signed off. The
miss stands in ``signoff/pending``.

Commit 3a4d99d, after build 12, adds a test-mode check to the ``resets``
run of the bench, which catches a mutant that survived an extra draw of the
hub logic (verification plan, section 10.4). Build 13 ran its whole
sign-off with that bench.

4 Figures
=========

.. table:: Release 1.0 (clean build 9) against release 1.1 (clean build 13)

   ============================ ============= =============
   Figure                       Release 1.0   Release 1.1
   ============================ ============= =============
   Partition setup, slow        +0.061 ns     +0.072 ns
   Partition hold, fast         +0.046 ns     +0.052 ns
   Partition synthesized cells  19,863        20,282
   Partition placed cells       27,208        27,661
   Partition utilization        53.35%        54.20%
   Partition power              41.89 mW      42.72 mW
   Partition IR drop            0.43%         0.43%
   Top setup, slow              +0.218 ns     +0.148 ns
   Top hold, fast               +0.064 ns     +0.074 ns
   Hub synthesized cells        13,103        14,437
   Top placed cells             25,174        26,595
   Top power                    184.37 mW     189.36 mW
   Top IR drop                  0.63%         0.67%
   Flat setup / hold            +0.074 /      +0.120 /
                                +0.024 ns     +0.018 ns
   Partition contexts           all fit       1 misses
   Scan chains, partition       901, 901,     921 each
                                901, 899
   ============================ ============= =============

5 Release runs
==============

The release runs (``signoff run signoff/NAME.toml --release``) ran from
clean build 13's checkout with ``--out build/release/NAME``, the
partition's on five cores and the top's on seven, from 19:20 UTC, with the
locked copies beside the checkout. Both passed:

.. table:: Release runs on clean build 13

   ========== ==========================================================================
   Level      Verdict
   ========== ==========================================================================
   sdi_port   SIGNOFF PASS sdi_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   coua_sdi   SIGNOFF PASS coua_sdi: 31 passed; not applicable: frozen, rebuilt, faults
   ========== ==========================================================================

Their lock checks compared the limits files with the locked ones, and
their record checks compared the figures with ``runs/signoff.csv``. The
release runs judge the sign-off's own checks only. Flat timing's
``u_port0`` ``xb_in`` context still misses, so the release is not signed
off.

6 Hand-off package
==================

``make handoff`` ran in clean build 13's checkout after the release runs,
from 19:19 to 19:26 UTC, with ``HANDOFF_RUNS`` naming the final databases
as runs sdi_port-19 and coua_sdi-23. It gathered 22 files under
``build/handoff`` with their manifest, and its own check timed the package
alone in OpenSTA::

   HANDOFF ANTENNA PASS build/handoff/coua_sdi/coua_sdi.lef: 869 pins, 421 with gate area, 448 with diffusion area, 869 with metal area, 0 with neither
   HANDOFF ANTENNA PASS build/handoff/sdi_port/sdi_port.lef: 1277 pins, 641 with gate area, 867 with diffusion area, 1277 with metal area, 0 with neither
   HANDOFF MANIFEST PASS 22 files, 2 databases, 12 of 12 check sessions passed

The check against the flow platform's cell library passed its 12 sessions
too, and ``make handoff-demo`` saw the check fail on each of its seven
broken copies. The manifest names the checkout's commit as 7f54dd5 with
local changes, since the sign-off's ``--record`` had written
``runs/signoff.csv`` there. The integration datasheet's tables were
written again from the build (``make datasheet-tables``, 21 tables), and
the top's pin order file from its final database.

7 What remains
==============

- The partition context of ``u_port0``'s ``xb_in`` (``signoff/pending``,
  ``flat_contexts``), at 4.116 ns outside against 4.0 ns. Its bits cannot
  keep both their setup budget and flat hold from the top alone
  (``runs/coua_sdi-22-contexts.rst``, section 4). The change that remains,
  not tried, is a hold margin of the partition's own on ``xb_in``, which
  needs a new layout of both levels.
