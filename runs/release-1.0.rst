.. ==========================================================================
.. release-1.0.rst  Release 1.0 of Coua-SDI
.. ==========================================================================

=====================
Coua-SDI release 1.0
=====================

1 Design and build
==================

Release 1.0 is the design of clean build 8 (``runs/make-signoff.rst``),
built at commit d1ad930 by one ``make signoff`` from a clean checkout with
an empty build folder, an empty home folder and the environment cleared::

   env -i PATH="$PATH" HOME=EMPTY_HOME PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
     PYTHON_EXE=/opt/eda/bin/python3 taskset -c 0-10 make signoff

Build 8 ran from 09:27:10 to 10:51:24 UTC (84 minutes 14 seconds) through
synthesis, floorplan, placement, clock tree, routing, the ECO stages, GDS
and views of the partition, the same stages of the top, both whole
sign-offs with ``--record``, the own checks on the final layouts, flat
timing and the pin diode check. The partition is run sdi_port-16 and the
top run coua_sdi-19. The partition's database is bit for bit that of
clean builds 6 and 7. The release commit changes no flow, constraint or
RTL file that build 8 read. Against d1ad930 it adds records and documents,
the run names of the hand-off rules, the figures that the sign-offs wrote
to ``runs/signoff.csv``, two fixes to the datasheet table generators and
the layout picture.

The design is not signed off in full as the requirements define it,
because one own check misses (section 5), so ``make signoff`` exits 1.

2 Verdicts
==========

The whole sign-off of each level, and the release runs (``signoff run
... --release``) on the same databases, gave these verdicts.

.. table:: Sign-off and release runs

   ========== ====================== =============================================================
   Level      Run                    Verdict
   ========== ====================== =============================================================
   sdi_port   sdi_port-16, sign-off  SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   coua_sdi   coua_sdi-19, sign-off  SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   sdi_port   sdi_port-16, release   SIGNOFF PASS sdi_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   coua_sdi   coua_sdi-19, release   SIGNOFF PASS coua_sdi: 31 passed; not applicable: frozen, rebuilt, faults
   ========== ====================== =============================================================

The release runs were started from the build's checkout with ``--out
build/release/NAME``. The partition's ran on three cores from 10:37:36 to
11:00:11 UTC, beside the top's own checks, and the top's on ten cores from
10:52:13 to 10:59:53 UTC after the build. Their record check compared every figure with the
rows that the sign-offs had just written to ``runs/signoff.csv``.

3 Figures
=========

The main figures of the release are given below, each from the sign-off
or own check of build 8.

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
   Flat setup / hold (ns)             +0.074 / +0.023          ``make coua_sdi-flat``
   ``u_port0`` ``xb_in`` context (ns) 3.944 of 4.0             ``make coua_sdi-flat``
   Worst hold context (ns)            +0.005 of 0.0            ``make coua_sdi-flat``
                                      (``u_port0`` ``xb_out``)
   Utilization of the partition       53.35%                   ``make check-utilization``
   Channels                           20.56 um                 ``make check-channels``
   Expansion bus stages               4 (1 a partition)        ``make check-xb-final-top``
   Pin nets without a diode           13 of 2,876              ``make coua_sdi-pin-diodes``
   Strict antenna deck, top GDS       0 markers                ``flow/coua_sdi/antenna.sh``
   ================================== ======================== ===========================

The strict antenna deck ran on the top's final GDS on one core beside the
build, from 10:29:06 to 10:52:49 UTC, and found no marker::

   PASS antenna: 0 markers, none above a ratio of 220

The own checks of build 8 passed, but for the pin diodes: scan shift (20
chains, 18,309 flops), the four-state simulation, the partition at 0.80 ns
of input slew, TM2.bR on both GDS, utilization, channels, the clock slew
limit, the bus stage count and flat timing in all four sessions.

4 Hand-off package
==================

``make handoff`` ran in the build's checkout after the build, from
10:52:13 to 10:56:37 UTC, with the run names of this release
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
+0.061 ns, top +0.190 against +0.218 ns). Its flat sessions read the
flow's own SPEF of the top from the package, and give hold +0.025 ns
where ``make coua_sdi-flat`` on sign-off's extraction gives +0.023 ns.

5 Open items
============

One of the project's own checks misses on the release and stands in
``signoff/pending``. The pin diode check finds 13 of 2,876 partition pin
nets without a diode, the driving sides of the last ECO stage's new budget
buffers on ``u_port0``'s and ``u_port2``'s ``xb_out`` and link outputs.
The stage moved each diode onto the net of the partition pin beside it,
which for those buffers is the receiving partition's, and must place a
second one. The strict antenna deck finds no marker in the GDS. ``make
signoff`` therefore exits with an error although both sign-offs and flat
timing pass. The views read up to 0.224 ns of setup and 0.074 ns of hold
better than flat timing on paths through partition pins (``make
coua_sdi-views-vs-flat``), so the top's sign-off through them stands for
flat timing only with that margin. The top mutant draw keeps one survivor
(``rtl/sdi_anc_parse.sv`` line 85, 29 of 30) and the control draw one at
each level (19 of 20), as in the runs before, each argued equivalent in
the verification notes.
