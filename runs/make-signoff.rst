.. ==========================================================================
.. make-signoff.rst  Clean builds of both levels by make signoff
.. ==========================================================================

===================================
Clean builds by ``make signoff``
===================================

1 Command
=========

Each build is one ``make signoff`` in a fresh clone of the repository with
an empty build folder, an empty home folder and the environment cleared,
pinned to cores 0 to 10::

   git clone -q REPOSITORY main && cd main && ln -s EMPTY_FOLDER build
   env -i PATH="$PATH" HOME=EMPTY_HOME PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
     PYTHON_EXE=/opt/eda/bin/python3 taskset -c 0-10 make signoff

The target builds both levels from their sources to the final database and
GDS, ECO stages included, runs the whole sign-off of each level with
``--record`` (the partition's on cores 6 to 10 beside the top's flow), then
the own checks on the final layouts (``make checks-final``), flat timing
with the partition contexts (``make coua_sdi-flat``) and the pin diode
check (``make coua_sdi-pin-diodes``). The thread counts are the
Makefile's: 10 for the partition's OpenROAD sessions, 6 on cores 0 to 5
for the top's, 5 jobs for the partition's sign-off and 10 for the top's.

2 Clean build 1
===============

Build 1 ran at commit e5daf44 from 18:48 to 19:59 UTC (71 minutes). It is
recorded as runs sdi_port-10 and coua_sdi-12. The stages started at the
times below.

.. table:: Stages of clean build 1

   ======== ================================================================
   Start    Stage
   ======== ================================================================
   18:48:19 synthesis of both levels
   18:48:29 partition floorplan, placement (18:48:31), clock tree (18:49:17)
   18:49:35 partition detailed route
   18:56:53 partition ECO stage (antenna, slew pass, timing round)
   19:04:03 partition LEF and timing views, GDS; partition sign-off begins
   19:04:17 top floorplan, placement (19:04:21), clock (19:05:29)
   19:07:21 top repair, diodes and global route
   19:08:31 top detailed route
   19:15:59 top ECO stage (extraction, slew pass, timing round)
   19:20:22 partition sign-off ends
   19:27:58 top last ECO stage, GDS (19:31:52); top sign-off begins
   19:48:52 top sign-off ends; own checks, flat timing, pin diodes
   19:59:26 end, exit 1
   ======== ================================================================

Its verdict lines were::

   SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL coua_sdi (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_port1/xb_in[13] 0.8627 ns (at most 0.8), u_port3/xb_in[13] 0.8618 ns (at most 0.8)
   FAIL flat timing: negative slack in func at slow
   FAIL flat timing: 4 partition contexts miss in func at slow
   FAIL flat timing: 2 partition contexts miss in func at fast
   PIN DIODES FAIL: 1 of 2863 pin nets (2051 inputs, 812 outputs) carry no diode in build/coua_sdi/7_fix.odb

The partition passed its whole sign-off (setup +0.067 ns, hold +0.044 ns
fast), and every other own check passed: TM2.bR on both GDS, utilization
53.03%, channels 20.56 um, the clock slew limit, the expansion bus's 1 and
4 register stages, the scan shift simulation of every chain of both
levels, the four-state simulation (no unknown output after reset) and the
partition's closure at 0.80 ns of input slew.

The failures had three causes. ``xb_out`` of each partition drives the
next partition's ``xb_in`` across a 20-um channel, and ``xb_in``'s pins
stand over the SRAM stack at the end of up to 0.27 pF of pin wire, so a
port buffer of the smallest size gave 0.863 ns of slew at
``xb_in[13]`` against the views' 0.80 ns. The top's own ``xb_in`` port
buffers drive the same pins of ``u_port0`` across the west margin and took
0.9 ns, so flat timing missed setup by 0.082 ns there (4.476 ns outside
against 4.0). The partitions' register means stood only 0.04 to 0.14 ns
after the hub's, since the skew of 0.20 ns was set on the views' longest
tree path, about 0.1 ns above the registers' mean, which left
``io_rx_data`` of ``u_port2`` 1 ps over its setup budget and two link
outputs 0.08 ns under their hold budget. The clock trim of the last ECO
stage put a chain of pads in front of ``u_port2``'s clock pin, and the
diode move looked one buffer upstream only.

Commit e06f91f makes the ``xb_out`` port buffers of the partition and the
``xb_in`` port buffers of the top ``sg13g2_buf_8``, sets the skew at
0.30 ns, and lets the diode move follow a chain of up to four buffers.

3 Clean build 2
===============

Build 2 ran at commit e06f91f from 20:05 UTC and was stopped at 21:01. Its
partition, recorded as run sdi_port-11, passed its whole sign-off at 20:44
(29 passed; setup +0.061 ns, hold +0.046 ns fast, 41.9 mW), with the
``xb_out`` port buffers at ``sg13g2_buf_8``. The top's placement, with 168
``xb_in`` port buffers at ``sg13g2_buf_8``, and its clock tree took three
minutes, but the antenna repair on global routes (``repair_antennas``
after 121 diodes) was still ripping up nets round congested positions 31
minutes later, in ``FastRouteCore::getCongestionNets`` by a stack trace,
where build 1 had finished the whole stage in 70 seconds.

Two trials from the same placement inputs, in scratch folders on five
threads each, ran placement, clock and global route with the top's
``xb_in`` port buffers left at ``sg13g2_buf_2`` and at ``sg13g2_buf_4``.
Both finished the global route stage in 78 seconds, with 10 and 76 diodes
in the antenna repair's first pass, so commit 0433c2a takes
``sg13g2_buf_4``.

4 Clean build 3
===============

Build 3 ran at commit 0433c2a from 21:09:49 to 22:30:27 UTC (80 minutes;
the last own checks shared the cores with the release runs of section 5).
It is recorded as runs sdi_port-12 and coua_sdi-13, and both sign-offs
wrote their figures to ``runs/signoff.csv``. The stages started at the
times below.

.. table:: Stages of clean build 3

   ======== ================================================================
   Start    Stage
   ======== ================================================================
   21:09:49 synthesis of both levels
   21:10:01 partition floorplan, placement (21:10:04), clock tree (21:11:05)
   21:11:28 partition detailed route
   21:20:58 partition ECO stage
   21:30:04 partition LEF and timing views, GDS; partition sign-off begins
   21:30:26 top floorplan, placement (21:30:30), clock (21:31:46)
   21:33:37 top repair, diodes and global route
   21:34:47 top detailed route
   21:43:19 top ECO stage
   21:47:51 partition sign-off ends
   21:56:43 top last ECO stage, GDS (22:00:51); top sign-off begins
   22:18:36 top sign-off ends; own checks, flat timing, pin diodes
   22:30:27 end, exit 1 (the own checks below)
   ======== ================================================================

Its verdict lines were::

   SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   TM2 PASS (both GDS), UTIL PASS: 53.35%, CHANNELS PASS, CLOCK SLEW PASS
   XB PASS: 1 register stage (partition), 4 register stages (top)
   SCAN PASS: port, 4 chains; top, 20 chains, 18309 flops
   XSTATE PASS: 400 clk_video cycles after reset, no unknown control output
   INPUT SLEW FAIL: 2 misses at an input slew of 0.80 ns (lk_e_dn_i setup -0.031 ns, slow)
   FAIL flat timing: 1 partition contexts miss in func at slow (u_port0 xb_in 4.588 of 4.0 ns)
   FAIL flat timing: 6 partition contexts miss in func at fast (hold outside -0.007 to -0.052 ns)
   PASS flat timing shift slow, PASS flat timing shift fast
   PIN DIODES PASS: 2863 pin nets (2051 inputs, 812 outputs) carry a diode

Both levels pass their whole sign-off from one command. Flat timing meets
every path (func setup +0.027 ns slow, hold +0.014 ns fast), and the four
partitions' register means stand at 3.361 to 3.415 ns against the hub's
3.181 ns at the slow corner, within 54 ps of each other. The own checks
fail on three items, which stand in ``signoff/pending``. ``u_port0``'s
``xb_in`` uses 4.588 ns of its 4.0-ns budget: the top's pins drive, through
``sg13g2_buf_4`` port buffers, partition pins over the SRAM stack at the
end of up to 0.27 pF of pin wire, and the flat count reads the arrival at
the first gate inside. Six hold contexts fall 7 to 52 ps under the 0.0-ns
hold budget while their paths keep 0.11 ns or more of hold slack. The
final partition misses setup by 0.031 ns on ``lk_e_dn_i`` at the stated
0.80 ns of input slew, since its last timing round repairs with the
sign-off driver after the slew pass closed those paths.

The table compares the whole sign-off of runs sdi_port-07 and coua_sdi-11,
which were run stage by stage, with clean build 3.

.. table:: Before and after

   ================================== ============ ============ ============ ============
   Figure                             sdi_port-07  sdi_port-12  coua_sdi-11  coua_sdi-13
   ================================== ============ ============ ============ ============
   Sign-off verdict                   PASS, 28     PASS, 29     PASS, 30     PASS, 30
   Setup WNS, slow (ns)               +0.100       +0.061       +0.231       +0.152
   Hold WNS, slow / fast (ns)         +0.217 /     +0.200 /     +0.218 /     +0.219 /
                                      +0.052       +0.046       +0.065       +0.071
   Clock pin slew, typical (ps)       41.7         43.1         144.2        142.9
   Port skew (ns)                     0.456        0.090        n/a          0.191
   Static IR drop, worst rail         0.42%        0.43%        0.68%        0.65%
   Power (mW)                         41.5         41.9         181.4        184.1
   Placed cells                       27,198       27,208       24,491       24,597
   Partition input slew limit (ns)    none         0.80         none         0.80
   Scan outputs unknown after reset   2 of 4       0 of 4       11 of 20     0 of 20
   Flat setup / hold (ns)             n/a          n/a          +0.045 /     +0.027 /
                                                                -0.021       +0.014
   Flat contexts missing (setup,      n/a          n/a          5, 10, 13    1, 6, 0
   hold, slew)
   ================================== ============ ============ ============ ============

The flat figures of run coua_sdi-11 are its sign-off extraction timed with
the top's budgets counted from the hub's registers (``runs/coua_sdi-11-flat.rst``).

``make coua_sdi-views-vs-flat`` ran on clean build 3 after the build, both
sides on sign-off's cell library. Through the views it gives sign-off's
own figures (setup +0.152 ns slow, hold +0.071 ns fast), and the views'
largest optimism over flat timing on a path through a partition pin is
0.281 ns of setup at the slow corner (``u_port1`` ``lk_e_dn_i``) and
0.071 ns of hold at the fast corner (``u_port0`` ``xb_out``)::

   largest setup optimism of the views +0.281 ns (u_port1 lk_e_dn_i)
   largest hold optimism of the views +0.071 ns (u_port0 xb_out)

5 Clean build 4
===============

Build 4 ran at commit 3c6d554 from 01:24 UTC and was stopped at 02:40,
after the top's sign-off, while the own checks ran. Its partition, recorded
as run sdi_port-13, passed its whole sign-off at 02:02 (29 passed; setup
+0.061 ns, hold +0.046 ns fast, 41.9 mW), and ``signoff run --release``
passed on it too (30 passed). The top's global route stage passed its new
overflow guard (``OVERFLOW PASS``). The top's sign-off failed on one
check::

   SIGNOFF FAIL coua_sdi (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
     fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_hub.u_library.u_bank1.u_sram/A_DIN[11] 0.387 ns (at most 0.38), u_hub.u_library.u_bank0.u_sram/A_DIN[11] 0.3869 ns (at most 0.38)

One ``sg13g2_buf_16`` drives bits 11 and 43 of both library banks' write
data and a buffer, and at the slow corner the slew is 0.146 ns at its
output and 0.536 ns at the SRAM pins, so the wire's resistance sets it.
The library SRAMs allow 0.38 ns at the fast corner, and the last ECO
stage had looked for slew misses at the slow corner only, where the
SRAMs' limit is 0.595 ns. Commit 81b4d84 gives every SRAM input over its
limit at either corner an ``sg13g2_buf_4`` beside the pin. A trial of the
last ECO stage on build 4's database put four such buffers in, after which
the flow's own slew report at both corners listed no violation and
``A_DIN[11]`` read 0.056 ns at the slow corner. The own checks and flat
timing of build 4 were not run to their end.

6 Clean build 5 and its continuation
====================================

Build 5 ran at commit 81b4d84 from 02:41:20 UTC. Its stages started at the
times below, and it was stopped at 03:53:20, while the own checks ran,
after the top's sign-off had failed.

.. table:: Stages of clean build 5

   ======== ================================================================
   Start    Stage
   ======== ================================================================
   02:41:20 synthesis of both levels
   02:41:37 partition floorplan, placement (02:41:41), clock tree (02:42:44)
   02:43:07 partition detailed route
   02:52:46 partition ECO stage
   03:02:33 partition LEF and timing views, GDS; partition sign-off begins
   03:02:51 top floorplan, placement (03:02:54), clock (03:04:20)
   03:06:16 top repair, diodes and global route (``OVERFLOW PASS``)
   03:07:36 top detailed route
   03:15:37 top ECO stage
   03:20:19 partition sign-off ends, ``SIGNOFF PASS``
   03:27:14 top last ECO stage, GDS (03:33:49); top sign-off begins
   03:51:07 top sign-off ends
   ======== ================================================================

Its verdict lines were::

   SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL coua_sdi (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record
     fail slew/func/typ_1p20V_25C: 151.83 ps (at most 150), u_hub.u_scheduler.staged[41]$_DFF_P_/CLK; 1 of 3901 pins over

The library SRAM inputs now pass. One leaf of the scheduler's gated clock,
an ``sg13g2_buf_16`` with 0.078 ns of slew at its output, reached its
eight registers over a long wire with up to 0.191 ns at the slow corner
and 151.8 ps at the typical corner. Clean build 3 had read 142.9 ps as the
top's worst and build 4 146.1 ps, so the tree keeps little margin to the
150-ps bar. Commit 129f1c5 moves every clock leaf buffer whose registers
see over 0.17 ns at the slow corner to the centre of its loads in the last
ECO stage. The rule also takes the trunk pads whose load is a partition's
clock pin, since the views' clock pins count as register clock pins there.

The continuation ran ``make signoff`` at commit 129f1c5 in build 5's
folder from 03:53:34 to 04:38:07 UTC (45 minutes). Every stage up to the
top's ECO stage was unchanged by content and was not run again. It rebuilt
the top's last ECO stage and GDS and ran both whole sign-offs again. This
is run coua_sdi-16, and the partition's sign-off of the same database
passed again::

   SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   SCAN PASS (port and top), XSTATE PASS, INPUT SLEW PASS, TM2, UTIL, CHANNELS, CLOCK SLEW and XB PASS
   FAIL flat timing: 5 partition contexts miss in func at slow
   FAIL flat timing: negative slack in func at fast (hold -0.090 ns)
   FAIL flat timing: 8 partition contexts miss in func at fast
   PIN DIODES FAIL: 142 of 2863 pin nets (2051 inputs, 812 outputs) carry no diode

The top's worst register clock slew fell to 117.8 ps. The leaf rule had
also moved the two trunk pads in front of ``u_port0``'s and ``u_port3``'s
clock pins, whose view pins count as register clock pins, and the clock
trim after it left those partitions' registers 0.25 to 0.30 ns after the
others (mean late arrival 3.645 and 3.673 ns against 3.327 to 3.375 ns).
That broke their contexts and flat hold into ``u_port0``'s ``xb_in``. The
budget buffers after the partitions' link outputs had taken the pins'
antenna diodes with the other loads onto their own output nets. Commit
39c7e22 leaves the partitions' clock pins out of the leaf rule and keeps
each diode on its pin's net, and ``make signoff`` was run once more in the
same folder (section 7).

7 Second continuation of build 5
================================

``make signoff`` ran once more in build 5's folder at commit 39c7e22 from
04:39:02 to 05:25:39 UTC (47 minutes). It rebuilt the top's last ECO stage
(04:39:03) and GDS (04:45:06) and ran both whole sign-offs again, the
partition's ending at 04:55:42 and the top's at 05:12:31. The top is run
coua_sdi-17, and both sign-offs wrote their figures to
``runs/signoff.csv``. Its verdict lines were::

   SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   TM2 PASS (both GDS), UTIL PASS: 53.35%, CHANNELS PASS, CLOCK SLEW PASS
   XB PASS: 1 register stage (partition), 4 register stages (top)
   SCAN PASS: port, 4 chains; top, 20 chains, 18309 flops
   XSTATE PASS: 400 clk_video cycles after reset, no unknown control output
   INPUT SLEW PASS: setup and hold met at both corners with an input slew of 0.80 ns
   FAIL flat timing: 1 partition contexts miss in func at slow (u_port0 xb_in 4.123 of 4.0 ns)
   PASS flat timing func fast, PASS flat timing shift slow, PASS flat timing shift fast
   PIN DIODES PASS: 2863 pin nets (2051 inputs, 812 outputs) carry a diode

Flat timing meets every path (func setup +0.027 ns slow, hold +0.011 ns
fast), and of the contexts only ``u_port0``'s ``xb_in`` misses, which stays
in ``signoff/pending`` (``doc/integration.rst`` section 4.4). The last ECO
stage moved only the two leaves of the scheduler's gated clock, put 444
budget buffers at partition pins and 71 hold buffers on ``xb_in`` port
nets, and left the top's worst register clock slew at 117.8 ps.

The table compares clean build 3 with the final runs.

.. table:: Before and after

   ================================== ============ ============ ============ ============
   Figure                             sdi_port-12  sdi_port-14  coua_sdi-13  coua_sdi-17
   ================================== ============ ============ ============ ============
   Sign-off verdict                   PASS, 29     PASS, 29     PASS, 30     PASS, 30
   Setup WNS, slow (ns)               +0.061       +0.061       +0.152       +0.115
   Hold WNS, slow / fast (ns)         +0.200 /     +0.200 /     +0.219 /     +0.252 /
                                      +0.046       +0.046       +0.071       +0.039
   Clock pin slew, typical (ps)       43.1         43.1         142.9        117.8
   Static IR drop, worst rail         0.43%        0.43%        0.65%        0.63%
   Power (mW)                         41.9         41.9         184.1        184.3
   Placed cells                       27,208       27,208       24,597       25,125
   Partition at 0.80 ns input slew    -0.031 ns    pass         n/a          n/a
   Flat setup / hold (ns)             n/a          n/a          +0.027 /     +0.027 /
                                                                +0.014       +0.011
   Flat contexts missing (setup,      n/a          n/a          1, 6, 0      1, 0, 0
   hold, slew)
   ``u_port0`` ``xb_in`` outside (ns) n/a          n/a          4.588        4.123
   ================================== ============ ============ ============ ============

8 Clean build 6
===============

Build 6 ran at commit 0bb5bab, the flow of the second continuation of
build 5, from 05:58:28 to 07:19:02 UTC (80 minutes 34 seconds). Its stages
started at the times below.

.. table:: Stages of clean build 6

   ======== ================================================================
   Start    Stage
   ======== ================================================================
   05:58:28 synthesis of both levels
   05:58:44 partition floorplan, placement (05:58:49), clock tree (06:00:01)
   06:00:25 partition detailed route
   06:10:32 partition ECO stage
   06:19:11 partition LEF and timing views, GDS; partition sign-off begins
   06:19:28 top floorplan, placement (06:19:31), clock (06:20:50)
   06:22:43 top repair, diodes and global route (``OVERFLOW PASS``)
   06:24:00 top detailed route
   06:32:11 top ECO stage
   06:36:58 partition sign-off ends, ``SIGNOFF PASS``
   06:44:08 top last ECO stage, GDS (06:51:28); top sign-off begins
   07:08:11 top sign-off ends, ``SIGNOFF PASS``; own checks and flat timing
   ======== ================================================================

Both levels passed their sign-off, and every own check passed except flat
timing, which still judged ``u_port0``'s ``xb_in`` at the pin::

   SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   MISS u_port0 xb_in: setup (worst xb_in[26] xb_in[107] xb_in[26])
   FAIL flat timing: 1 partition contexts miss in func at slow

From an empty folder the build gave the same databases as build 5 after
its two continuations. Every regenerated datasheet table
(``make datasheet-tables``) and every flat timing figure equals build 5's,
so the flow repeats exactly at its pinned thread counts.

Both sign-offs wrote their figures with ``--record`` to the clone's
``runs/signoff.csv``, which was removed with the clone when the next build
began, so build 6's sign-offs carry no run number. Commit 31175ba then
changed how flat timing judges a context (integration datasheet, section
4.4), and build 7 was run to show the whole target at that commit.

9 Clean build 7
===============

Build 7 ran at commit 2d9455c from 07:27:23 to 08:53:18 UTC (85 minutes 55
seconds). It is recorded as runs sdi_port-15 and coua_sdi-18. The stages
started at the times below.

.. table:: Stages of clean build 7

   ======== ================================================================
   Start    Stage
   ======== ================================================================
   07:27:23 synthesis of both levels
   07:27:33 partition floorplan, placement (07:27:37), clock tree (07:28:29)
   07:28:49 partition detailed route
   07:38:15 partition ECO stage
   07:47:28 partition LEF and timing views, GDS; partition sign-off begins
   07:47:46 top floorplan, placement (07:47:49), clock (07:48:58)
   07:50:40 top repair, diodes and global route (``OVERFLOW PASS``)
   07:51:42 top detailed route
   07:59:59 top ECO stage
   08:04:17 partition sign-off ends, ``SIGNOFF PASS``
   08:10:53 top last ECO stage, GDS (08:17:36); top sign-off begins
   08:34:20 top sign-off ends, ``SIGNOFF PASS``; own checks
   08:45:00 flat timing, four sessions after the partition's own figures
   08:53:18 pin diode check; ``make signoff`` ends
   ======== ================================================================

Its verdict lines were::

   SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   TM2 PASS (both GDS), UTIL PASS: 53.35%, CHANNELS PASS, CLOCK SLEW PASS
   XB PASS: 1 register stage (partition), 4 register stages (top)
   SCAN PASS: port, 4 chains; top, 20 chains, 18309 flops
   XSTATE PASS: 400 clk_video cycles after reset, no unknown control output
   INPUT SLEW PASS: setup and hold met at both corners with an input slew of 0.80 ns
   PASS flat timing func slow
   MISS u_port0 xb_out: hold (worst setup +0.8961 ns at xb_out[13], hold -0.0004 ns at xb_out[33])
   FAIL flat timing: 1 partition contexts miss in func at fast
   PASS flat timing shift slow, PASS flat timing shift fast
   PIN DIODES PASS: 2863 pin nets (2051 inputs, 812 outputs) carry a diode
   make signoff: exit 1

Both levels are signed off from this one command, and every own check
passes but flat timing, which misses one hold context by 0.4 ps. Every
flat path meets timing (setup +0.027 ns slow, hold +0.011 ns fast). The
final databases are bit for bit those of builds 5 and 6 (SHA-256
b2a6394e7c39 for the partition's ``6_final.odb`` and f0a2b73b540b for the
top's ``7_fix.odb``), and ``runs/signoff.csv`` took no new figure. The GDS
files differ from build 6's only in their header's date.

The table compares runs sdi_port-07 and coua_sdi-11, the first that
passed sign-off at each level, with this build.

.. table:: Before and after

   ================================== ============ ============ ============ ============
   Figure                             sdi_port-07  sdi_port-15  coua_sdi-11  coua_sdi-18
   ================================== ============ ============ ============ ============
   Sign-off verdict                   PASS, 29     PASS, 29     PASS, 30     PASS, 30
   Built by                           stages       one ``make   stages       one ``make
                                      one by one   signoff``    one by one   signoff``
   Setup WNS, slow (ns)               +0.100       +0.061       +0.231       +0.115
   Hold WNS, slow / fast (ns)         +0.217 /     +0.200 /     +0.218 /     +0.252 /
                                      +0.052       +0.046       +0.065       +0.039
   Clock pin slew, typical (ps)       n/a          43.1         144.2        117.8
   Static IR drop, VDD / VSS          0.41% /      0.41% /      0.64% /      0.63% /
                                      0.42%        0.42%        0.68%        0.61%
   Power (mW)                         41.5         41.9         n/a          184.3
   Flat setup / hold (ns)             n/a          n/a          +0.045 /     +0.027 /
                                                                +0.024       +0.011
   ``u_port0`` ``xb_in`` outside (ns) n/a          n/a          4.292 at the 3.953
                                                                pin
   Flat contexts missing              n/a          n/a          17           1 (hold,
                                                                             0.4 ps)
   ================================== ============ ============ ============ ============

Run coua_sdi-11's flat figures are from its own record, read on the flow's
SPEFs with every register in the budget's mean, and its 17 context misses
are counted at the pins.

10 Clean build 8
================

Commit d1ad930 changed the top's last ECO stage in two ways (integration
datasheet, section 4.4). Its budget buffers target 0.08 ns of hold outside
on the views, which keeps the views' measured optimism, so that
``u_port0``'s ``xb_out`` context no longer misses. Before routing, it also
sizes up every gate of one strength with over 0.8 ns of slew on a path
within 0.5 ns of setup, or buffers it, since in a trial the routing of the
new buffers had lengthened two of the bridge's read-data nets and taken
``u_hub.u_bridge.ack_rdata[20]`` to -0.122 ns. A trial from build 5's
databases passed flat timing in all four sessions, and build 8 was run at
that commit from 09:27:10 to 10:51:24 UTC (84 minutes 14 seconds). It is
recorded as runs sdi_port-16 and coua_sdi-19. The stages started at the
times below.

.. table:: Stages of clean build 8

   ======== ================================================================
   Start    Stage
   ======== ================================================================
   09:27:10 synthesis of both levels
   09:27:25 partition floorplan, placement (09:27:28), clock tree (09:28:32)
   09:28:55 partition detailed route
   09:38:26 partition ECO stage
   09:47:50 partition LEF and timing views, GDS; partition sign-off begins
   09:48:11 top floorplan, placement (09:48:14), clock (09:49:41)
   09:51:34 top repair, diodes and global route (``OVERFLOW PASS``)
   09:52:48 top detailed route
   10:01:40 top ECO stage
   10:06:11 partition sign-off ends, ``SIGNOFF PASS``
   10:13:38 top last ECO stage, GDS (10:20:16); top sign-off begins
   10:36:59 top sign-off ends, ``SIGNOFF PASS``; own checks
   10:45:44 flat timing, four sessions after the partition's own figures
   10:51:24 pin diode check; ``make signoff`` ends
   ======== ================================================================

Its verdict lines were::

   SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   TM2 PASS (both GDS), UTIL PASS: 53.35%, CHANNELS PASS, CLOCK SLEW PASS
   XB PASS: 1 register stage (partition), 4 register stages (top)
   SCAN PASS: port, 4 chains; top, 20 chains, 18309 flops
   XSTATE PASS: 400 clk_video cycles after reset, no unknown control output
   INPUT SLEW PASS: setup and hold met at both corners with an input slew of 0.80 ns
   PASS flat timing func slow, func fast, shift slow and shift fast
   PIN DIODES FAIL: 13 of 2876 pin nets (2051 inputs, 825 outputs) carry no diode in build/coua_sdi/7_fix.odb
   make signoff: exit 1

The last ECO stage sized up 11 gates, buffered 17 and put 461 budget
buffers at partition pins. Flat timing meets every path (setup +0.074 ns
slow, hold +0.023 ns fast) and every context fits, the tightest hold
context by +0.005 ns. The 13 pin nets without a diode are the driving
sides of the new budget buffers on ``u_port0``'s and ``u_port2``'s
``xb_out`` and link outputs: the stage moved each diode onto the net of
the partition pin beside it, which for those buffers is the receiving
partition's. The strict antenna deck on the top's final GDS, run beside
the build from 10:29:06 to 10:52:49 UTC, found no marker, so the GDS breaks
no antenna rule, but the own check's rule is not met and stays in
``signoff/pending``. The partition's database is bit for bit that of
builds 6 and 7, and the top's ``7_fix.odb`` (SHA-256 0915252cc4bc) equals
the trial's.

The table compares clean build 7 with clean build 8.

.. table:: Before and after

   ================================== ============ ============ ============ ============
   Figure                             sdi_port-15  sdi_port-16  coua_sdi-18  coua_sdi-19
   ================================== ============ ============ ============ ============
   Sign-off verdict                   PASS, 29     PASS, 29     PASS, 30     PASS, 30
   Setup WNS, slow (ns)               +0.061       +0.061       +0.115       +0.218
   Hold WNS, slow / fast (ns)         +0.200 /     +0.200 /     +0.252 /     +0.260 /
                                      +0.046       +0.046       +0.039       +0.064
   Clock pin slew, typical (ps)       43.1         43.1         117.8        117.9
   Static IR drop, VDD / VSS          0.41% /      0.41% /      0.63% /      0.63% /
                                      0.42%        0.42%        0.61%        0.61%
   Power (mW)                         41.9         41.9         184.3        184.4
   Placed cells                       27,208       27,208       25,125       25,160
   Flat setup / hold (ns)             n/a          n/a          +0.027 /     +0.074 /
                                                                +0.011       +0.023
   Flat contexts missing              n/a          n/a          1 (hold,     0
                                                                0.4 ps)
   Pin nets without a diode           n/a          n/a          0            13
   ================================== ============ ============ ============ ============

11 Clean build 9
================

Commit 813a130 adds one step to the top's last ECO stage (integration
datasheet, section 2.6). A partition output that drives a gate of the top
but has no diode on its net gets an ``sg13g2_antennanp`` beside its pin.
These are the driving pins of the budget buffers whose diodes went with
the receiving partition's net in build 8. Build 9 was run at that commit
from 11:40:38 to 13:00:39 UTC (80 minutes 1 second). It is recorded as
runs sdi_port-17 and coua_sdi-20. The stages started at the times below.

.. table:: Stages of clean build 9

   ======== ================================================================
   Start    Stage
   ======== ================================================================
   11:40:38 synthesis of both levels
   11:40:54 partition floorplan, placement (11:40:58), clock tree (11:42:00)
   11:42:23 partition detailed route
   11:51:38 partition ECO stage
   12:00:45 partition LEF and timing views, GDS; partition sign-off begins
   12:01:03 top floorplan, placement (12:01:05), clock (12:02:32)
   12:04:13 top repair, diodes and global route (``OVERFLOW PASS``)
   12:05:18 top detailed route
   12:13:08 top ECO stage
   12:17:37 partition sign-off ends, ``SIGNOFF PASS``
   12:24:50 top last ECO stage, GDS (12:32:01); top sign-off begins
   12:49:08 top sign-off ends, ``SIGNOFF PASS``; own checks
   12:57:51 flat timing, four sessions after the partition's own figures
   13:00:39 pin diode check; ``make signoff`` ends with exit 0
   ======== ================================================================

Its verdict lines were::

   SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   TM2 PASS (both GDS), UTIL PASS: 53.35%, CHANNELS PASS, CLOCK SLEW PASS
   XB PASS: 1 register stage (partition), 4 register stages (top)
   SCAN PASS: port, 4 chains; top, 20 chains, 18309 flops
   XSTATE PASS: 400 clk_video cycles after reset, no unknown control output
   INPUT SLEW PASS: setup and hold met at both corners with an input slew of 0.80 ns
   PASS flat timing func slow, func fast, shift slow and shift fast
   PIN DIODES PASS: 2876 pin nets (2051 inputs, 825 outputs) carry a diode in build/coua_sdi/7_fix.odb
   make signoff: exit 0

The last ECO stage again sized up 11 gates, buffered 17 and put 461 budget
buffers at partition pins, and then added 13 diodes at partition outputs::

   fix: 2 upsized, 0 hold buffers, 461 budget buffers
   diodes moved onto their partition pins: 174
   fix: diodes added at partition outputs: 13

Detailed routing of the stage's changes ended with 0 violations and the
antenna check with 0 net and 0 pin violations. Flat timing meets every
path (setup +0.074 ns slow, hold +0.024 ns fast), every context fits (the
tightest hold context by +0.005 ns at ``u_port0``'s ``xb_out``, and
``u_port0``'s ``xb_in`` takes 3.953 of its 4.0 ns), and the pin diode check
passes, so this is the first build in which both levels pass sign-off and
every own check passes in one run. The partition's database is bit for bit
that of builds 6 to 8 (SHA-256 b2a6394e7c39). The top's ``7_fix.odb``
(SHA-256 dfe607af8378) equals that of the trial made from build 8's
databases before the commit.

The table compares clean build 8 with clean build 9.

.. table:: Before and after

   ================================== ============ ============ ============ ============
   Figure                             sdi_port-16  sdi_port-17  coua_sdi-19  coua_sdi-20
   ================================== ============ ============ ============ ============
   Sign-off verdict                   PASS, 29     PASS, 29     PASS, 30     PASS, 30
   Setup WNS, slow (ns)               +0.061       +0.061       +0.218       +0.218
   Hold WNS, slow / fast (ns)         +0.200 /     +0.200 /     +0.260 /     +0.260 /
                                      +0.046       +0.046       +0.064       +0.064
   Clock pin slew, typical (ps)       43.1         43.1         117.9        117.9
   Static IR drop, VDD / VSS          0.41% /      0.41% /      0.63% /      0.63% /
                                      0.42%        0.42%        0.61%        0.61%
   Power (mW)                         41.9         41.9         184.4        184.4
   Placed cells                       27,208       27,208       25,160       25,174
   Cell area (um2)                    456,888      456,888      454,364      454,440
   Flat setup / hold (ns)             n/a          n/a          +0.074 /     +0.074 /
                                                                +0.023       +0.024
   Flat contexts missing              n/a          n/a          0            0
   Pin nets without a diode           n/a          n/a          13           0
   ``make signoff`` exit              1            1            1            0
   ================================== ============ ============ ============ ============

The partition contexts of build 9 in flat timing, function mode, are given
below, as ``doc/contexts_table.py`` writes them from ``build/flat``. Every
context fits its budget.

.. table:: Partition contexts in flat timing, function mode, clean build 9

   ==================================== ======== ======== ======== ======== ======
   Figure (ns)                          u_port0  u_port1  u_port2  u_port3  Budget
   ==================================== ======== ======== ======== ======== ======
   Mean register arrival, late, slow    3.399    3.375    3.327    3.428
   Mean register arrival, late, fast    1.447    1.469    1.453    1.463
   ``xb_in`` outside                    3.953    1.009    1.301    0.952    4.0
   ``xb_out`` outside                   2.367    3.019    2.251    3.877    4.0
   ``lk_*`` inputs outside, worst       2.149    1.850    2.103    1.912    4.0
   ``lk_*`` outputs outside, worst      1.893    1.649    1.803    2.226    4.0
   ``io_rx_data`` outside               2.910    2.935    2.982    2.881    3.0
   ``io_tx_data`` outside               2.850    2.826    2.779    2.879    3.0
   ``xp_tx_data`` outside               3.909    3.933    3.980    3.880    4.0
   ``xp_rx_data`` outside               3.866    3.841    3.794    3.895    4.0
   ``ft_w_i`` to ``ft_e_o``, pin to pin 0.663    0.430    0.563    0.426    1.0
   ``ft_e_i`` to ``ft_w_o``, pin to pin 0.555    0.528    0.356    0.383    1.0
   Hold outside, worst, fast            +0.005   +0.030   +0.021   +0.038   0.0
   Input slew, worst, slow              0.760    0.727    0.767    0.574    0.80
   Setup slack through the pins, slow   +0.189   +1.022   +0.794   +0.794
   Hold slack through the pins, fast    +0.036   +0.137   +0.138   +0.175
   ==================================== ======== ======== ======== ======== ======

The views' difference from flat timing by pin group, from ``make
coua_sdi-views-vs-flat`` after the build and written by
``doc/views_table.py``, is given below as the spread over the four
instances. A positive figure means that the views are optimistic.

.. table:: Views less flat, clean build 9 (ns)

   ======================== =============== ===============
   Group                    Setup, slow     Hold, fast
   ======================== =============== ===============
   ``io_rx_data``           +0.081 / +0.125 +0.032 / +0.036
   ``io_tx_data``           -0.072 / -0.024 +0.023 / +0.027
   ``xp_tx_data``           +0.081 / +0.125 +0.033 / +0.037
   ``xp_rx_data``           -0.075 / -0.026 +0.027 / +0.030
   ``xb_in``                -0.091 / +0.142 +0.053 / +0.074
   ``xb_out``               -0.091 / +0.142 +0.021 / +0.074
   ``lk_*`` inputs          +0.015 / +0.224 +0.009 / +0.066
   ``lk_*`` outputs         -0.079 / +0.124 +0.026 / +0.066
   ``ft_w_i`` to ``ft_e_o`` -0.371 / -0.142 +0.039 / +0.041
   ``ft_e_i`` to ``ft_w_o`` -0.057 / +0.030 -0.009 / +0.011
   ======================== =============== ===============

12 Clean build 10
=================

Build 10 repeated ``make signoff`` from a clean checkout of commit
798efe4, which adds to build 9's commit only records, documents, the
layout picture, the hand-off run names, comments and the emptied
``signoff/pending``, from 13:25:42 to 14:44:39 UTC (78 minutes
57 seconds). Both sign-offs passed with the same verdict lines, every own
check passed and ``make signoff`` exited 0::

   SIGNOFF PASS sdi_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   PIN DIODES PASS: 2876 pin nets (2051 inputs, 825 outputs) carry a diode in build/coua_sdi/7_fix.odb
   make signoff: exit 0

The final databases, netlists, LEF and Liberty views are bit for bit those
of build 9 (``6_final.odb`` b2a6394e7c39, ``7_fix.odb`` dfe607af8378), and
the SPEF files differ only in their ``*DATE`` line. The sign-offs wrote the
same figures to ``runs/signoff.csv``, so the build carries no run number
of its own. ``make handoff`` then ran in the build's checkout with the
committed ``HANDOFF_RUNS`` (14:44:54 to 14:50:51 UTC) and gave the same 22
files, the same 12 verdict lines as on build 9, and every checksum of
``SHA256SUMS`` but those of the GDS and SPEF files, whose headers carry
the time they were written.

13 Clean build 11
=================

Build 11 was the first ``make signoff`` of release 1.1, the design laid out
again from RTL that holds the switching-line keep-out and the hub's two
repairs, at commit ef8ba46 from 12:24 UTC. Synthesis, placement, the clock
tree and the route of the partition passed, and its last ECO session
stopped on the incremental global route of its changes::

   final_timing: nets rerouted 154
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The timing round's path pass, at a margin of 0.3 ns, had given 61 drivers
a buffer or a larger size, among them feedthrough buffers and a hold delay
cell (``runs/sdi_port-10-keep-out-layout.rst``). Commit b815649 limits the
pass to logic gates and registers, and the build was stopped.

14 Clean build 12
=================

Build 12 ran at commit b815649 from 12:43:37 to 14:03:43 UTC (80 minutes
6 seconds), on the command of section 1. It is recorded as runs
sdi_port-18 and coua_sdi-21, and both sign-offs wrote their figures to
``runs/signoff.csv``. The stage logs closed at the times below.

.. table:: Stages of clean build 12

   ======== ================================================================
   End      Stage
   ======== ================================================================
   12:43:47 synthesis of both levels
   12:45:11 partition floorplan, placement (12:44:42), clock tree
   12:53:06 partition global and detailed route
   13:02:44 partition ECO stage (antenna, slew pass, timing round)
   13:04:03 partition LEF, timing views and GDS; partition sign-off begins
   13:08:24 top floorplan, placement (13:05:47), clock tree
   13:18:26 top repair, diodes, global and detailed route
   13:31:36 top ECO stage (extraction, slew pass, timing round)
   13:38:17 top last ECO stage and GDS; top sign-off begins
   14:03:43 own checks, flat timing and pin diodes; end, exit 1
   ======== ================================================================

Its verdict lines were::

   SIGNOFF PASS sdi_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record
   TM2 PASS (both GDS), UTIL PASS: 54.20%, CHANNELS PASS, CLOCK SLEW PASS
   XB PASS: 1 register stage (partition), 4 register stages (top)
   SCAN PASS: port, 4 chains, longest 921; top, 20 chains, 18752 flops, longest 1308
   XSTATE PASS: 400 clk_video cycles after reset, no unknown control output
   INPUT SLEW PASS: setup and hold met at both corners with an input slew of 0.80 ns
   FAIL flat timing: 9 partition contexts miss in func at slow
   FAIL flat timing: 2 partition contexts miss in func at fast
   PASS flat timing shift slow
   PASS flat timing shift fast
   PIN DIODES FAIL: 1 of 2944 pin nets (2051 inputs, 893 outputs) carry no diode in build/coua_sdi/7_fix.odb
   make signoff: exit 1

The partition's lock check was not applicable, since the clean checkout
had no locked copies beside it when that sign-off began. They were linked
in before the top's sign-off, whose lock check passed. The limits files are
the locked ones, which ``signoff lock`` in the project checkout compares
(CI step ``lock``).

Both levels pass their whole sign-off. The partition closes at +0.072 ns
of setup and +0.052 ns of hold at the fast corner, and the top at
+0.148 ns and +0.074 ns. The partition's ECO stage read +0.037 ns on the
flow's own extraction. The top's last ECO stage put 697 budget buffers at
partition pins (1,042 in a working-folder trial with the partition views
of an earlier ECO version) and 81 diodes at partition outputs, and its
detailed route ended with 0 violations.

Flat timing meets every path in both modes: function mode setup +0.076 ns
at the slow corner, hold +0.166 ns slow and +0.043 ns fast. Eleven partition
contexts miss their budgets:

.. table:: Partition contexts that miss in clean build 12 (``make coua_sdi-flat``)

   ============ ============= ========== ============================================
   Corner       Instance      Group      Worst figure against the budget
   ============ ============= ========== ============================================
   slow         all four      io_rx_data setup outside 3.020 to 3.062 ns of 3.0 ns
   slow         all four      xp_tx_data setup outside 4.016 to 4.059 ns of 4.0 ns
   slow         ``u_port0``   xb_in      setup outside 4.194 ns of 4.0 ns
   fast         ``u_port1``   lk_e_up_o  hold outside -0.083 ns (bit 38)
   fast         ``u_port2``   lk_w_up_o  hold outside -0.059 ns (bit 13)
   ============ ============= ========== ============================================

The top's last stage judges the same bits through the partition views. It
read 2.950 to 2.966 ns of setup outside on ``io_rx_data[3]`` and so put no
budget buffer there, and its two rounds of budget buffers took
``u_port1``'s ``lk_e_up_o[38]`` from -0.140 ns to -0.105 ns of hold
outside. In the two worst paths, read afterwards in flat timing at the
slow corner, the top's input delay counts from the reference register
``u_hub.u_merge.g_port[3].u_buffer.g_slot[3].slot_word[21]``, whose clock
arrives at 4.07 ns against the hub's mean of 3.840 ns, and the hub's link
register ``u_hub.u_link_w.rsp_data[1]`` takes its clock at 4.09 ns, both
with the 5% late derate, while the paths themselves hold 2.02 ns of setup
(``io_rx0_data[3]`` to ``u_port0``) and 0.93 ns of hold (``u_port1``'s
response bit 1 into the hub). How much of the 0.23 ns the derate explains,
and why the contexts moved from release 1.0, was not worked out. The pin diode check found
``u_port3/clk_video`` without a diode: the clock trim put more pads in front
of that clock pin than the four buffers that the diode move follows
upstream.

Both misses stand in ``signoff/pending``. The table compares release 1.0
(clean build 9) with release 1.1 (clean build 12).

.. table:: Clean build 9 against clean build 12 (sign-off figures)

   ============================ ============= =============
   Figure                       Build 9       Build 12
   ============================ ============= =============
   Partition setup, slow        +0.061 ns     +0.072 ns
   Partition hold, fast         +0.046 ns     +0.052 ns
   Partition synthesized cells  19,863        20,282
   Partition placed cells       27,208        27,661
   Partition cell area          456,888 um2   464,149 um2
   Partition utilization        53.35%        54.20%
   Partition power              41.89 mW      42.72 mW
   Top setup, slow              +0.218 ns     +0.148 ns
   Top hold, fast               +0.064 ns     +0.074 ns
   Hub synthesized cells        13,103        14,437
   Top cell area                454,440 um2   479,154 um2
   Top power                    184.37 mW     189.16 mW
   Flat setup / hold            +0.074 /      +0.076 /
                                +0.024 ns     +0.043 ns
   Partition contexts           all fit       11 miss
   Wall time                    80 min        80 min
   ============================ ============= =============
