.. ==========================================================================
.. release-1.0.rst  Release 1.0 of Coua-SDI
.. ==========================================================================

=====================
Coua-SDI release 1.0
=====================

1 Design and build
==================

Release 1.0 is the design of clean build 3 (``runs/make-signoff.rst``),
built at commit 0433c2a by one ``make signoff`` from a clean checkout with
an empty build folder::

   env -i PATH="$PATH" HOME=EMPTY_HOME PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
     PYTHON_EXE=/opt/eda/bin/python3 taskset -c 0-10 make signoff

The build ran from 21:09:49 to 22:30:27 UTC (80 minutes) through
synthesis, floorplan, placement, clock tree, routing, the ECO stages, GDS
and views of the partition, the same stages of the top, both whole
sign-offs with ``--record``, the own checks on the final layouts, flat
timing and the pin diode check. Its stage times are in
``runs/make-signoff.rst``. The release commit changes no flow, constraint
or RTL file that the build reads against 0433c2a: it adds the records and
documents, the hand-off rules' run names and a rule for the README's
picture, and drops the old ``make views`` target.

2 Verdicts
==========

The whole sign-off of each level, and the release runs (``signoff run
... --release``) on the same databases, gave these verdicts.

.. table:: Sign-off and release runs

   ========== ====================== =============================================================
   Level      Run                    Verdict
   ========== ====================== =============================================================
   sdi_port   sdi_port-12, sign-off  SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   coua_sdi   coua_sdi-13, sign-off  SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   sdi_port   sdi_port-12, release   SIGNOFF PASS sdi_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   coua_sdi   coua_sdi-13, release   SIGNOFF PASS coua_sdi: 31 passed; not applicable: frozen, rebuilt, faults
   ========== ====================== =============================================================

The release runs were started from the clean build's checkout with
``--out build/release/NAME``, the partition's on three cores while the
top's flow ran and the top's beside the end of the build. Their record
check compared every figure with the rows that the build had just written
to ``runs/signoff.csv``.

3 Figures
=========

The main figures of the release are given below, each from the sign-off
or own check of clean build 3 named beside it.

.. table:: Release figures

   ================================== ======================== ===========================
   Figure                             Value                    Source
   ================================== ======================== ===========================
   Setup WNS, slow (ns)               partition +0.061,        sign-off
                                      top +0.152
   Hold WNS, slow / fast (ns)         partition +0.200 /       sign-off
                                      +0.046, top +0.219 /
                                      +0.071
   Clock pin slew, typical (ps)       partition 43.1, top      sign-off clocks
                                      142.9
   Static IR drop, worst rail         partition 0.43%, top     sign-off ir
                                      0.65%
   Power, workload (mW)               partition 41.9, top      sign-off power
                                      184.1
   Die area (um2)                     1,161,500 and 6,098,400  sign-off goals
   Flat setup / hold (ns)             +0.027 / +0.014          ``make coua_sdi-flat``
   Partition register means (ns)      3.361 to 3.415, hub      ``make coua_sdi-flat``
                                      3.181 (slow)
   Utilization of the partition       53.35%                   ``make check-utilization``
   Channels                           20.56 um                 ``make check-channels``
   Expansion bus stages               4 (1 a partition)        ``make check-xb-final-top``
   Strict antenna deck, top GDS       0 markers                ``flow/coua_sdi/antenna.sh``
   ================================== ======================== ===========================

The strict antenna deck ran on the top's final GDS on one core beside the
build, in 15 minutes (22:04 to 22:19 UTC).

4 Hand-off package
==================

``make handoff`` ran in the clean build's checkout on one core after the
build, from 22:31 to 22:38 UTC, with the run names of this release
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
   HANDOFF CHECK PASS coua_sdi func  slow setup +0.045 ns  hold +0.175 ns
   HANDOFF CHECK PASS coua_sdi func  fast setup +1.532 ns  hold +0.048 ns
   HANDOFF CHECK PASS flat     func  slow setup +0.027 ns  hold +0.175 ns
   HANDOFF CHECK PASS flat     func  fast setup +1.532 ns  hold +0.014 ns
   HANDOFF MANIFEST PASS 22 files, 2 databases, 12 of 12 check sessions passed

The shift sessions passed as well. The check reads the kit's copy of the
standard-cell library, while sign-off reads the flow platform's older
copy, so its setup figures lie below sign-off's (top +0.045 against
+0.152 ns, partition +0.012 against +0.061 ns). Its hold figures are
within 0.023 ns of sign-off's. Its flat sessions give the figures of
``make coua_sdi-flat``.

5 Open items
============

Three of the project's own checks miss on the release and stand in
``signoff/pending`` with their figures. Flat timing meets every path, but
``u_port0``'s ``xb_in`` uses 4.588 ns of its 4.0-ns budget and six hold
contexts fall 0.007 to 0.052 ns under their 0.0-ns budget, and the
partition misses setup by 0.031 ns on ``lk_e_dn_i`` at the stated input
slew of 0.80 ns. ``make signoff`` therefore exits with an error although
both sign-offs pass. The views read up to 0.281 ns of setup and 0.071 ns of
hold better than flat timing on paths through partition pins (``make
coua_sdi-views-vs-flat`` after the build), so the top's sign-off hold of
+0.071 ns holds that margin with nothing to spare. The top mutant draw keeps
one survivor (``rtl/sdi_anc_parse.sv`` line 85, 29 of 30) and the control
draw one at each level (19 of 20), as in the runs before.
