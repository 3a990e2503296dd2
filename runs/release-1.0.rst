.. ==========================================================================
.. release-1.0.rst  Release 1.0 of Coua-SDI
.. ==========================================================================

=====================
Coua-SDI release 1.0
=====================

1 Design and build
==================

Release 1.0 is the design of clean build 9 (``runs/make-signoff.rst``),
built at commit 813a130 by one ``make signoff`` from a clean checkout with
an empty build folder, an empty home folder and the environment cleared::

   env -i PATH="$PATH" HOME=EMPTY_HOME PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
     PYTHON_EXE=/opt/eda/bin/python3 taskset -c 0-10 make signoff

Build 9 ran from 11:40:38 to 13:00:39 UTC (80 minutes 1 second) through
synthesis, floorplan, placement, clock tree, routing, the ECO stages, GDS
and views of the partition, the same stages of the top, both whole
sign-offs with ``--record``, the own checks on the final layouts, flat
timing and the pin diode check, and exited 0. The partition is run
sdi_port-17 and the top run coua_sdi-20. The partition's database is bit
for bit that of clean builds 6 to 8. The release commit changes no RTL,
constraint or flow stage file that build 9 read. Against 813a130 it adds
records and documents, the run names of the hand-off rules, the figures
that the sign-offs wrote to ``runs/signoff.csv``, comments of the
datasheet table generators, of their make rules and of the overflow check,
and the layout picture.

Clean build 10 repeated ``make signoff`` and ``make handoff`` from a clean
checkout of commit 798efe4, which adds only records, documents, the
layout picture, the hand-off run names, comments and the emptied
``signoff/pending``, and rebuilt bit-identical databases and
the same package (``runs/make-signoff.rst``, section 12).

The design is signed off as the requirements define it: both levels give
SIGNOFF PASS from this one run, every own check passes, and
``signoff/pending`` is empty.

2 Verdicts
==========

The whole sign-off of each level, and the release runs (``signoff run
... --release``) on the same databases, gave these verdicts.

.. table:: Sign-off and release runs

   ========== ====================== =============================================================
   Level      Run                    Verdict
   ========== ====================== =============================================================
   sdi_port   sdi_port-17, sign-off  SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   coua_sdi   coua_sdi-20, sign-off  SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   sdi_port   sdi_port-17, release   SIGNOFF PASS sdi_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   coua_sdi   coua_sdi-20, release   SIGNOFF PASS coua_sdi: 31 passed; not applicable: frozen, rebuilt, faults
   ========== ====================== =============================================================

The release runs were started from the build's checkout with ``--out
build/release/NAME``. The partition's ran on four cores from 12:32:34 to
12:47:40 UTC, beside the top's sign-off, and the top's on ten cores from
13:01:09 to 13:10:06 UTC after the build. Their record check compared
every figure with the rows that the sign-offs had just written to
``runs/signoff.csv``.

3 Figures
=========

The main figures of the release are given below, each from the sign-off
or own check of build 9.

.. table:: Release figures

   ================================== ======================== ===========================
   Figure                             Value                    Source
   ================================== ======================== ===========================
   Setup WNS, slow (ns)               partition +0.061,        sign-off
                                      top +0.218
   Hold WNS, slow / fast (ns)         partition +0.200 /       sign-off
                                      +0.046, top +0.260 /
                                      +0.064
   Clock pin slew, typical (ps)       partition 43.1, top      sign-off clocks
                                      117.9
   Static IR drop, worst rail         partition 0.43%, top     sign-off ir
                                      0.63%
   Power, workload (mW)               partition 41.9, top      sign-off power
                                      184.4
   Die area (um2)                     1,161,500 and 6,098,400  sign-off goals
   Flat setup / hold (ns)             +0.074 / +0.024          ``make coua_sdi-flat``
   ``u_port0`` ``xb_in`` context (ns) 3.953 of 4.0             ``make coua_sdi-flat``
   Worst hold context (ns)            +0.005 of 0.0            ``make coua_sdi-flat``
                                      (``u_port0`` ``xb_out``)
   Utilization of the partition       53.35%                   ``make check-utilization``
   Channels                           20.56 um                 ``make check-channels``
   Expansion bus stages               4 (1 a partition)        ``make check-xb-final-top``
   Pin nets without a diode           0 of 2,876               ``make coua_sdi-pin-diodes``
   Strict antenna deck, top GDS       0 markers                ``flow/coua_sdi/antenna.sh``
   ================================== ======================== ===========================

The strict antenna deck ran on the top's final GDS on one core after the
build, from 13:01:09 to 13:16:28 UTC, and found no marker::

   PASS antenna: 0 markers, none above a ratio of 220

Every own check of build 9 passed: scan shift (20 chains, 18,309 flops),
the four-state simulation, the partition at 0.80 ns of input slew, TM2.bR
on both GDS, utilization, channels, the clock slew limit, the bus stage
count, flat timing in all four sessions and the pin diodes.

4 Hand-off package
==================

``make handoff`` ran in the build's checkout after the build, from
13:01:09 to 13:06:09 UTC, with the run names of this release
(``HANDOFF_RUNS``). It gathered 22 files of both levels under
``build/handoff`` (GDS, netlists, LEF abstracts with antenna areas on
every pin, Liberty of the slow, typical and fast corners, SPEF of the
three corners and standalone SDC of both modes) with ``MANIFEST.rst`` and
``SHA256SUMS``, and its own check timed the package alone in OpenSTA::

   HANDOFF ANTENNA PASS build/handoff/coua_sdi/coua_sdi.lef: 869 pins, 421 with gate area, 448 with diffusion area, 869 with metal area, 0 with neither
   HANDOFF ANTENNA PASS build/handoff/sdi_port/sdi_port.lef: 1277 pins, 641 with gate area, 866 with diffusion area, 1277 with metal area, 0 with neither
   HANDOFF SDC PASS (both modes of both levels)
   HANDOFF CHECK PASS sdi_port func  slow setup +0.012 ns  hold +0.200 ns
   HANDOFF CHECK PASS sdi_port func  fast setup +0.540 ns  hold +0.045 ns
   HANDOFF CHECK PASS coua_sdi func  slow setup +0.190 ns  hold +0.214 ns
   HANDOFF CHECK PASS coua_sdi func  fast setup +1.534 ns  hold +0.037 ns
   HANDOFF CHECK PASS flat     func  slow setup +0.074 ns  hold +0.214 ns
   HANDOFF CHECK PASS flat     func  fast setup +1.534 ns  hold +0.025 ns
   HANDOFF MANIFEST PASS 22 files, 2 databases, 12 of 12 check sessions passed

The shift sessions passed as well. The check reads the kit's copy of the
standard-cell library, while sign-off reads the flow platform's older
copy, so its setup figures lie below sign-off's (partition +0.012 against
+0.061 ns, top +0.190 against +0.218 ns). With ``CHECK_CELL_DIR`` set to
the platform's copy (``make handoff-check
HANDOFF_CHECK=build/handoff_platform``, 13:06 to 13:09 UTC) every session
passed again with sign-off's figures. Its flat sessions read the flow's
own SPEF of the top from the package, and give hold +0.025 ns where
``make coua_sdi-flat`` on sign-off's extraction gives +0.024 ns.
``make handoff-demo`` broke seven copies of the package (an outside file,
an unmatched constraint, an unconstrained output, a missing file, missing
parasitics, an unreadable netlist and a negative slack), and the check
failed on each of them, as on build 7.

5 Exit criteria
===============

The three exit criteria of the requirements are shown by the runs below.

.. table:: Exit criteria

   ============================== ===================================== ==================================
   Exit criterion                 Result                                Run
   ============================== ===================================== ==================================
   GDS and netlist of the         22 files with their manifest; bus     ``make handoff`` after build 9,
   subsystem, partition           plan and budgets in the integration   12 of 12 check sessions pass
   abstracts, bus plan, pin       datasheet, pin orders in
   orders and partition budgets   ``doc/pins_sdi_port.rst`` and
   handed off                     ``doc/pins_coua_sdi.rst`` (both pass
                                  ``--check``)
   Flat timing and all four       every flat path met (setup +0.074,    ``make coua_sdi-flat`` in build 9
   partition contexts close on    hold +0.024 ns) and every context
   the same budgets               fits (worst hold outside +0.005 ns)
   Latency assertions on the      gatesim passes every latency          sign-off gatesim of runs
   final netlist, and the         assertion on both final netlists; 4   sdi_port-17 and coua_sdi-20,
   expansion bus's four stages    register stages on every ``xb`` bit   ``make check-xb-final-top`` in
   from pin to pin                                                      build 9
   ============================== ===================================== ==================================

6 Open items
============

Nothing stands in ``signoff/pending``. These limits of the release remain,
each described in the integration datasheet. The views read up to
0.224 ns of setup and 0.074 ns of hold better than flat timing on paths
through partition pins (``make coua_sdi-views-vs-flat``, run after the
build), so the top's sign-off through them stands for flat timing only
with that margin, and flat timing is what shows the top's hold met. The
views hold scalar setup and hold arcs, as ``write_timing_model`` writes
them. The flow reads revision 0.1.4 of the kit's standard cells and
sign-off the flow platform's 0.1.3. The top mutant draw keeps one
survivor (``rtl/sdi_anc_parse.sv`` line 85, 29 of 30) and the control draw
one at each level (19 of 20), as in the runs before, each argued
equivalent in the verification notes.
