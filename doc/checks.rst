.. ==========================================================================
.. checks.rst  Project checks outside the sign-off
.. ==========================================================================

===============================
Coua-SDI Project Checks
===============================

1 Scope
=======

The sign-off judges the bench, equivalence, crossings, timing and layout of
both levels. Three scripts in ``scripts/`` cover what it leaves to the
project: the reset state of a four-state simulation, the scan chains in
shift mode, and the register stages of the expansion bus. Each reads what
the flow has built, writes only under ``build/checks/``, prints one verdict
line (``XSTATE``, ``SCAN`` or ``XB``, then ``PASS`` or ``FAIL``) and exits
non-zero on a failure. A missing tool, a missing input and a netlist line
that a script cannot read are failures too.

The scripts are listed below with the time of one run on the build machine.

.. table:: Scripts

   ============================== =========================================== ==================
   Script                         Checks                                      Time
   ============================== =========================================== ==================
   ``scripts/xstate_sim.sh``      No control output is unknown after reset    10 s a target,
                                                                              30 s placed
   ``scripts/scan_shift_sim.sh``  Every chain shifts a pattern unchanged      35 s partition,
                                  after exactly its length                    6 to 10 min top
   ``scripts/count_xb_stages.py`` Four register stages from ``xb_in`` to      3 s
                                  ``xb_out`` at the top, one in a partition
   ============================== =========================================== ==================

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
   ``broken`` The failing demonstration (section 5)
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
   ``broken`` The failing demonstration (section 5)                     4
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

5 Failing demonstrations
========================

Each script was run once on a broken copy made at run time under
``build/checks/``, by the commands below. A demonstration prints
``DEMO PASS`` when the check failed as it must, and ``DEMO FAIL`` when it
did not::

   scripts/xstate_sim.sh broken
   scripts/scan_shift_sim.sh broken
   python3 scripts/count_xb_stages.py --port build/sdi_port/3_place.v --broken build/checks/xb/broken_sdi_port.v

The broken inputs and the failures that the checks printed are listed
below.

.. table:: Demonstrations

   ======================== ================================= ==================================================
   Script                   Broken input                      Check output
   ======================== ================================= ==================================================
   ``xstate_sim.sh``        Copy of ``rtl/`` without the      ``FAIL ahb_hreadyout is unknown in clk_ahb
                            reset value of ``hreadyout``      cycle 6``
   ``scan_shift_sim.sh``    Placed partition with its first   ``FAIL chain 3: 510 flops, 661 of 1293 bits
                            scan data pin tied low            wrong``, ``FAIL the chains hold 3213 flops,
                                                              the netlist 3602 scan flops``
   ``count_xb_stages.py``   Placed partition with the first   ``FAIL xb_in[5] does not reach xb_out[5] after
                            load of ``xb_in[5]`` moved to     exactly 1 register stage``, ``FAIL xb_in[6]
                            ``xb_in[6]``                      reaches xb_out[5] after 1 register stage``
   ======================== ================================= ==================================================

6 Results
=========

The current design gave the results below. Netlists are those of the
placement stage of both levels.

.. table:: Results on the current design

   ============================ ======================================================= ========
   Check                        Reading                                                 Verdict
   ============================ ======================================================= ========
   Four-state, ``rtl``          No unknown control output in 400 cycles; the three      PASS
                                reads return 5D1C_0001h, 5D10_0800h and 5D10_0803h
   Four-state, ``synth``        Same as the RTL                                         PASS
   Four-state, ``placed``       ``scan_out`` bits 2, 3, 6, 7, 10, 11, 14, 15, 17 and    FAIL
                                18 unknown in every cycle of the run
   Scan, ``port``               Chains of 901, 901, 901 and 899 flops, 3602 in all      PASS
   Scan, ``top``                16 partition chains as in the partition, hub chains of  PASS
                                1241, 1241, 1241 and 93 flops, 18,224 in all
   Expansion bus, partition     168 bits, one stage each                                PASS
   Expansion bus, top           168 bits, four stages each                              PASS
   ============================ ======================================================= ========

In function mode each ``scan_out`` shows the last flop of its chain. The
placed chains end on registers without a reset that the run never loads:
``u_link_node.far_words[176]`` and ``anc_span[0]`` in each partition, and
the library read data (``u_hub.u_library.bank_rd_data[40]``) and the audio
beat register (``aud_data[3]``) in the hub. The outputs stay unknown until
those registers are first written. The miss stays listed until each chain
ends on a register that reset clears.
