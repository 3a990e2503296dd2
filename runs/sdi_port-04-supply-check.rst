.. ==========================================================================
.. sdi_port-04-supply-check.rst  Hold buffers left off the supply nets
.. ==========================================================================

=========================================
sdi_port run 04: supply and macro check
=========================================

1 Run
=====

``scripts/check_placed_design.tcl`` was added to the landing checks. It reads
a placed database and fails on a macro that is not fixed, lies outside the
core, is off the manufacturing grid or overlaps another, on any supply pin
that is not on a supply net of its kind, and on a supply net that
``check_power_grid`` finds broken. Constraint matching and unconstrained
endpoints stay with the sign-off command's early run on the same database.

2 Cause and fix
===============

Its first run, on the placement of run 03, failed::

   FAIL hold10976/VSS is not on a GROUND net
   FAIL hold10977/VDD is not on a POWER net
   FAIL 336 more supply pins are not on a supply net
   check_placed_design: 11 failures

The hold buffers that the placement stage's last ``repair_timing -hold``
adds came after its last ``global_connect``, so 173 buffers had no supply.
Both levels' placement stages now run ``global_connect`` after timing
repair. The partition's placement stage was run again from the same
floorplan database, and the check then passed::

   supplies: 50583 supply pins checked
   check_placed_design: PASS

A copy of that database with the metadata FIFO's SRAM unfixed and moved
out of the core failed as it should (2 failures, exit 1).

3 Not checked
=============

The top's placement stage got the same fix but was not run again here.
