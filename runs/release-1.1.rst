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
stage now counts the partitions' registers from flat timing, trims them
before the hub's mean and gives each hold-short link bit one delay cell.
The diode move follows up to sixteen buffers. Clean build 13 (section 15)
then left one context, ``u_port0``'s ``xb_in`` at 4.116 ns of its 4.0 ns,
because the top kept flat hold there with 97 bus hold buffers. The
partition now closes ``xb_in`` hold for data 0.12 ns early and makes each
``xb_in`` input buffer that is short of it a delay cell
(``runs/sdi_port-20-xb-hold.rst``). Clean build 14 stopped in the
partition's route stage before that last change. Clean build 15 (section
17) passed everything, and its last stage's branch trim, which had left
the partitions 0.076 ns apart, now judges the spread of all four.

The layout of release 1.1 is clean build 16 (``runs/make-signoff.rst``,
section 18), one ``make signoff`` from a clean checkout of commit 517b3ad
with an empty build folder, from 23:01:31 to 00:35:31 UTC, recorded as runs
sdi_port-22 and coua_sdi-25. Its partition is build 15's, bit for bit. The
detailed routes of both levels' last stages ended with 0 violations.

3 Verdicts
==========

.. table:: Sign-off of clean build 16

   ========== ======================== ==========================================================================
   Level      Run                      Verdict
   ========== ======================== ==========================================================================
   sdi_port   sdi_port-22, sign-off    SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   coua_sdi   coua_sdi-25, sign-off    SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   ========== ======================== ==========================================================================

Every own check passed. Flat timing meets every path (setup +0.080 ns,
hold +0.046 ns) and every partition context fits, ``u_port0``'s ``xb_in``
at 3.979 ns of its 4.0 ns. ``make signoff`` exited 0, and release 1.1 is
signed off. ``signoff/pending`` is empty.

Commit 3a4d99d, after build 12, adds a test-mode check to the ``resets``
run of the bench, which catches a mutant that survived an extra draw of the
hub logic (verification plan, section 10.4). Builds 13, 15 and 16 ran
their whole sign-off with that bench.

4 Figures
=========

.. table:: Release 1.0 (clean build 9) against release 1.1 (clean build 16)

   ============================ ============= =============
   Figure                       Release 1.0   Release 1.1
   ============================ ============= =============
   Partition setup, slow        +0.061 ns     +0.082 ns
   Partition hold, fast         +0.046 ns     +0.051 ns
   Partition synthesized cells  19,863        20,282
   Partition placed cells       27,208        27,629
   Partition utilization        53.35%        54.31%
   Partition power              41.89 mW      42.85 mW
   Partition IR drop            0.43%         0.43%
   Top setup, slow              +0.218 ns     +0.145 ns
   Top hold, fast               +0.064 ns     +0.070 ns
   Hub synthesized cells        13,103        14,437
   Top placed cells             25,174        26,165
   Top power                    184.37 mW     189.26 mW
   Top IR drop                  0.63%         0.65%
   Flat setup / hold            +0.074 /      +0.080 /
                                +0.024 ns     +0.046 ns
   Partition contexts           all fit       all fit
   Scan chains, partition       901, 901,     921 each
                                901, 899
   ============================ ============= =============

5 Release runs
==============

The release runs (``signoff run signoff/NAME.toml --release``) ran from
clean build 16's checkout with ``--out build/release/NAME``, the
partition's on five cores and the top's on six, from 00:37 to 00:53 UTC,
with the locked copies beside the checkout. Both passed:

.. table:: Release runs on clean build 16

   ========== ==========================================================================
   Level      Verdict
   ========== ==========================================================================
   sdi_port   SIGNOFF PASS sdi_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   coua_sdi   SIGNOFF PASS coua_sdi: 31 passed; not applicable: frozen, rebuilt, faults
   ========== ==========================================================================

Their lock checks compared the limits files with the locked ones, and
their record checks compared the figures with ``runs/signoff.csv``. The
release runs judge the sign-off's own checks only, and ``make signoff``
judged the project's own checks on the same databases. The release runs
of clean build 15 had passed as well (30 and 31 checks).

6 Hand-off package
==================

``make handoff`` ran in clean build 16's checkout after the build, beside
the release runs, from 00:37 to 00:44 UTC, with ``HANDOFF_RUNS`` naming the
final databases as runs sdi_port-22 and coua_sdi-25. It gathered 22 files
under ``build/handoff`` with their manifest, and its own check timed the
package alone in OpenSTA::

   HANDOFF ANTENNA PASS build/handoff/coua_sdi/coua_sdi.lef: 869 pins, 421 with gate area, 448 with diffusion area, 869 with metal area, 0 with neither
   HANDOFF ANTENNA PASS build/handoff/sdi_port/sdi_port.lef: 1277 pins, 641 with gate area, 867 with diffusion area, 1277 with metal area, 0 with neither
   HANDOFF MANIFEST PASS 22 files, 2 databases, 12 of 12 check sessions passed

The check against the flow platform's cell library passed its 12 sessions
too, and ``make handoff-demo`` saw the check fail on each of its seven
broken copies. The manifest names the checkout's commit as 517b3ad with
local changes, since the sign-off's ``--record`` had written
``runs/signoff.csv`` there. The integration datasheet's tables were
written again from the build (``make datasheet-tables``, 21 tables), and
the top's pin order file from its final database.

7 What remains
==============

Nothing of the sign-off or of the own checks is open. These weaknesses are
listed:

- The tightest contexts keep 0.021 ns of setup (``u_port0`` ``xb_in``) and
  0.027 ns of hold (``u_port3`` ``xp_tx_data``). The I/O and crosspoint
  inputs fit only within about 25 ps of the lateness that the last stage
  trims to, and the trim reaches that window because the runs repeat
  exactly, not with margin.
- The views read hold through the partition pins up to 0.095 ns better
  than flat timing, so the top's sign-off through them stands for flat
  timing only with that margin.
- The trim made a branch buffer in front of ``u_port2`` an
  ``sg13g2_buf_4``, so that pin takes 0.193 ns of slew at the slow corner
  (0.119 ns typical), where the partition's views assume the 0.11 ns that
  run coua_sdi-11 measured. Flat timing reads the real edge and passes.
- The strict antenna deck, which is not part of ``make signoff``, shows 16
  markers on two gates inside ``u_port1`` up to a cumulative ratio of
  214.2, within the 220 that may stand against the deck's limit of 200
  (integration datasheet, section 2.6).
- The mutant survivors of the verification plan stay as listed there.
