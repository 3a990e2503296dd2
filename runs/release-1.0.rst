.. ==========================================================================
.. release-1.0.rst  Release 1.0 of Coua-SDI
.. ==========================================================================

=====================
Coua-SDI release 1.0
=====================

1 Design and build
==================

Release 1.0 is the design of clean build 7 (``runs/make-signoff.rst``),
built at commit 2d9455c by one ``make signoff`` from a clean checkout with
an empty build folder, an empty home folder and the environment cleared::

   env -i PATH="$PATH" HOME=EMPTY_HOME PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
     PYTHON_EXE=/opt/eda/bin/python3 taskset -c 0-10 make signoff

Build 7 ran from 07:27:23 to 08:53:18 UTC (85 minutes 55 seconds) through
synthesis, floorplan, placement, clock tree, routing, the ECO stages, GDS
and views of the partition, the same stages of the top, both whole
sign-offs with ``--record``, the own checks on the final layouts, flat
timing and the pin diode check. The partition is run sdi_port-15 and the
top run coua_sdi-18. Their databases are bit for bit those of clean build
6 (commit 0bb5bab) and of runs sdi_port-14 and coua_sdi-17. The release
commit changes no flow, constraint or RTL file that build 7 read. Against
2d9455c it adds records and documents, the run names of the hand-off rules
and one comment in the flat timing script.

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
   sdi_port   sdi_port-15, sign-off  SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   coua_sdi   coua_sdi-18, sign-off  SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   sdi_port   sdi_port-15, release   SIGNOFF PASS sdi_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   coua_sdi   coua_sdi-18, release   SIGNOFF PASS coua_sdi: 31 passed; not applicable: frozen, rebuilt, faults
   ========== ====================== =============================================================

The release runs were started from the build's checkout with ``--out
build/release/NAME``. The partition's ran on four cores from 08:09:43 to
08:23:43 UTC while the top's flow went on, and the top's on ten cores from
08:53:33 to 09:04:13 UTC after the build. Their record check compared
every figure with ``runs/signoff.csv``, to which the sign-offs had written
no new value, since the databases equal those of the runs before.

3 Figures
=========

The main figures of the release are given below, each from the sign-off
or own check of build 7.

.. table:: Release figures

   ================================== ======================== ===========================
   Figure                             Value                    Source
   ================================== ======================== ===========================
   Setup WNS, slow (ns)               partition +0.061,        sign-off
                                      top +0.115
   Hold WNS, slow / fast (ns)         partition +0.200 /       sign-off
                                      +0.046, top +0.252 /
                                      +0.039
   Clock pin slew, typical (ps)       partition 43.1, top      sign-off clocks
                                      117.8
   Static IR drop, worst rail         partition 0.43%, top     sign-off ir
                                      0.63%
   Power, workload (mW)               partition 41.9, top      sign-off power
                                      184.3
   Die area (um2)                     1,161,500 and 6,098,400  sign-off goals
   Flat setup / hold (ns)             +0.027 / +0.011          ``make coua_sdi-flat``
   ``u_port0`` ``xb_in`` context (ns) 3.953 of 4.0             ``make coua_sdi-flat``
   Worst hold context (ns)            -0.0004 of 0.0           ``make coua_sdi-flat``
                                      (``u_port0`` ``xb_out``)
   Utilization of the partition       53.35%                   ``make check-utilization``
   Channels                           20.56 um                 ``make check-channels``
   Expansion bus stages               4 (1 a partition)        ``make check-xb-final-top``
   Strict antenna deck, top GDS       0 markers                ``flow/coua_sdi/antenna.sh``
   ================================== ======================== ===========================

The strict antenna deck ran on the top's final GDS on one core beside the
build, from 08:31:54 to 08:57:43 UTC, and found no marker::

   PASS antenna: 0 markers, none above a ratio of 220

The own checks of build 7 passed, but for flat timing: scan shift (20
chains, 18,309 flops), the four-state simulation, the partition at 0.80 ns
of input slew, TM2.bR on both GDS, utilization, channels, the clock slew
limit, the bus stage count and the pin diodes (2,863 pin nets).

4 Hand-off package
==================

``make handoff`` ran in the build's checkout after the build, from
08:53:38 to 09:00:01 UTC, with the run names of this release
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
   HANDOFF CHECK PASS coua_sdi func  slow setup +0.027 ns  hold +0.205 ns
   HANDOFF CHECK PASS coua_sdi func  fast setup +1.534 ns  hold +0.011 ns
   HANDOFF CHECK PASS flat     func  slow setup +0.027 ns  hold +0.205 ns
   HANDOFF CHECK PASS flat     func  fast setup +1.534 ns  hold +0.011 ns
   HANDOFF MANIFEST PASS 22 files, 2 databases, 12 of 12 check sessions passed

The shift sessions passed as well. The check reads the kit's copy of the
standard-cell library, while sign-off reads the flow platform's older
copy, so its setup figures lie below sign-off's (partition +0.012 against
+0.061 ns, top +0.027 against +0.115 ns). The top's worst path, at both
levels of the check, is in the hub (``u_hub.u_bridge.ack_rdata[27]``), so
the top read through the partition's views and the flat netlist give the
same worst slack there.

5 Open items
============

One of the project's own checks misses on the release and stands in
``signoff/pending``. Flat timing meets every path, and every partition
context fits but one, judged against the partition's own figure at the
same bit: ``u_port0``'s ``xb_out`` keeps -0.0004 ns of hold outside at
``xb_out[33]`` against its 0.0-ns budget. The top's budget buffering reads
hold through the views, which read it up to 0.074 ns better than flat
timing, and a target that covers that margin lengthened the hub's bridge
read-data nets in a trial and broke setup there by 0.12 ns (integration
datasheet, section 4.4). ``make signoff`` therefore exits with an error
although both sign-offs pass. The views read up to 0.240 ns of setup and
0.074 ns of hold better than flat timing on paths through partition pins
(``make coua_sdi-views-vs-flat``), so the top's sign-off hold of +0.039 ns
does not stand alone for flat timing, which reads +0.011 ns. The top
mutant draw keeps one survivor (``rtl/sdi_anc_parse.sv`` line 85, 29 of
30) and the control draw one at each level (19 of 20), as in the runs
before, each argued equivalent in the verification notes.
