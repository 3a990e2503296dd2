.. ==========================================================================
.. sdi_port_eco-01-keep-out.rst  Release 1.1 partition ECO, keep-out patch
.. ==========================================================================

================================================================
sdi_port_eco run 01: switching-line keep-out as a functional ECO
================================================================

1 Run
=====

Release 1.1 adds the switching-line keep-out (interface specification,
section 5.1), the ``SWITCH`` port register and the revision field to the
partition as a functional ECO of release 1.0's routed partition database
(run sdi_port-17). The RTL change is ``eco/03-rtl-switching-line.patch``.
``make eco-synth`` synthesizes the patched copy with release 1.0's own
script, and the ECO stage (``make eco-port``, ``flow/eco/``) patches the
routed database. The trials below ran in a working build folder, each from
the same release database, with OpenROAD on fourteen threads (trial 19 on
seven).

2 Method
========

No tool computes a functional patch, so ``flow/eco/patch.py`` derives it
from two netlists. It reads release 1.0's routed database and the patched
RTL's synthesis (``build/eco/sdi_port/1_synth.v``, release 1.0's own
synthesis script) and simulates both over 32,768 random patterns, with the
same random vector on every register output, SRAM output and input port of
the same name. A register pin has changed when its vectors differ or when
its new cone reads a new register. Each changed pin gets its cone from the
new netlist, and a net of that cone is taken from the release where a
release net carries the same vector. The new flops take free sinks of
``clk_video`` leaves and join the scan chains in five groups, each in front
of the kept flop nearest to it, so that no chain changes its ends. Gates
left without a load are removed.

``flow/eco/sdi_port.tcl`` applies the edits with the release cells locked,
legalises the new cells into free sites, and sizes and buffers only the
patch (release cells and nets are held by dont_touch) on placement and
global-route estimates. ``flow/eco/sdi_port_route.tcl`` routes in detail.
From trial 20, ``flow/eco/sdi_port_repair.tcl`` then repairs on the routed
patch's own extraction with the release cells held, and routes what it
changed; from trial 21 it runs twice. ``flow/eco/sdi_port_antenna.tcl``
repairs antennas with every placed cell locked and fills. Extraction, GDS
and the three timing views follow as in release 1.0.

3 Trials
========

Each trial changed the stage for a cause read from its reports. Slack is
the flow's own extraction at the slow corner unless the row says
otherwise.

.. table:: ECO trials

   ======= ======================================== ==========================================================
   Trial   Result                                   Cause and change
   ======= ======================================== ==========================================================
   1, 2    detailed route clean, then signal 11     The repair's diodes are named ``ANTENNA_`` and a count,
           in ``RepairAntennas::setDiodeLoc``       which met release diodes once four had been removed with
                                                    their dead nets. The release diodes carry another name
                                                    while the repair runs.
   3       setup -3.468 ns, TNS -1,398 ns           All 32 new flops' ``RESET_B`` had been joined to one
                                                    reset buffer (fanout 31), since a net taken once was taken
                                                    again without its load count. Sign-off's equivalence on
                                                    this layout failed on ``u_tx_insert.u_queue.frame_seen``,
                                                    whose change needs a dozen registers at once, which the
                                                    random patterns never met. Every pin whose new cone reads
                                                    a new register now counts as changed.
   5 to 7  estimate -1.29 ns (``rsp_data[23]``)     Setup repair strung 30 rebuffer cells on a select line
                                                    driven by a held release gate. Setup repair on placement
                                                    now only sizes and swaps.
   9, 10   estimate -0.221 ns (``counter_q[94]``,   Five new loads on the release ``nor3_1`` ``_18574_`` of
           release +0.230 ns on the same estimate)  the counter clear decode. A release net now feeds the
                                                    patch through one buffer beside its driver unless a flop
                                                    or a large buffer drives it.
   8, 11   ``DRT-1231`` after the diode repair      In the session of the detailed route, the second route
                                                    found no access point on diode pins near the new diodes.
                                                    The repair has a session of its own.
   11      setup -1.927 ns (``rsp_data[24]``),      A buffer on a release net had been averaged 1.2 mm toward
           -1.777 ns (``keep_out``)                 its loads, so an ``a21oi_1`` drove 0.231 pF. The 11-bit
                                                    increment of the switching line sat in the compare's
                                                    cycle. Buffers stay at their release driver, and the RTL
                                                    registers the sum.
   12      setup -1.316 ns (``after_a[10]``)        The registered sums had been pulled to far free clock
                                                    sinks, with 0.146 pF on their last stage. A new flop over
                                                    80 um from a free sink gets a new leaf buffer.
   13      setup -1.808 ns (``after_a[10]``),       The increment still ran between the ``SWITCH`` flops and
           -1.38 ns (``rsp_data[18]``)              the transmit timing. The RTL now keeps the sum beside the
                                                    switching line, written with it, and joins the new words
                                                    to release 1.0's read mux by an OR at its output.
   16      patch session stopped (RSZ-3006)         ``repair_design`` stopped on ``port_id[0]``, whose other
                                                    loads are held release buffers. Its stop is printed and
                                                    the repair goes on, and a port net feeds the patch through
                                                    a buffer like a small gate.
   17      setup -0.730 ns (``rsp_data[4]``),       The patch's repair on its global routes had read +0.55 ns
           TNS -37.2 ns, hold +0.200 / +0.045 ns    on the same paths. Sign-off of this layout is in
                                                    ``runs/release-1.1.rst``. The patch script then stopped
                                                    taking release nets for nearly constant functions.
   18      routed: setup -2.156 ns                  The routed wires were far longer than their net's half
           (``switch_after_b[10]``), TNS -59.5 ns   perimeter: a release net that gained one isolation buffer
                                                    grew from 511 to 1,372 um, and its global route guides
                                                    already held 1,548 um. The incremental global route had
                                                    the release's layer adjustments (0.65 on Metal2) and
                                                    little room beside the routed release nets. Read on the
                                                    patched database before detailed routing, the guides of
                                                    the nets to route were 2.09 times their half perimeter,
                                                    1.84 times with 0.30, 0.10, 0.05 and 0.05 on Metal2 to
                                                    Metal5 and 1.68 times with none. The lower adjustments
                                                    (``flow/eco/start.tcl``) are taken, since with none the
                                                    detailed route had 237 violations left after 75 minutes.
   19      routed: setup -1.075 ns, TNS -29.0 ns    Same patch as trial 18 with the lower adjustments, routed
           (``switch_after_b[3]``)                  on seven threads. The worst paths now were the write
                                                    enable of ``SWITCH`` (five ``buf_1`` in a row towards its
                                                    44 flops) and 1.37 ns of new gates behind release 1.0's
                                                    read mux before ``rsp_data``, where release 1.0 has two.
                                                    A repair on the routed patch's extraction
                                                    (``flow/eco/sdi_port_repair.tcl``) that only sized and
                                                    swapped pins read -0.70 ns; its buffering stopped on
                                                    RSZ-0074, since a routed net has no global route. With
                                                    the wires of every net on a path within 0.1 ns taken off
                                                    first, so that the incremental global route routes them,
                                                    the repair buffered too and read -0.61 ns on its own
                                                    estimate, every miss then on ``rsp_data``. The RTL now
                                                    registers the revision and the ``SWITCH`` word in a
                                                    response register of their own, joined to release
                                                    1.0's by an OR after both (the link node's response
                                                    register has 4.38 ns to spare in release 1.0).
   20      final: setup -0.627 ns, TNS -1.10 ns     ``rsp_data`` met. The repair round took the routed patch
           (``switch_after_a[10]``), hold +0.200 /  from -1.021 ns to an estimate of 0.00 ns; after its
           +0.045 ns                                detailed route the final extraction read -0.627 ns on one
                                                    endpoint, the 11-bit increment of the write data (a
                                                    ripple of 16 gates behind the request data's long wire),
                                                    then -0.10 ns on the transmit queue's ``frame_carry`` and
                                                    -0.08 ns on ``counter_q[94]``, release paths that the
                                                    patch loads. The RTL now sums each switching line from
                                                    its own register one cycle after the write, and the
                                                    stage runs two repair rounds.
   21      final: setup -0.209 ns, TNS -4.97 ns     The stage as committed at a8c8633, described below.
           (``counter_q[94]``), hold +0.200 /
           +0.045 ns
   ======= ======================================== ==========================================================

4 Best trial
============

Trial 21 is the stage as committed (commit a8c8633, with the patched RTL
of that commit). The patched synthesis changes 46 register pins of release
1.0 and adds 82 registers: ``rsp_added``, the switching lines with their
enables, the sums and the transmit timing's line number and keep-out. It
holds 837 cells in the cones of the changed and new registers. The patch
added 637 cells (gates and flops taken from the patched synthesis,
isolation buffers beside release drivers, 10 new clock leaf buffers) and
removed 92 release cells, and the new flops joined four chains, each in
front of a kept flop. The patch session rerouted 879 nets. The first
repair round on the routed extraction freed 280 nets on paths within
0.1 ns and changed 12 cells, the second freed 311 and changed 5, and the
diode repair added 10 diodes. The flow's own extraction read, after each
step (``reports/*.figures``)::

   routed patch          setup -1.080 ns, TNS -18.42 ns (recovery of the new
                         sums' RESET_B -0.43 ns, switch_after_b[10] -1.08 ns)
   after repair round 1  setup -0.322 ns, TNS -1.87 ns
   after repair round 2  setup -0.209 ns, TNS -4.97 ns (final database)
   final                 hold +0.200 ns slow, +0.045 ns fast
                         27,211 cells, 463,256 um2, utilization 54.1%

Each repair round read its own result as met or nearly so (0.00 and
-0.01 ns on its estimate), and the next extraction read 0.3 and 0.2 ns
worse: the nets that it changed or freed route longer than their global
routes. The final misses are release 1.0 paths, whose cells the ECO holds. On the
counter clear decode (``counter_q[94]`` and others from
``u_link_node.req_addr_q[8]``) the path arrives 0.29 ns later than in
release 1.0 on the same extraction: its nets keep their routes (132 um
against 133 um for the net of ``_18574_``, 323 against 329 um for that of
``_18578_``) but read 7 to 17 fF more, the coupling of the patch's wires
routed beside them, and ``req_addr[8]`` drives one new load. The
``lk_w_dn_o`` outputs were not analysed in this run.

A third repair round was tried on trial 21's repaired database outside the
stage (a setup margin of 0.2 ns, only the nets of failing paths freed, the
release diodes not held): it inserted 53 buffers, the counter path stayed at
-0.20 ns on the next extraction, and release diodes that it had moved onto
new nets read -1.05 ns as path endpoints. It is not part of the stage.

The sign-off of this layout is in section 5.

5 Sign-off of the best trial
============================

Both ECO configurations ran with ``--record`` on trial 21 in the working
build folder (the rows of ``sdi_port_eco`` and ``coua_sdi_eco`` in
``runs/signoff.csv``).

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

``doc/images/sdi_port_eco.png`` (``make eco-image`` at commit 49b1596) shows trial 21's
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
targets of ``make checks-eco`` at that commit, run one by one):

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

6 Outcome
=========

The ECO was not signed off. Setup missed by 0.084 ns at sign-off on 2
endpoints and by 0.0015 ns on one output, and the slow corner's mean clock
arrival missed its goal by 2.4 ps. No clean ``make signoff`` built it.

Release 1.1 then also took two repairs of the hub, which change the top's
RTL, so both levels were laid out again by a new run from RTL that holds
the keep-out (``runs/release-1.1.rst``). The ECO's patches (``eco/``), its
stage scripts (``flow/eco/``, ``flow/eco.mk``) and its configurations
(``signoff/sdi_port_eco.toml``, ``signoff/coua_sdi_eco.toml``) stay in the
tree outside the build and CI. They run at commit 49b1596, whose
``make eco-port`` and ``make signoff-top-eco`` make the trials above from
release 1.0's databases.

The findings E2, E3, E6 and E7 of the plan's check concern this ECO. E2:
an added flop is a change of the clock tree, so the flops are listed
against ``clock_tree`` in ``[frozen]``. E3: the top's ``[frozen]`` starts
from release 1.0's final top netlist, since its database does not change.
E6: ``make signoff`` was to run the ECO after release 1.0. E7: new flops go
on free or new clock leaves, with goals on the mean clock arrival.
