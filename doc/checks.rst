.. ==========================================================================
.. checks.rst  Project checks outside the sign-off
.. ==========================================================================

===============================
Coua-SDI Project Checks
===============================

1 Scope
=======

The sign-off judges the bench, equivalence, crossings, timing and layout of
both levels. The scripts in ``scripts/`` cover what it leaves to the
project: the reset state of a four-state simulation, the scan chains in
shift mode, the register stages of the expansion bus, the spacing of wide
TopMetal2 lines, the partition's utilization, the widths of the top's
channels and the constraints' clock slew limit. Two benches of the RTL
stand beside them: the partition's link edges at its own ports, and the
top-level bench from an all-ones start. Each reads what the flow has built
or the RTL and prints one verdict line (``XSTATE``, ``SCAN``, ``XB``,
``TM2``, ``UTIL``, ``CHANNELS``, ``CLOCK SLEW``, ``PORT LINK`` or ``BENCH
ONES``, then ``PASS`` or ``FAIL``) and
exits non-zero on a failure. A missing tool, a missing input and a netlist
line that a script cannot read are failures too. The simulations and the
bus count write under ``build/checks/`` when run from the ``Makefile`` and
under ``build/checks2/`` from ``flow/checks.mk``, as do the layout checks.
The bench from an all-ones start writes under ``build/verif/ones/``.

The scripts are listed below with the time of one run on the build machine.

.. table:: Scripts

   ======================================= =========================================== ==================
   Script                                  Checks                                      Time
   ======================================= =========================================== ==================
   ``scripts/xstate_sim.sh``               No control output is unknown after reset    10 s a target,
                                                                                       30 s placed
   ``scripts/scan_shift_sim.sh``           Every chain shifts a pattern unchanged      35 s partition,
                                           after exactly its length                    6 to 10 min top
   ``scripts/count_xb_stages.py``          Four register stages from ``xb_in`` to      3 s
                                           ``xb_out`` at the top, one in a partition
   ``scripts/check_tm2_spacing.py``        TopMetal2 lines wider than 5 um keep 5 um   2 s
                                           over a run above 50 um (TM2.bR)
   ``scripts/check_utilization.tcl``       Partition utilization within 4 points of    2 s
                                           52%
   ``scripts/check_channels.tcl``          Margins, channels and hub region of the     2 s
                                           top at their planned widths
   ``scripts/check_clock_slew_limit.sh``   No slew limit in the constraints that       under 1 s
                                           would call for a clock slew report
   ``scripts/check_overflow.sh``           No overflow on the top's last global route  under 1 s
   ``scripts/handoff_check.tcl``           The hand-off package alone is fully         7 s a session,
                                           constrained and meets timing                42 s flat
   ``scripts/check_input_slew.sh``         The final partition meets setup and hold    40 s a slew
                                           at its stated input slew
   ``scripts/flat_timing.tcl``             Both levels flat on sign-off's extraction   40 s a session
                                           meet timing, and every partition context
                                           fits its budgets
   ``scripts/views_vs_flat.tcl``           Slack through the partition pins, views     30 s a session
                                           against flat (a comparison, no verdict)
   ``scripts/hub_bench.sh``                Every run of the hub bench with its probes  4 min with its
                                           ends BENCH PASS                             build
   ``scripts/port_link_sim.sh``            Every unused link output of ``sdi_port`` is 25 s, 90 s with
                                           low, and a near port forwards the hub's     the broken copies
                                           down bundle
   ``scripts/bench_ones.sh``               Every run of the top-level bench passes     4.5 min with the
                                           from an all-ones start                      broken copy
   ======================================= =========================================== ==================

2 Four-state reset simulation
=============================

2.1 Operation
-------------

The harness ``tests/cases/xstate_tb.sv`` drives ``coua_sdi`` in Icarus
Verilog. No register is initialised, in the RTL or in the kit's models, so
every register starts unknown. ``clk_video`` (6.734 ns) and ``clk_ahb``
(10.0 ns) run from time zero. Both resets are low from the start and are
released at the minimum length that the interface specification gives in
its section on clocks and resets. ``rst_video_n`` rises at the falling edge
after the 16th ``clk_video`` edge, and ``ahb_hresetn`` with the 6th
``clk_ahb`` edge, the first that follows 4 ``clk_ahb`` and 8 ``clk_video``
edges. Every stream input (``io_rx``, ``xp_tx``, ``xb_in``) carries a
pseudo-random word from the first cycle, ``house_line`` pulses every 64
cycles, ``aud_ready`` is high, and ``scan_en``, ``test_mode`` and
``scan_in`` are low. After both resets the harness reads the hub ID and the
IDs of ports 0 and 3, so that a wait-state response passes the bridge and
both feedthroughs. The run ends 400 ``clk_video`` cycles after the resets.

Each output below is sampled at every falling edge of its clock from the
release of its reset. A failure names the output and its first bad cycle,
and a summary line gives the number of bad samples and the last one.

.. table:: Outputs checked

   ================================ =========== ==============================================
   Output                           Clock       Rule
   ================================ =========== ==============================================
   ``io_tx{p}_data``                clk_video   No X or Z; all low in the last reset cycle
   ``xp_rx{p}_data``                clk_video   No X or Z; all low in the last reset cycle
   ``aud_valid``                    clk_video   No X or Z; low in the last reset cycle
   ``aud_last``                     clk_video   No X or Z
   ``scan_out``                     clk_video   No X or Z
   ``ahb_hreadyout``, ``ahb_hresp`` clk_ahb     No X or Z
   ``ahb_hrdata``                   clk_ahb     No X or Z when an OKAY read completes
   ================================ =========== ==============================================

2.2 Running
-----------

``scripts/xstate_sim.sh [TARGET...]`` runs the targets below. Without an
argument it runs ``rtl``, and ``synth`` when the top's synthesized netlist
exists. ``XSTATE_CYCLES`` sets the run length, and ``SYNTH_NETLIST``,
``TOP_NETLIST`` and ``PORT_NETLIST`` name other netlists.

.. table:: Four-state targets

   ========== ================================================================
   Target     Design
   ========== ================================================================
   ``rtl``    The RTL of ``designs/coua_sdi.json``, its file list in order
   ``synth``  ``build/coua_sdi/1_synth.v``, with the partition's RTL in the
              four ``sdi_port`` black boxes
   ``placed`` ``build/coua_sdi/3_place.v`` with ``build/sdi_port/3_place.v``,
              scan stitched, in function mode
   ``broken`` The failing demonstration (section 10)
   ========== ================================================================

Icarus 13 rejects parts of the RTL: the constant function that returns an
unpacked array in ``sdi_anc_parse`` and the generate index in a port
select of ``sdi_port``. Yosys therefore first elaborates the RTL
(``read_slang``, ``proc``, no optimisation) into plain Verilog, and the
simulation runs on that. An ``if`` or ``case`` of the source then becomes a
multiplexer, which gives an unknown result for an unknown select where the
source would take the ``else`` branch, so the check is somewhat stricter
than a simulation of the source text.

The kit's cell models (``sg13g2_stdcell.v``, ``sg13g2_udp.v``) and its SRAM
functional models (``-DFUNCTIONAL``) are read from ``$PDK_ROOT``. A run-time
copy of the cell models gives every flop output a delay of 100 ps, because
the kit's flops switch in zero time and a flop behind a clock gate gets its
edge some delta cycles after an ungated one. OpenROAD gives some port
buffers of the placed partition (175 in the current netlist) the name of a
net of the same module, which Verilog forbids, so the netlist copies rename
those instances.

2.3 Not covered
---------------

* One reset alone, a reset in mid-traffic and random start states. The
  bench and the sign-off's gate-level runs cover those.
* ``aud_data``, ``xb_out``, the link bundles inside the top and
  ``ahb_hrdata`` outside a completed read.
* Netlists after the clock tree, which have not been run yet.

3 Scan shift simulation
=======================

3.1 Operation
-------------

The harness ``tests/cases/scan_shift_tb.sv`` holds the design in shift mode
(``scan_en`` 1, ``test_mode`` 1) with a 40 ns clock. At the top both clocks
shift in phase and both resets are held inactive. Each scan input gets its
own 31-bit LFSR sequence, driven at the falling edge. A chain of L flops
shows X on its ``scan_out`` for its first L samples, since no flop starts
defined, and then the input delayed by L edges. The harness takes L from
the first defined sample and compares every later bit with the input L
edges before. A chain passes when more bits than the longest chain holds
have come out unchanged. The chain lengths must add up to the number of
scan flops (``sg13g2_sdf*``) in the netlists, so that every scan flop is on
a chain. A ``scan_out`` that is defined before the first edge holds no flop
and fails.

3.2 Running
-----------

``scripts/scan_shift_sim.sh [TARGET...]`` runs the targets below. Without an
argument it runs ``port``, and ``top`` when the top's placed netlist
exists. ``PORT_NETLIST`` and ``TOP_NETLIST`` name other netlists, such as
those after the clock tree.

.. table:: Scan targets

   ========== ========================================================= ========
   Target     Design                                                    Chains
   ========== ========================================================= ========
   ``port``   ``build/sdi_port/3_place.v``                              4
   ``top``    ``build/coua_sdi/3_place.v``, with the partition netlist  20
              in the four ``sdi_port`` black boxes
   ``broken`` The failing demonstration (section 10)                     4
   ========== ========================================================= ========

At the top, chains 0 to 15 run from the top's pins through a partition and
back, so the top's scan wiring is checked with the partition's chain. All
four instances take the same partition netlist. Chains 16 to 18 shift on
``clk_video`` and chain 19 on ``clk_ahb``. The flop delay of section 2.2 is
used here too. The chains of the partition came out the same without it,
on its placed netlist and on its netlist after the clock tree.

3.3 Not covered
---------------

* Capture, and the test-mode bypass of resets while a reset is asserted.
* Shift timing, which is the sign-off's. Apart from the flop delay the
  simulation has no delays.
* Clock domains within a chain. Both clocks shift in phase here, so a chain
  that mixed them would still pass.

4 Expansion bus stages
======================

4.1 Operation
-------------

``scripts/count_xb_stages.py`` reads the netlists and the kit's typical
Liberty library, and at the top places the partition netlist in each
``sdi_port`` instance. From each ``xb_in[i]`` it follows every load. A cell
with one input whose Liberty function is that input (a buffer or delay
cell) or its inverse (an inverter) is passed. The data pin of a flop (the
pin that ``next_state`` selects with scan enable low) adds one stage, and
the trace goes on from the flop's outputs. A flop's scan data and scan
enable pins belong to the scan path and end that branch. Any other pin,
such as a clock, reset, gate, SRAM or unknown cell, fails the bit. Every
stage flop must be clocked from ``clk_video`` through buffers alone.

A bit passes when it reaches ``xb_out[i]`` and no other output, after
exactly four stages at the top or one in the partition, and not inverted.

4.2 Running
-----------

The partition alone and the top are checked as follows::

   python3 scripts/count_xb_stages.py --port build/sdi_port/3_place.v
   python3 scripts/count_xb_stages.py --top build/coua_sdi/3_place.v --port build/sdi_port/3_place.v

4.3 Not covered
---------------

* Nets with several drivers, and logic inside macros.
* Timing of the stages, which is the sign-off's.
* A bus that is right in the netlist and wrong in the layout, which is for
  LVS.

5 TopMetal2 wide-line spacing
=============================

5.1 Operation
-------------

``scripts/check_tm2_spacing.py`` reads a GDS with KLayout's Python module
and holds it to the kit's rule TM2.bR: TopMetal2 lines keep 5 um from each
other where one of them is wider than 5 um and both run side by side for
more than 50 um. It takes the figures from the kit's rule table (``TM2_bR``,
``TM2_bR_w``, ``TM2_bR_cr``) and follows the derivation in the TopMetal2
table (5.25) of the kit's KLayout deck. TopMetal2 is layer 134/0 in the
kit's layer map, and the inductor marker, inside which the rule does not
apply, is layer 27/0. The wide part of the merged TopMetal2 is what
survives a shrink and regrow by 2.5 um outside the inductor marker. Every
TopMetal2 edge is then measured against the edges of that wide part for a
Euclidean distance below 5 um and a projected run of at least 50.001 um.

One step differs from the deck. The measurement is unshielded, because the
wide part lies exactly on its own line's edges, and in the deck's shielded
check those edges hide the neighbouring line. The deck as installed
therefore flags a narrow line beside a wide one, but never two wide lines,
which is the case of two supply straps. Run on the broken copy of section
10 with only its TopMetal2 table, the deck gave one TM2.bR marker, at the
pair of a 10-um and a 3-um line, and none at the two 10-um lines 3 um apart.
Unshielded, a line can also be measured past a short line between them, so
the check is somewhat stricter than the rule's text.

The script prints the number of TopMetal2 polygons and of wide ones and up
to ten markers, and writes every marker into a KLayout marker database.
``--min-shapes`` gives the fewest TopMetal2 polygons that the layout must
contain. It is 1 for the top, whose grid is on TopMetal2, and 0 for the
partition, which has no TopMetal2.

5.2 Running
-----------

The targets in ``flow/checks.mk`` run the script on the final GDS of each
level. ``TOP_FINAL`` names the top's final views without their extension
(default ``build/coua_sdi/6_final``).

.. table:: TopMetal2 targets

   ================== ========================================== ======================================
   Target             GDS                                        Markers
   ================== ========================================== ======================================
   ``check-tm2-port`` ``build/sdi_port/6_final.gds``             ``build/checks2/tm2/sdi_port.lyrdb``
   ``check-tm2-top``  ``$(TOP_FINAL).gds``, cell ``coua_sdi``    ``build/checks2/tm2/coua_sdi.lyrdb``
   ================== ========================================== ======================================

5.3 Not covered
---------------

* The other TopMetal2 rules, which the sign-off's deck checks.
* TopMetal2 inside an inductor marker, where the rule does not apply. The
  design has no such marker.

6 Partition utilization
=======================

6.1 Operation
-------------

``scripts/check_utilization.tcl`` reads the partition's database in
OpenROAD and computes its utilization as the specification defines it: the
standard-cell area over the core area less the SRAM area. Each instance is
classed by the LEF class of its master. Class CORE SPACER holds both fill
and decap in the kit and is not counted. Antenna diodes (CORE ANTENNACELL)
and tie cells are standard cells and count. The floorplan check of the
placed partition leaves the diodes out, a difference of 0.37 points on the
routed partition.

The check fails when any of the rules below is broken.

.. table:: Utilization rules

   ============================== ==========================================
   Figure                         Rule
   ============================== ==========================================
   Utilization                    52% within 4 points, the band of the
                                  placed partition's floorplan check
   Outline                        1010 x 1150 um
   SRAMs                          Three, each inside the core
   Master classes                 Core, tie, antenna, spacer, tap or block
   ============================== ==========================================

6.2 Running
-----------

``make check-utilization`` reads ``build/sdi_port/6_final.odb``.
``PORT_DB`` names another database.

7 Top channels
==============

7.1 Operation
-------------

``scripts/check_channels.tcl`` reads the top's database in OpenROAD and
measures the widths between the outlines of the four partition instances
and the die edge. Each width must lie within 0.96 um (two sites) of the
floorplan's figure, because the floorplan snaps every origin to the site
grid or the Metal1 pitch. The plain channels and margins must also be at
most 30 um wide, the specification's limit. The widths are listed below.

.. table:: Channel widths

   =================== ============================ ===============
   Width               Between                      Figure
   =================== ============================ ===============
   West margin         die edge and ``u_port0``     20 um
   Channel             ``u_port0`` and ``u_port1``  20 um
   Hub region          ``u_port1`` and ``u_port2``  960 um
   Channel             ``u_port2`` and ``u_port3``  20 um
   East margin         ``u_port3`` and die edge     20 um
   South channel       die edge and partitions      30 um
   Partition           outline                      1010 x 1150 um
   =================== ============================ ===============

The four partitions must also stand on one row with one width. The outline
and the north margin are printed and not judged.

7.2 Running
-----------

``make check-channels`` reads ``$(TOP_FINAL).odb``. ``TOP_DB`` names
another database when the script is run alone.

8 Clock slew
============

The constraints set no slew limit, so no report of the slew at each pin of
the clock trees is made. This command finds no line:

::

   grep -n set_max_transition constraints/*.sdc

The clock trees are then held to the Liberty limits by the sign-off's slew
check, like every other net. ``scripts/check_clock_slew_limit.sh`` keeps
that true. It fails on any ``set_max_transition`` in the constraint files
that it is given, with ``-clock_path`` or without, since both forms bound
the clock pins. ``make check-clock-slew-limit`` runs it on every file in
``constraints/``. If such a limit is ever set, the slew must be reported at
every buffer, gate, multiplexer and clock pin of the trees, at each corner
and mode, from the final database and its SPEF, before this check is
changed.

9 Final netlists
================

The simulations and the bus count of sections 2 to 4 take their netlists
from environment variables, so ``flow/checks.mk`` runs them on the final
netlists of both levels. The partition's is ``build/sdi_port/6_final.v``
and the top's ``$(TOP_FINAL).v``. Their targets are listed below.

.. table:: Final netlist targets

   ========================== ========================================= ==================================
   Target                     Run                                       Output
   ========================== ========================================= ==================================
   ``check-xb-final-port``    ``count_xb_stages.py --port``             standard output
   ``check-xb-final-top``     ``count_xb_stages.py --top --port``       standard output
   ``check-scan-final-port``  ``scan_shift_sim.sh port``                ``build/checks2/scan_final``
   ``check-scan-final-top``   ``scan_shift_sim.sh top``                 ``build/checks2/scan_final``
   ``check-xstate-final``     ``xstate_sim.sh placed``                  ``build/checks2/xstate_final``
   ========================== ========================================= ==================================

``make -k checks-final`` runs every check target of ``flow/checks.mk``. A
target whose input does not exist fails.

The final partition netlist contains 581 antenna diodes
(``sg13g2_antennanp``), which have one input and no output. The bus count
passes them, and before it did, it failed 163 of the 168 bits on
``enters pin A of sg13g2_antennanp`` although every bit reached ``xb_out``
after one stage.

10 Failing demonstrations
=========================

Each script was run once on a broken copy made at run time under
``build/checks/`` or ``build/checks2/``, by the commands below. A
demonstration prints ``DEMO PASS`` when the check failed as it must, and
``DEMO FAIL`` when it did not. The demonstrations of the layout checks
pass only when the check fails on the fault that was put in, whatever else
it finds::

   scripts/xstate_sim.sh broken
   scripts/scan_shift_sim.sh broken
   scripts/port_link_sim.sh broken
   scripts/bench_ones.sh broken
   python3 scripts/count_xb_stages.py --port build/sdi_port/3_place.v --broken build/checks/xb/broken_sdi_port.v
   make checks-demo-tm2
   make checks-demo-utilization
   make checks-demo-channels
   make checks-demo-clock-slew-limit
   make checks-demo-input-slew

``make checks-demo-layout`` runs the four layout demonstrations, from
``checks-demo-tm2`` to ``checks-demo-clock-slew-limit``.

The broken inputs and the failures that the checks printed are listed
below.

.. table:: Demonstrations

   ============================== ================================= ==================================================
   Script                         Broken input                      Check output
   ============================== ================================= ==================================================
   ``xstate_sim.sh``              Copy of ``rtl/`` without the      ``FAIL ahb_hreadyout is unknown in clk_ahb
                                  reset value of ``hreadyout``      cycle 6``
   ``port_link_sim.sh``           Four copies of ``rtl/`` with one  ``FAIL cycle 1: unused output u_port0 lk_w_dn_o
                                  line of the link node changed     is 3ffffffffffffffffffffff, not low`` and the
                                  each (verification plan, section  three failures listed there
                                  11.1)
   ``bench_ones.sh``              Copy of ``rtl/`` whose link node  ``ERROR [6275] port 3 lost 2 packets ahead of
                                  forwards bit 0 of the credit      Y DID e6 SDID 01 DC 24 line 6`` in the workload
                                  count alone                       run
   ``scan_shift_sim.sh``          Placed partition with its first   ``FAIL chain 3: 510 flops, 661 of 1293 bits
                                  scan data pin tied low            wrong``, ``FAIL the chains hold 3213 flops,
                                                                    the netlist 3602 scan flops``
   ``count_xb_stages.py``         Placed partition with the first   ``FAIL xb_in[5] does not reach xb_out[5] after
                                  load of ``xb_in[5]`` moved to     exactly 1 register stage``, ``FAIL xb_in[6]
                                  ``xb_in[6]``                      reaches xb_out[5] after 1 register stage``
   ``check_tm2_spacing.py``       Final partition GDS with five     ``FAIL TM2.bR 3.000 um at (30.000, 20.000) to
                                  pairs of TopMetal2 lines, 100 um  (33.000, 120.000)`` and ``FAIL TM2.bR 3.000 um
                                  long unless stated: two 10-um     at (80.000, 20.000) to (83.000, 120.000)``, the
                                  lines 3 um apart, a 10-um and a   two bad pairs, and no marker at the other three
                                  3-um line 3 um apart, and at the
                                  limits two 10-um lines 5 um
                                  apart, two 10-um lines 3 um
                                  apart over 50 um, and two 5-um
                                  lines 3 um apart
   ``check_utilization.tcl``      Final partition database with     ``FAIL utilization 69.12% is more than 4 points
                                  2,000 ``sg13g2_sdfrbp_1`` added   off 52%``
   ``check_channels.tcl``         Placed top database with          ``FAIL channel_01 35.56 um (20)``, ``FAIL
                                  ``u_port1`` moved 15 um east      channel_01 35.56 um is wider than 30 um``
   ``check_clock_slew_limit.sh``  Partition function constraints    ``FAIL slew limit: build/checks2/slew/broken_
                                  with one line appended,           sdi_port.func.sdc:99:set_max_transition 0.5
                                  ``set_max_transition 0.5          -clock_path [all_clocks]``
                                  -clock_path [all_clocks]``
   ============================== ================================= ==================================================

The kit's KLayout deck, run with its TopMetal2 table alone on the same
broken GDS, flagged only the pair of a 10-um and a 3-um line (section 5.1).

11 Results
==========

The checks on the placement netlists of both levels gave the results
below. ``make signoff`` does not run them, so they were not run on clean
build 3, and the rows are those of runs sdi_port-08 and coua_sdi-11.

.. table:: Results on the current design

   ============================ ======================================================= ========
   Check                        Reading                                                 Verdict
   ============================ ======================================================= ========
   Four-state, ``rtl``          No unknown control output in 400 cycles; the three      PASS
                                reads return 5D1C_0001h, 5D10_0800h and 5D10_0803h
   Four-state, ``synth``        Same as the RTL                                         PASS
   Four-state, ``placed``       ``scan_out`` bits 16 to 18, the hub's chains, unknown   FAIL
                                in every cycle of the run; bits 0 to 15 known
   Scan, ``port``               Chains of 901, 901, 901 and 899 flops, 3602 in all      PASS
   Scan, ``top``                16 partition chains as in the partition, hub chains of  PASS
                                1241, 1241, 1241 and 93 flops, 18,224 in all
   Expansion bus, partition     168 bits, one stage each                                PASS
   Expansion bus, top           168 bits, four stages each                              PASS
   ============================ ======================================================= ========

In function mode each ``scan_out`` shows the last flop of its chain. The
partition's placement stage moves a register that reset clears to the end
of each chain that the planner ended on one without a reset. The
partition's chains of run sdi_port-08 end on ``u_rx_check.event_line[1]``,
``u_regs.counter_q[239]``, ``u_link_node.next_udw[1]`` and
``u_anc_parse.anc_data_valid[0]``, so its outputs are known from reset.
The hub's chains still end on registers without a reset that the run never
loads, such as the library read data
(``u_hub.u_library.bank_rd_data[40]``) and the audio beat register
(``aud_data[3]``), whose outputs stay unknown until those registers are
first written. The miss stays listed until each hub chain ends on a
register that reset clears. The reading above is that of the top's final
netlist of run coua_sdi-11 with the placed partition of run sdi_port-08.

``make signoff`` runs the checks of ``flow/checks.mk`` (``checks-final``)
on the final views of both levels after both sign-offs. In clean build 3
(runs sdi_port-12 and coua_sdi-13, ``build/sdi_port/6_final`` and
``build/coua_sdi/7_fix``) they gave the results below.

.. table:: Results on the final views (clean build 3)

   ============================== ===================================================== ========
   Check                          Reading                                               Verdict
   ============================== ===================================================== ========
   TM2.bR, partition              No TopMetal2 in the GDS                               PASS
   TM2.bR, top                    96 TopMetal2 polygons, none wider than 5 um           PASS
   Utilization, partition         53.35% (453,635 um2 of cells and 3,233 um2 of         PASS
                                  diodes over 856,413 um2), 52.97% without diodes
   Channels, top                  Outline 5082.24 x 1199.94 um, north margin 20.12 um   PASS
   Clock slew limit               No ``set_max_transition`` in the four constraint      PASS
                                  files
   Expansion bus, partition       168 bits, one stage each                              PASS
   Expansion bus, top             168 bits, four stages each                            PASS
   Scan, partition                Chains of 901, 901, 901 and 899 flops, 3602 in all    PASS
   Scan, top                      16 partition chains as in the partition, hub chains   PASS
                                  of 1270, 1270, 1268 and 93 flops, 18,309 in all
   Four-state, top                No unknown control output in 400 cycles after reset;  PASS
                                  reads return 5D1C_0001h, 5D10_0800h and 5D10_0803h
   Input slew, partition          Setup -0.031 ns slow on ``lk_e_dn_i``, hold           FAIL
                                  +0.067 ns fast at 0.80 ns (section 14)
   ============================== ===================================================== ========

Every chain of both levels now ends on a register that reset clears, so
the four-state miss of runs sdi_port-08 and coua_sdi-11 on ``scan_out``
bits 16 to 18 is gone. The input slew check is the only own check that
fails on clean build 3.

12 Hand-off package
===================

``scripts/handoff_check.tcl`` times the package that ``make handoff``
writes under ``build/handoff``, one OpenSTA session for each level
(``sdi_port``, ``coua_sdi`` on the partition's Liberty view, ``flat``),
mode and corner (slow and fast), and prints ``HANDOFF CHECK PASS`` or
``HANDOFF CHECK FAIL`` with the worst setup and hold slack. It reads only
the package and the kit's Liberty files. A missing file, an SDC that reads
another file, a warning while the views, netlists, SPEFs or SDC are read, a
loaded net without parasitics, an unconstrained endpoint, a stopped session
and a negative slack are failures. ``make handoff-check`` runs it again on
the package as it stands, and ``make handoff-demo`` runs it on seven broken
copies, each of which must fail (``HANDOFF DEMO PASS``). The conditions,
the results against sign-off and the broken copies are given in section 5.7
of the integration datasheet.

``make signoff`` does not gather or check the package, so it was not run
on clean build 3. On the signed-off databases of runs sdi_port-07 and
coua_sdi-11, 10 of the 12 sessions passed. Both flat sessions
at the fast corner fail with a hold slack of -0.022 ns on ``u_port0``'s
``xb_in`` station flops, with the kit's standard-cell library. With
``CHECK_CELL_DIR`` set to the flow platform's copy, which sign-off reads,
the same sessions pass with +0.022 ns.

13 Flat timing
==============

13.1 Operation
--------------

``scripts/flat_timing.tcl`` times the top in OpenSTA with the partition's
netlist in all four instances, one mode and corner a session. It reads each
level's ``layout/final.v`` and ``parasitics/<corner>.spef`` from its own
sign-off run (``build/signoff/coua_sdi`` and ``build/signoff/sdi_port``),
the partition's SPEF once for each instance (``read_spef -path``), and the
top's committed SDC of the mode with the trees propagated. The top's port
budgets count from the hub's registers alone, as at sign-off, so the SDC
is read from a run-time copy in which a procedure of the script stands in
for ``at_mean_arrival``. The partition contexts are counted as section 4.4
of the integration datasheet gives them.

A budget is a delay at the input of the ``sg13g2_buf_4`` that the
partition's constraints name as the driver of each data input, so the
partition's own timing puts that driver's delay into the pin's wire on top
of the budget. Before the flat sessions,
``scripts/partition_pin_figures.tcl`` times the partition alone, on its
sign-off netlist and SPEF of the corner under its function constraints, and
writes the figure of every boundary bit as flat timing counts it
(``partition_pins_CORNER.tsv``). In function mode each context figure is
the budget plus the flat figure less the partition's own figure at the same
bit, so that a context fits exactly when no bit arrives later (setup) or
earlier (hold) than in the partition's own sign-off timing. The summary
keeps the flat figures at the pins beside them. ``FLAT_CONTEXT_AT_PIN=1``
keeps the figures at the pins, for the targets without extraction and for
the views comparison, which reads slack only.

A session fails on any of the conditions below, and it writes its tables
before it fails on a context.

* An input file is missing, or the netlists do not link into all four
  instances.
* A driver of a net with a load has no parasitics. Outputs that drive no
  net (dummy clock loads, unused SRAM outputs) are listed by
  ``report_parasitic_annotation`` but are not counted.
* ``check_setup`` finds an unconstrained endpoint.
* Setup or hold slack is negative.
* A context misses: setup outside time over its budget (function mode,
  slow corner), hold outside time below zero (function mode, fast corner),
  input slew over the limit (function mode, slow corner), or negative slack
  through the group's pins (every session).
* In function mode, the partition's pin figures are missing, hold an
  unparsed line, or give no figure for a bit that has one flat.
* The partition's slow view holds no ``max_transition``, where the target
  asks for it. Without it the script falls back on the stated 0.80 ns of
  ``flow/sdi_port/input_slew.tcl``.
* The session stops before its verdict line (``PASS flat timing``).

Each session writes, under its output folder, the paths
(``MODE_CORNER.rpt``), the contexts table (``contexts_MODE_CORNER.rst``),
its summary with every miss (``contexts_MODE_CORNER.txt``) and the slack
through each pin group (``boundary_MODE_CORNER.tsv``).
``scripts/views_vs_flat.tcl`` reads the top's netlist and SPEF with the
partition's Liberty view of the corner, as sign-off does, and writes the
worst slack through each pin group against that file
(``views_vs_flat_MODE_CORNER.rst``). It fails only on a missing input, a
netlist that does not link or a stopped session.

13.2 Running
------------

The targets of ``flow/flat.mk`` are listed below. Each session runs on core
14 (``FLAT_CORES``). ``FLAT_CELL_DIR`` names another copy of the standard
cells' Liberty files, and ``FLAT_TOP_RUN`` and ``FLAT_PORT_RUN`` other
sign-off folders.

.. table:: Flat timing targets

   ============================ ============================================ =====================
   Target                       Sessions                                     Output
   ============================ ============================================ =====================
   ``coua_sdi-flat``            Both modes at both corners, kit library,     ``build/flat``
                                slew limit required in the slow view
   ``coua_sdi-views-vs-flat``   Function mode at both corners, flat and      ``build/flat/views``
                                views, sign-off's library
   ``coua_sdi-flat-flow``       The flow's own final databases and SPEFs     ``build/flat/flow``
   ``coua_sdi-flat-placed``     Placed netlists, no parasitics, ideal clocks ``build/flat/placed``
   ``coua_sdi-flat-clocked``    Clocked netlists, no parasitics              ``build/flat/clocked``
   ============================ ============================================ =====================

13.3 Failing demonstrations and results
---------------------------------------

The script was seen to fail on a missing partition SPEF
(``PORT_SPEF=build/flat3/demo/no_such.spef``, ``FAIL flat timing:
build/flat3/demo/no_such.spef does not exist``) and on the signed-off
partition view, which has no ``max_transition`` (``FAIL flat timing:
build/flat3/sdi_port/abstract/sdi_port_slow.lib holds no max_transition``).
A copy of the partition's fast SPEF without its first net gave ``FAIL flat
timing: 4 nets have no parasitics, such as u_port0/_20689_/Y``, one for
each instance.
A copy of the partition's own figures without its tab separators gave
``FAIL flat timing: unparsed line in .../partition_pins_slow.tsv: xb_in[3]
4.0 garbage``, and a missing one ``FAIL flat timing:
.../partition_pins_slow.tsv does not exist``. ``scripts/partition_pin_figures.tcl``
failed on a missing SPEF (``FAIL partition pin figures: /nonexistent/x.spef
does not exist``).

``make signoff`` runs ``make coua_sdi-flat`` after both sign-offs. On
clean build 9 (runs sdi_port-17 and coua_sdi-20) the sessions gave the
results below, with the kit's library, against those of clean build 8
(runs sdi_port-16 and coua_sdi-19).

.. table:: Flat timing on the signed-off databases

   ========== ============ =========== ======== ======================= ===========================
   Session    Setup (ns)   Hold (ns)   Misses   Verdict, clean build 9  Before, clean build 8
   ========== ============ =========== ======== ======================= ===========================
   func slow  +0.074       +0.214      0        PASS                    PASS, +0.074 / +0.214
   func fast  +1.539       +0.024      0        PASS                    PASS, +1.538 / +0.023
   shift slow +5.538       +0.214      0        PASS                    PASS, +5.538 / +0.214
   shift fast +6.306       +0.024      0        PASS                    PASS, +6.306 / +0.023
   ========== ============ =========== ======== ======================= ===========================

No session misses an input slew at 0.80 ns, and every slack is positive.
The contexts are described in section 4.4 of the integration datasheet.

13.4 Not covered
----------------

* The input slew is read at the partition's first leaf pin on each
  boundary net, since the timer keeps none at a hierarchical pin.
* The feedthroughs have no hold budget, since the partition bounds them
  from pin to pin only.
* The typical corner, and budgets in shift mode, which are not judged.
* The library difference: the flow and the partition's views use the kit's
  standard cells and sign-off the flow platform's older copy. On run
  coua_sdi-11 flat hold at the fast corner was -0.021 ns with the first and
  +0.023 ns with the second. On clean build 9 the hand-off check's flat
  sessions are given in section 5.7.3 of the integration datasheet.

14 Partition input slew
=======================

14.1 Operation
--------------

The partition is closed for an input slew of 0.80 ns at every data input
(every input but ``clk_video``) and at every corner. The figure is set once,
in ``flow/sdi_port/input_slew.tcl``. The timing views carry it as the
``max_transition`` of each of their 640 data input pins, so the top's
timer reports a slower edge at a partition pin, and the ECO stage repairs
setup at that slew as well as with the sign-off driver. The sign-off
constraints keep the specification's ``sg13g2_buf_4`` driver and 10 fF
load.

``scripts/check_input_slew.sh`` times the final partition in OpenSTA
(``build/sdi_port/6_final.odb`` with the flow's corner extraction
``6_final_slow.spef`` and ``6_final_fast.spef``) in function mode with
``scan_en`` held low, as sign-off reads it. It reads a run-time copy of the
function constraints without the data inputs' driving cell, since a driving
cell wins over ``set_input_transition``, and then sets the stated slew on
every data input. It prints the worst setup and hold slack of the whole
partition and of each input group at the slow and fast corners. It fails
when any of these holds:

* An input file is missing, or the driver line is not found in the
  constraints.
* The largest slew at a data input is not the stated one, which shows that
  the stated slew did not take effect.
* A corner gives no setup or no hold slack, or a slack cannot be read.
* Any slack is negative.

``INPUT_SLEW=buf_4`` times the same database with the sign-off driver,
for a comparison.

14.2 Running
------------

``make check-input-slew-port`` runs it on the final partition and writes
under ``build/checks2/input_slew``. ``PORT_DB``, ``PORT_SPEF`` (the SPEF
name without its corner ending) and ``INPUT_SLEW`` name other inputs.
``make checks-demo-input-slew`` runs it at 3.0 ns and with a missing SPEF,
and passes only when both runs fail.

14.3 Results
------------

On clean build 3 (run sdi_port-12) the check fails at 0.80 ns with two
misses, the partition and its ``lk_e_dn_i`` group at the slow corner::

   INPUT SLEW FAIL: 2 misses at an input slew of 0.80 ns

The partition's sign-off, which keeps the ``sg13g2_buf_4`` driver, passes
on the same database with +0.061 ns of setup. The worst slack of each
input group at 0.80 ns is given below.

.. table:: Input group slack of run sdi_port-12 at 0.80 ns (ns)

   ============== ========== ========= ========== =========
   Group          Setup slow Hold slow Setup fast Hold fast
   ============== ========== ========= ========== =========
   ``io_rx_data`` +1.838     +0.855    +2.761     +0.362
   ``xp_tx_data`` +0.827     +0.829    +1.759     +0.352
   ``xb_in``      +0.074     +0.367    +1.505     +0.125
   ``lk_w_up_i``  +0.297     +0.456    +1.655     +0.165
   ``lk_w_dn_i``  +0.066     +0.448    +1.565     +0.165
   ``lk_e_up_i``  +0.206     +0.483    +1.612     +0.174
   ``lk_e_dn_i``  -0.031     +0.493    +1.471     +0.178
   ``ft_w_i``     +0.206     +0.322    +0.478     +0.121
   ``ft_e_i``     +0.065     +0.355    +0.434     +0.133
   ``port_id``    +0.081     none      +1.565     none
   ``scan_in``    +1.313     +0.529    +2.608     +0.218
   Partition      -0.031     +0.304    +0.434     +0.067
   ============== ========== ========= ========== =========

The miss stays listed until the partition is closed again at 0.80 ns. At
0.30 ns the check passed on run sdi_port-08 (setup +0.007 ns, hold
+0.084 ns). On that partition the 3.0-ns demonstration failed on eight
groups at the slow corner, such as ``lk_w_dn_i setup slack -0.456 ns at the
slow corner``, and the missing SPEF on ``missing
build/checks2/input_slew/missing_slow.spef``.

14.4 Not covered
----------------

* The typical corner and shift mode.
* The slew is ideal at the pin, without a driver's resistance, so the
  delay of a long input wire inside the partition (``xb_in`` and the
  feedthroughs cross the SRAM stack) is shorter than with the sign-off
  driver. Both drivers are therefore timed.

15 Partition pin diodes
=======================

``flow/coua_sdi/pin_diodes.tcl`` (``make coua_sdi-pin-diodes``) reads the
top's final database and the partition's final netlist. Every untied
partition input that leads to a gate must carry an antenna diode on its
own net, and every partition output that drives a top gate must carry one
too. The check fails on a missing input file, on a missing partition
instance and on any pin net without a diode, which it lists. The rules are
given in section 2.6 of the integration datasheet.

On run coua_sdi-11 it failed on the 8 hold buffers that the last ECO stage
put in front of ``u_port2``'s ``lk_w_dn_i`` pins after the diodes. On clean
builds 3 to 7, where ``make signoff`` runs it last, it passed::

   PIN DIODES PASS: 2863 pin nets (2051 inputs, 812 outputs) carry a diode in build/coua_sdi/7_fix.odb

On clean build 8 it failed on 13 partition output nets that the last ECO
stage's new budget buffers load (integration datasheet, section 2.6)::

   PIN DIODES FAIL: 13 of 2876 pin nets (2051 inputs, 825 outputs) carry no diode in build/coua_sdi/7_fix.odb

The stage now places a diode at each such output, and on clean build 9 the
check passes::

   PIN DIODES PASS: 2876 pin nets (2051 inputs, 825 outputs) carry a diode in build/coua_sdi/7_fix.odb

16 Global route overflow
========================

``scripts/check_overflow.sh`` reads the log of the top's global route stage
(``5_1_grt``) after the stage has run, and the stage is not recorded as
built unless it passes. The last congestion table in the log must give a
total overflow of zero. The router writes its congestion report file only
for some of its routes, so the table in the log is the figure that is
read. A missing log or a log without a congestion table fails.

On a trial build of the top with the partition views of this release,
before the xb_in port nets were kept from hold repair, the last table gave 58 overflows, and
the check failed on that log::

   OVERFLOW FAIL: 58 overflows on the last global route in grt_overflow_bad.log

On the stage log of clean build 3 (run coua_sdi-13) it passes.

17 Hub bench with probes
========================

17.1 Operation
--------------

``scripts/hub_bench.sh`` builds the hub bench with ``HUB_PROBES`` through
``BENCH=hub tb/run.sh`` and judges the log of every run listed in
``tb/hub_plusargs.txt``. A run passes when its last line is BENCH PASS and
no line reads BENCH FAIL. A failed build, a missing log or an empty run list
fails the script. CI runs it as step ``hub_probes``, since the probes reach
inside the design and sign-off's bench may not (verification plan,
section 9.1). ``--check-only`` judges the logs already in the output folder.

17.2 Seen to fail
-----------------

On a copy of a passing output folder with the last line of the
``reset_capture`` log set to BENCH FAIL, ``--check-only`` printed ``FAIL hub
bench test=reset_capture: BENCH FAIL`` and exited 1, and with the
``sched_burst`` log removed as well it printed ``FAIL hub bench
test=sched_burst: no log``. The bench itself failed both runs on the RTL
before the hub's repairs (verification plan, sections 9 and 10).

18 Partition link bench
=======================

18.1 Operation
--------------

``scripts/port_link_sim.sh`` builds ``tests/cases/sdi_port_link_tb.sv``
with the partition's RTL files of ``designs/sdi_port.json`` in Verilator
and runs it (verification plan, section 11.1). Target ``rtl`` builds it
with ``FILTER_ENTRIES`` 8 and 32 and runs each build from seeds 1 and 2. A
run passes when it exits 0, its last line reads PORT LINK PASS and no line
starts with FAIL. A failed build, a missing input, a run of over 300 s and
a run without a verdict fail the script. Target ``broken`` builds four
run-time copies of the RTL under ``build/checks/port_link/``, each with
one line of ``rtl/sdi_link_node.sv`` changed, and passes only when each
copy fails with the message that its fault must give. A copy whose line
no longer reads as expected fails the script. CI runs both targets as step
``port_link``.

18.2 Seen to fail
-----------------

The four copies of target ``broken`` failed as the verification plan,
section 11.1, lists, and the script printed ``PORT LINK DEMO PASS`` for
each.

19 Bench from an all-ones start
===============================

19.1 Operation
--------------

``scripts/bench_ones.sh`` builds the top-level bench through ``tb/run.sh``
with ``BENCH_START=ones`` and ``BENCH_FAST_BUILD=1``, which start every run
from ``+verilator+rand+reset+1`` and compile the model without
optimization, and judges the log of every run of ``tb/plusargs.txt`` as
``scripts/hub_bench.sh`` does (verification plan, section 11.2). Target
``broken`` builds a run-time copy of ``rtl/``, ``tb/`` and ``model/`` whose
link node forwards only bit 0 of the credit count, runs the workload run
there, and passes only when that run fails. Both targets build side by
side. A failed build, a missing log, an empty run list and a copy whose
line no longer reads as expected fail the script. CI runs both targets as
step ``bench_ones``, so that each CI run shows the all-ones start reaching
the design.

19.2 Seen to fail
-----------------

Target ``broken`` failed the workload run with ``ERROR [6275] port 3 lost 2
packets ahead of Y DID e6 SDID 01 DC 24 line 6`` and printed ``BENCH ONES
DEMO PASS``.
