.. ==========================================================================
.. specification.rst  Coua-SDI architecture, floorplan and clocking
.. ==========================================================================

==================================
Coua-SDI Subsystem Specification
==================================

1 Design
========

Coua-SDI is a four-port 3G-SDI Level A ancillary extract-and-insert
subsystem for a broadcast router I/O chip, built in IHP SG13G2 for a
148.5 MHz video clock. The chip carries sixteen ports in four copies of the
subsystem. Each port receives a deserialized 20-bit stream from the I/O ring,
descrambles and word-aligns it, checks its line numbers and CRCs, extracts
filtered ancillary packets into SRAM FIFOs and passes the aligned video on to
the crosspoint. On transmit it marks filtered packets deleted, inserts queued
packets into free ancillary space, rebuilds checksums and line CRCs, and
scrambles. The hub holds the AHB-Lite slave, merges the four extracted
streams into one 64-bit audio stream, schedules insertion from a packet
library and broadcasts the house line and frame strobes.

The design has two levels. The partition ``sdi_port`` is hardened once and
placed four times in orientation R0, as ``u_port0`` to ``u_port3`` from west
to east. The top ``coua_sdi`` holds the hub logic (``u_hub``, module
``sdi_hub``), the four partitions and the wiring between them. The hub sits
between ``u_port1`` and ``u_port2``. The partitions are identical, and the
strap ``port_id[1:0]`` tells each one which edge faces the hub and whether
it forwards traffic for a far neighbour. Ports, registers and formats are
given in the interface specification.

2 Partition
===========

The partition contains the units below, one module to a file.

.. table:: Partition units

   ======================== ===================== ==========================================
   Unit                     Module                Function
   ======================== ===================== ==========================================
   Receive front end        ``sdi_rx_descramble`` Input register, NRZI decode, descrambler
   Word aligner             ``sdi_rx_align``      TRS search at 20 offsets, lock, barrel shift
   Line checker             ``sdi_rx_check``      TRS decode, line number and CRC-18 checks
   Ancillary parser         ``sdi_anc_parse``     HANC and VANC walk, checksum check
   Filter                   ``sdi_filter``        DID, SDID and mask lookup, four instances
   Extractor                ``sdi_extract``       Span reservation, FIFO writes, drops
   FIFO control             ``sdi_fifo``          Pointers around one two-port SRAM
   Inserter                 ``sdi_tx_insert``     Delete marking, insertion, checksums
   Transmit CRC             ``sdi_tx_crc``        Both line CRCs
   Transmit back end        ``sdi_tx_scramble``   Scrambler, NRZI, output register
   House timer              ``sdi_house_timer``   Word and line counts from the strobes
   Registers                ``sdi_port_regs``     Filter table, control, status, counters
   Link node                ``sdi_link_node``     Hub link on both side edges, forwarding
   Expansion station        ``sdi_xb_station``    One stage of the 168-bit expansion bus
   ======================== ===================== ==========================================

Both video paths have a fixed latency at the pins, the same in every port.
The parser, filter and extractor branch off the aligned receive stream and
add no latency to it. The stage budgets are shown below.

.. table:: Video path stage budget

   ============ ========================================================= ======
   Path         Stages                                                    Cycles
   ============ ========================================================= ======
   Receive      input register, NRZI and descramble, TRS search, shift,   5
                output register
   Transmit     input register, look-ahead window of three words,         9
                decide, replace, CRC, scramble and NRZI, output register
   ============ ========================================================= ======

The limit for both is ten cycles. The transmit window needs three words of
look-ahead to see an ADF, and the SDID arrives one word after the DID, so
the deletion and insertion decisions are taken in the stage after the window.

From release 1.1 the inserter keeps the line after a switching line free of
inserted packets, since SMPTE ST 299-1 keeps audio data packets out of that
line. The port register ``SWITCH`` holds two switching lines, each with an
enable bit, and resets to lines 7 and 569 of the 1125-line formats. Each
line is judged by its own line number in the Y stream's LN words, in the
cycle in which LN0 reaches the decide stage with LN1 in the window, so the
transmit path keeps its nine cycles, and the decision holds until the next
line's. A packet that the keep-out holds back stays at the head of the
insertion FIFO until a later space holds it, and only the frame-strobe drop
rule limits its wait. The rule and the register are given in full in the
interface specification.

3 Hub
=====

The hub is top-level logic and is not hardened. Its units are listed below.

.. table:: Hub units

   ======================== ======================== ==========================================
   Unit                     Module                   Function
   ======================== ======================== ==========================================
   AHB-Lite slave           ``sdi_ahb_slave``        32-bit slave on ``clk_ahb``, wait states
   Clock-domain bridge      ``sdi_cdc_bridge``       Request and acknowledge toggles
   Hub registers            ``sdi_hub_regs``         Control, status, schedule table
   Packet library           ``sdi_library``          Two single-port banks, arbitration
   Scheduler                ``sdi_scheduler``        Sends scheduled packets on the strobes
   Merger                   ``sdi_merge``            Reassembly, round robin, 64-bit packing
   Link endpoints           ``sdi_hub_link``         One for each pair of ports
   Strobe distribution      ``sdi_strobe``           Captures and broadcasts the house strobes
   Reset synchronizer       ``sdi_reset_sync``       Video reset into ``clk_video``
   Reset crossings          ``sdi_reset_cross``      Each reset into the other clock's half of
                                                     the bridge, sampled on both edges
   Wrappers                 ``sdi_sram_1p_256x64``,  SRAM, synchronizer, clock gate
                            ``sdi_sync``,
                            ``sdi_clock_gate``
   ======================== ======================== ==========================================

4 Memories
==========

The design has fourteen SRAMs from the kit's library. Read data is captured
in a flip-flop at the SRAM's pins, so a read returns its word two cycles
after the request. The two-port macros have no collision handling, and a
FIFO reads only words committed in an earlier cycle. The macros are listed
below.

.. table:: Memories

   ========================= =================================== ===== ============================
   Memory                    Macro                               Count Use
   ========================= =================================== ===== ============================
   Receive audio FIFO        ``RM_IHPSG13_2P_256x32_c2_bm_bist``  4    Extractor to link node
   Receive metadata FIFO     ``RM_IHPSG13_2P_256x32_c2_bm_bist``  4    Extractor to link node
   Transmit insertion FIFO   ``RM_IHPSG13_2P_256x32_c2_bm_bist``  4    Link node to inserter
   Packet library banks      ``RM_IHPSG13_1P_256x64_c2_bm_bist``  2    512 words of 64 bits
   ========================= =================================== ===== ============================

The BIST inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1.
The SRAM read path sets the margin of the partition. At the slow corner the
clock-to-output is 5.15 to 5.43 ns. With 5% late derate (0.27 ns), 0.2 ns
of setup uncertainty and about 0.1 ns of flip-flop setup, the capture
flip-flop has about 0.7 ns for wiring and clock skew, so it is placed within
30 um of the pins and the SRAM clock pins are taken from an early branch of
the tree.

5 Clocks, resets and modes
==========================

The design has the two clocks listed below, each named as its port.

.. table:: Clocks

   ============= ==================== ============ ==============================
   Clock         Function period      Shift period Used in
   ============= ==================== ============ ==============================
   ``clk_video`` 6.734 ns (148.5 MHz) 40 ns        Partitions and hub
   ``clk_ahb``   10.0 ns              40 ns        AHB slave and its bridge half
   ============= ==================== ============ ==============================

The clocks are asynchronous in function mode. Every crossing is held in both
modes' constraints by ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, each with its reason, and never by clock groups.
The crossings are listed below.

.. table:: Clock-domain crossings

   ===================================== ================ ==========================
   Crossing                              From to          Scheme
   ===================================== ================ ==========================
   Bridge request toggle                 AHB to video     Two-stage synchronizer
   Bridge acknowledge toggle             video to AHB     Two-stage synchronizer
   Bridge request bundle                 AHB to video     Held, qualified by toggle
   Bridge response bundle                video to AHB     Held, qualified by toggle
   ``rst_video_n``                       pin to video     Reset synchronizer
   ``rst_video_n``                       pin to AHB       Two stages, both edges
   ``ahb_hresetn``                       AHB to video     Two stages, both edges
   ===================================== ================ ==========================

The modes are ``func`` (``scan_en`` 0, ``test_mode`` 0) and ``shift``
(``scan_en`` 1, ``test_mode`` 1), each with its own constraint file. The
video reset is synchronized in the hub and travels to the partitions on the
link sideband, one register per hop. The near ports delay their own copy by
one cycle so that all four partitions leave reset in the same cycle. The AHB
reset ``ahb_hresetn`` is the bus's HRESETn, released synchronously to
``clk_ahb``. It resets the AHB slave directly, is timed in the AHB budget,
and is synchronized only where it enters ``clk_video``. Each half of the
bridge is cleared by either reset taken into its own clock, so its toggles
never drift apart. A reset that comes from the other clock is sampled as
data by two stages, on assertion as well as on release, so that it never
changes a half's outputs between two edges of the clock that reads them.
The acknowledge then takes a third stage into ``clk_ahb``, so that an
acknowledge toggle cleared by the video reset arrives after the reset of
the AHB half and completes no access. Test mode holds every internal reset inactive and every
clock gate open.

Scan is full scan with chains per clock domain. Each partition has four
chains on ``clk_video``. The hub has three on ``clk_video`` and one on
``clk_ahb``. No chain mixes clocks, and no chain ends on a synchronizer's
first stage.

6 Hub link and feedthroughs
===========================

Each partition has a link on both side edges, of identical width, with
separate wires for each channel so that no kind of traffic blocks another.
Extract words travel toward the hub on end-to-end credits, sixteen for each
source port. A near port interleaves its own and its far neighbour's extract
words word by word and queues far words in a buffer of sixteen, the far
port's credit limit, so that buffer never overflows. The hub reassembles
packets per port. Insert words travel away from the hub on credits of the
destination FIFO, 256 for each port.

The house strobes take a fixed path. The hub captures them in cycle 1 and
registers them into both links in cycle 2. The near ports capture them in
cycle 3 and forward them to the far ports, which capture them in cycle 4.
The near ports delay their own copy by one cycle, so every port sees a
strobe in cycle 4.

Each partition has a buffered combinational feedthrough of 66 bits west to
east and 34 bits east to west. In ``u_port0`` and ``u_port1`` it carries
the AHB-Lite signals and the house strobes from the west edge to the hub and
the AHB responses back. In ``u_port2`` and ``u_port3`` it carries the audio
stream from the hub to the east edge and ``aud_ready`` back. The expansion
bus passes one ``sdi_xb_station`` in each partition and none in the hub, so
it has exactly four register stages from pin to pin.

7 Port budgets
==============

The top's budgets are the specification's and are counted from the mean
clock arrival at the registers. The partition has one set of budgets that
serves all four contexts. Both sets are given below.

.. table:: Port budgets

   =========================== ============ ===============================
   Ports                       Top in / out Partition in / out (outside)
   =========================== ============ ===============================
   ``io_*``                    2.7 / 2.7 ns 3.0 / 3.0 ns
   ``xp_*``                    3.7 / 3.7 ns 4.0 / 4.0 ns
   ``xb_*``                    3.7 / 3.7 ns 4.0 / 4.0 ns
   ``lk_*``                    none         4.0 / 4.0 ns
   ``aud_*``, ``house_*``      3.4 / 3.4 ns through ``ft_*``
   ``ahb_*``                   4.5 / 4.5 ns through ``ft_*``
   ``ft_*``                    none         1.0 ns input to output
   =========================== ============ ===============================

The minimum delays outside are zero but at ``xb_in``, which the partition
closes for data that arrives 0.12 ns early, since flat timing takes that
bus's hold in ``u_port0`` from a hub register that shares no clock path
with the station flops. A registered side port then leaves at most 2.5 ns
inside the partition after 4.0 ns outside and 0.2 ns of uncertainty. A strobe needs 3.4 ns
outside, 1.0 ns in each of two feedthroughs, the top's wiring, and the
hub's setup and uncertainty, which leaves about 0.6 ns of 6.734 ns. An audio
output needs 0.45 ns of clock-to-output, 0.1 ns of wiring, 1.0 ns in each of
two feedthroughs, 3.4 ns outside and 0.2 ns of uncertainty, 6.15 ns in all.
``aud_ready`` arrives at the hub with about 0.7 ns left, so it enters one
flip-flop and clears the ``aud_valid`` register through one gate.

8 Floorplan
===========

The subsystem is a strip of about 4:1 along the port row, with the
partitions in a row and the hub between the second and third. The I/O ring
is on the south edge and the crosspoint on the north edge. Each port's 40
bits stand in front of its partition on both edges. The sizes below were
set from the first synthesis of each level (runs sdi_port-01 and
coua_sdi-01).

.. table:: Floorplan regions

   ============== ===================== ==================================================
   Region         Width x height (um)   Contents
   ============== ===================== ==================================================
   Top outline    5082.24 x 1199.94     West margin 20, ``u_port0``, channel 20,
                                        ``u_port1``, hub 960, ``u_port2``, channel 20,
                                        ``u_port3``, east margin 20
   South channel  full width x 30       Clock trunk, scan enable and test mode
   Partition      1010 x 1150           SRAM stack on the south-west corner, column east
                                        of it, north band above it
   Hub region     960 x 1150            Two library SRAMs across a 60-um pin channel
                                        north of the crossing buses, 88-um gaps beside
                                        them, logic below them
   ============== ===================== ==================================================

Partition utilization is the standard-cell area (fill, decap and taps
excluded) over the core area less the SRAM area, and the target is 52%. The
three partition SRAMs take 3 x 96,267 um2 = 288,800 um2. The first synthesis
with eight filter entries gave 19,863 standard cells (section 10), and after scan, ties, repair and
the clock tree the standard cells take 449,400 um2, so the core needs
288,800 + 449,400 / 0.52 = 1,153,000 um2. Width and height grow alike from
the plan's 850 x 960 um, to 1010 x 1150 um, so that the strip stays near
4:1. The plan's estimate of 273,000 um2 of cells was low because the
partition holds 3,602 flip-flops (section 10), each 63.5 um2 as a scan flop with
its reset pin.

In each partition the three SRAMs form a stack against the west edge,
standing on the south edge from y 4 to y 492 um. The receive audio FIFO
(MX) and the metadata FIFO (R0) face each other across a 60-um pin channel,
and the insertion FIFO (MX) faces the north band. No signal layer crosses
the stack from south to north, so logic south of it could reach the north
band only round its east end. The stack therefore stands on the south edge,
and the receive front end, the transmit back end and every south pin
(``io_*``, ``clk_video``, ``port_id``, ``scan_*``, ``test_mode``) sit at
the south end of the column east of the stack, at x 731 to 981 um. The north
band holds the transmit input, the inserter, the receive output register,
the register bank and the link node next to the ``xp_*`` pins. The read data
register of each SRAM is placed within 30 um of its pins.

The ``xb_*`` and ``ft_*`` pins sit on Metal5 on both side edges between
y 6 and y 490 um, each with its partner at the same height on the other
edge, and cross the stack on Metal5, the only layer that the SRAMs leave
free. Each crossing bit is buffered in the column. Over the 488 um of the
stack Metal5 has about 1,160 tracks, of which the 268 crossing bits need a
quarter. The ``lk_*`` pins alternate between Metal3 and Metal5 from y 499 to
y 1041 um, at the same heights on both edges, so that neighbours connect
straight across the 20-um channels. Each partition's ``clk_video`` pin sits
on its south edge at x 789 um, in front of the column. The top's video clock
trunk runs in the south channel from the pin in front of the hub to the four
partition pins and the hub's own tree, and is balanced against the
partitions' insertion delay as their timing views give it.

The crossing buses pass through the hub region at the height of the
partitions' stacks, so the two library SRAMs stand above them, and the hub
logic fills the rows below and beside them.

The hub region was first 880 um wide. At global route the gaps between the
library SRAMs and the partitions, 48 um each, had about 120 vertical tracks
for up to 175 nets (the link bundles of ``u_port1`` and ``u_port2`` and the
hub logic's wires north of the SRAMs), so the region is 960 um wide and
each gap 88 um (run coua_sdi-09).

9 Power
=======

Partitions carry their grid on Metal5 (horizontal straps, which also cross
the SRAMs' Metal4 supply pins) and TopMetal1 (vertical straps, which are the
partition's supply pins). Metal5 straps take at most one track in ten over
the SRAM stack. The top carries its grid on TopMetal1 and TopMetal2 and
joins the partitions from TopMetal2. Signals route on Metal1 to Metal5 at
both levels.

The top is fed only at the south edge, where the I/O ring's supply
connections are. Over the partitions the current runs north on the
partitions' own TopMetal1 straps, so each partition's drop analysis is fed
only at the south ends of those straps. The static drop limit of 3% per
rail is shared as 2.0% inside a partition and 1.0% at the top, because the
drops of the two levels add. TopMetal1 runs parallel to the hub SRAMs'
Metal4 supply pins, so the top reaches them through Metal5 stripes over the
two SRAMs alone. TopMetal2 lines wider than 5 um keep 5 um from their
neighbours where they run side by side for over 50 um (the kit's TM2.bR).

10 Size
=======

The requirements estimated 17,000 placed cells in each partition and 14,000
in the hub, 82,000 in all with 14 SRAMs, and expected the filter table to
move the size most. ``FILTER_ENTRIES`` (8 to 32, planned 16) was therefore
to be set after the first synthesis to come nearest the estimate. At eight
entries, the smallest accepted table, the partition is still above the
estimate, so the table has eight entries and the planned size is taken from
that first synthesis in place of the estimate.

.. Size tables generated by doc/size_table.py, do not edit by hand

The tables of this section are generated by ``doc/size_table.py`` from the
synthesis logs and are not edited by hand. The planned size below is that of
the first synthesis with eight filter entries, beside the estimate of the
requirements.

.. table:: Planned size

   ============================ ======== ======= ========== ============== =====
   Level                        Estimate Planned Flip-flops Flip-flop area SRAMs
   ============================ ======== ======= ========== ============== =====
   Partition ``sdi_port``, each 17,000   20,282  3,684      54.7%          3
   Hub and top-level logic      14,000   14,437  4,016      67.3%          2
   Subsystem                    82,000   95,565  18,752                    14
   ============================ ======== ======= ========== ============== =====

Planned figures are standard cells of the synthesized netlist, SRAMs
excluded. The estimate counted placed cells, so the scan, tree, tie and
repair cells of the flow come on top of the planned figure. Flip-flop area
is the share of the standard-cell area (330,033 um2 in the partition,
292,419 um2 in the hub) before scan insertion. With 16 filter entries, the
plan's first choice, the partition synthesizes to 21,878 cells and 3,916
flip-flops, about 200 cells an entry more.

The partition's flip-flops are divided among its units as listed below.

.. table:: Partition flip-flops by unit

   ================= ===================== ========= ========== ======
   Unit              Module                Instances Flip-flops Share
   ================= ===================== ========= ========== ======
   Link node         ``sdi_link_node``     1         853        23.0%
   Registers         ``sdi_port_regs``     1         790        21.3%
   Extractor         ``sdi_extract``       1         690        18.6%
   Inserter          ``sdi_tx_insert``     1         434        11.7%
   FIFO control      ``sdi_fifo``          3         207        5.6%
   Expansion station ``sdi_xb_station``    1         168        4.5%
   Ancillary parser  ``sdi_anc_parse``     1         165        4.4%
   Word aligner      ``sdi_rx_align``      1         132        3.6%
   Line checker      ``sdi_rx_check``      1         90         2.4%
   Transmit CRC      ``sdi_tx_crc``        1         56         1.5%
   Receive front end ``sdi_rx_descramble`` 1         50         1.3%
   Transmit back end ``sdi_tx_scramble``   1         40         1.1%
   House timer       ``sdi_house_timer``   1         24         0.6%
   Filter            ``sdi_filter``        2         10         0.3%
   Sum of the units                                  3,709      100.0%
   ================= ===================== ========= ========== ======

The units hold 3,709 flip-flops in a synthesis that keeps the hierarchy,
against 3,684 in the flat netlist, which merges or removes 25 across unit
boundaries.

The hub's flip-flops are divided among its units as listed below.

.. table:: Hub flip-flops by unit

   ======================== =================== ========= ========== ======
   Unit                     Module              Instances Flip-flops Share
   ======================== =================== ========= ========== ======
   Merger                   ``sdi_merge``       1         2,303      57.2%
   Hub registers            ``sdi_hub_regs``    1         707        17.6%
   Scheduler                ``sdi_scheduler``   1         329        8.2%
   Link endpoints           ``sdi_hub_link``    2         326        8.1%
   Packet library           ``sdi_library``     1         140        3.5%
   Clock-domain bridge      ``sdi_cdc_bridge``  1         138        3.4%
   AHB-Lite slave           ``sdi_ahb_slave``   1         38         0.9%
   Strobe distribution      ``sdi_strobe``      1         36         0.9%
   Reset crossings          ``sdi_reset_cross`` 2         4          0.1%
   Reset synchronizer       ``sdi_reset_sync``  1         2          0.0%
   Reset state synchronizer ``sdi_sync``        1         2          0.0%
   Sum of the units                                       4,025      100.0%
   ======================== =================== ========= ========== ======

The units hold 4,025 flip-flops in a synthesis that keeps the hierarchy,
against 4,016 in the flat netlist, which merges or removes 9 across unit
boundaries.

The tables are written again from the synthesis logs with the commands
below, and ``--check`` compares them with this file instead.

.. code-block:: text

   make BUILD=build/size sdi_port-synth coua_sdi-synth
   mkdir -p build/size/sdi_port_16
   DESIGN=sdi_port OUT_DIR=build/size/sdi_port_16 PERIOD_PS=6734 \
     MACROS=RM_IHPSG13_2P_256x32_c2_bm_bist RTL_DIR=rtl \
     RTL_FILES="-G FILTER_ENTRIES=16 rtl/sdi_pkg.sv rtl/sdi_port.sv" \
     yosys -q -c flow/synth.tcl -l build/size/sdi_port_16/1_synth.log
   DESIGN=sdi_port OUT_DIR=build/size/sdi_port MACROS=RM_IHPSG13_2P_256x32_c2_bm_bist \
     RTL_DIR=rtl RTL_FILES="rtl/sdi_pkg.sv rtl/sdi_port.sv" \
     yosys -q -c doc/size_units.tcl -l build/size/sdi_port/units.log
   DESIGN=coua_sdi OUT_DIR=build/size/coua_sdi \
     MACROS="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist" \
     RTL_DIR=rtl RTL_FILES="--blackboxed-module sdi_port rtl/sdi_pkg.sv rtl/coua_sdi.sv" \
     yosys -q -c doc/size_units.tcl -l build/size/coua_sdi/units.log
   python3 doc/size_table.py --build build/size --spec doc/specification.rst

.. End of the generated size tables

The estimate was low because of the partition's flip-flops, not its filter
table. They are 18% of the partition's cells but over half of its
standard-cell area, and each grows from 49.0 to 63.5 um2 when scan replaces
it by a scan flop with a reset pin. Three units hold almost two thirds of
them. The link node queues the far port's words in 16 entries of 33 bits
(528 flip-flops), as deep as the far port's credit limit so that the queue
never overflows. The register bank holds 14 event counters of 32 bits (448)
and the filter table (216 at eight entries). The extractor's write queues
take 252, three entries of 42 bits for each stream. The expansion station
adds the bus's 168 bits. None of these but the filter table depends on the
filter size.

The hub is 3% over its estimate. Its merger holds 2,112 flip-flops in the
reassembly buffers, 16 words of 33 bits for each port, and the scheduler
compares all sixteen schedule entries at once with the line of a dropped
strobe, so that the destinations it loses are counted in one cycle.
The flow adds scan, the clock trees, ties, wire buffers and timing repair on
top of the planned figures, and the placed sizes are given in the README and
the run table.

At any filter size every port takes and gives one 20-bit word per cycle
without stalling (2.97 Gb/s).

11 Sign-off
===========

Each level is judged by the ``signoff`` command from its own configuration
(``signoff/sdi_port.toml`` and ``signoff/coua_sdi.toml``). Flat timing
across both levels, the scan shift simulation, the four-state reset
simulation, the count of expansion bus stages and the floorplan targets are
checked by the project's own scripts. The top-level testbench holds each
fixed latency with a temporal assertion and measures the sustained rate of
every video path.

11.1 Releases
-------------

The releases of the design are listed below. The revision is read from
bits 7:4 of the port ID register.

.. table:: Releases

   ======= ======== =========================================================
   Release Revision Change
   ======= ======== =========================================================
   1.0     0        First release, signed off
   1.1     1        Switching-line keep-out and the ``SWITCH`` register,
                    the scheduler's strobe queue and the reset crossings
                    of the bridge
   ======= ======== =========================================================

Release 1.1 is a new layout of both levels from RTL that holds its three
changes. Release 1.0 is built by ``make signoff`` at its own commit
(813a130).
