.. ==========================================================================
.. integration.rst  Coua-SDI bus plan, budgets and hand-off notes
.. ==========================================================================

=================================
Coua-SDI Integration Datasheet
=================================

1 Design
========

The subsystem ``coua_sdi`` is integrated as one block on the chip's port
row. It holds four placements of the hardened partition ``sdi_port``
(``u_port0`` to ``u_port3`` from west to east, all in R0) and the hub logic,
which is placed flat in the top between ``u_port1`` and ``u_port2``. The I/O
ring faces the south edge and the crosspoint the north edge. Ports,
registers, formats and latencies are given in the interface specification.

Every figure below names the run or the build file it was read from. The
design is that of release 1.1, built by clean build 16, one ``make
signoff`` from a clean checkout of commit 517b3ad, which built the
partition in run sdi_port-22 and the top in run coua_sdi-25 (Clean builds
by ``make signoff``, section 18). Its partition database is bit for bit
that of clean build 15 (run sdi_port-21). Partition figures come from its final
database ``build/sdi_port/6_final.odb`` and its sign-off report, and top
figures from the last ECO stage's database ``build/coua_sdi/7_fix.odb``,
read through OpenDB. Both sign-offs pass, the partition's with 29 checks
and the top's with 30, and flat timing meets every path and every
partition context (section 5.6). The tables of the floorplan, the
bus plan, the clocks, the scan chains and the power grid are written from
these databases and reports by ``make datasheet-tables``, and a comment
below each names its generator and sources. The pin order files
(section 3) and the hand-off package (section 5.7) name their own runs.

The placement of the partitions and of the library SRAMs in the final
database is given below. The outline is 5082.24 x 1199.94 um, and each
partition is 1010 x 1150 um.

.. table:: Placement in the top (run coua_sdi-25)

   ================================== ============ =========== ================ ==================
   Instance                           Cell         Orientation Origin (um)      Extent in x (um)
   ================================== ============ =========== ================ ==================
   ``u_port0``                        ``sdi_port`` R0          20.16, 29.82     20.16 to 1030.16
   ``u_port1``                        ``sdi_port`` R0          1050.72, 29.82   1050.72 to 2060.72
   hub region                                                  2060.72, 29.82   2060.72 to 3021.12
   ``u_port2``                        ``sdi_port`` R0          3021.12, 29.82   3021.12 to 4031.12
   ``u_port3``                        ``sdi_port`` R0          4051.68, 29.82   4051.68 to 5061.68
   ``u_hub.u_library.u_bank0.u_sram`` 1P 256x64    MX          2148.96, 882.00  2148.96 to 2933.44
   ``u_hub.u_library.u_bank1.u_sram`` 1P 256x64    R0          2148.96, 1060.92 2148.96 to 2933.44
   ================================== ============ =========== ================ ==================

.. Written by doc/tables/top_database.py from build/coua_sdi/7_fix.odb

The hub region is 960.40 um wide. The library SRAMs face each other across
a pin channel of 60.14 um, and the gaps between them and the partitions are
88.24 um (west) and 87.68 um (east), for the link bundles and the hub wires
that pass the SRAMs. The south channel below the partitions is 29.82 um high
and the north channel 20.12 um. The channels between ``u_port0`` and
``u_port1`` and between ``u_port2`` and ``u_port3`` are 20.56 um wide, and
the margins are 20.16 um (west) and 20.56 um (east). The margins and the
channels between partitions hold rows of their own for the port buffers and
the antenna diodes. The library SRAMs are the kit's
``RM_IHPSG13_1P_256x64_c2_bm_bist``.

2 Bus plan
==========

2.1 Crossing buses
------------------

Three kinds of bus cross the partitions: the crosspoint's expansion bus
``xb_*``, the hub link bundles ``lk_*`` and the feedthroughs ``ft_*``. All
of them enter and leave on the side edges. Every west pin has its partner
at the same height and on the same layer on the east edge, and
neighbouring partitions join by straight wires across the channel. The
partition's abstract obstructs Metal1 to TopMetal1 over its whole outline.
The top therefore has no signal layer over a partition, and a bus passes a
partition only through its pins.

The crossing buses are listed below with their heights in the partition.
A height in the top is 29.82 um more.

.. table:: Crossing buses of the partition (run sdi_port-22, ``build/sdi_port/abstract/sdi_port.lef``)

   ========================= ==== ====================== ============== ================= =====================
   Bus                       Bits West / east pins       Layer          Height (um)       Register stages
   ========================= ==== ====================== ============== ================= =====================
   Expansion bus             168  ``xb_in`` / ``xb_out`` Metal5         5.88 to 304.92    one, ``u_xb_station``
   Feedthrough, west to east 66   ``ft_w_i`` /           Metal5         306.60 to 427.56  none
                                  ``ft_e_o``
   Feedthrough, east to west 34   ``ft_w_o`` /           Metal5         428.82 to 490.14  none
                                  ``ft_e_i``
   Up bundle, west in        72   ``lk_w_up_i`` /        Metal3, Metal5 498.54 to 617.82  one a hop, link node
                                  ``lk_e_up_o``
   Up bundle, west out       72   ``lk_w_up_o`` /        Metal3, Metal5 619.50 to 738.78  one a hop, link node
                                  ``lk_e_up_i``
   Down bundle, west in      90   ``lk_w_dn_i`` /        Metal3, Metal5 740.46 to 889.98  one a hop, link node
                                  ``lk_e_dn_o``
   Down bundle, west out     90   ``lk_w_dn_o`` /        Metal3, Metal5 891.66 to 1041.18 one a hop, link node
                                  ``lk_e_dn_i``
   ========================= ==== ====================== ============== ================= =====================

.. Written by doc/tables/crossing_buses.py from build/sdi_port/abstract/sdi_port.lef

The ``xb_*`` and ``ft_*`` pins stand within the height of the partition's
SRAM stack (y 3.78 to 492.29 um), over which Metal5 is the only free layer.
They take Metal5 tracks (0.42 um pitch) between the stack's Metal5 supply
straps, at least three tracks apart. Of these 268 pin pairs, 72 face the
receive audio FIFO, 39 the pin channel between the two receive FIFOs, 73
the metadata FIFO, 12 the gap above it and 72 the insertion FIFO. The
``lk_*`` pins stand in the north band and alternate between Metal3 and
Metal5 every 1.68 um.

2.2 Repeaters in the partition
------------------------------

Each crossing bit is buffered inside the partition, in the column east of
the SRAM stack that joins the partition's bands, or at the edge. The cells
on the pin nets of the final database of run sdi_port-22 are listed below.

.. table:: Cells on the crossing pin nets (run sdi_port-22, ``build/sdi_port/6_final.odb``)

   ====================== ===== =============================== =============================================
   Cell on the pin net    Count Cell                            Place
   ====================== ===== =============================== =============================================
   ``xb_in`` input buffer 168   ``sg13g2_dlygate4sd3_1`` (164), Column east of the stack, at the pin's height
                                ``sg13g2_dlygate4sd1_1`` (2),
                                ``sg13g2_dlygate4sd2_1`` (2)
   ``xb_in`` hold delay   0                                     In front of the input buffer
   Expansion station      168   ``sg13g2_sdfrbpq_1``            Near the east edge
   ``xb_out`` buffer      168   ``sg13g2_buf_8``                East edge
   Feedthrough buffer     100   ``sg13g2_buf_4``                Column at the west pin's height, one a bit
   ``lk_*`` input buffer  318   ``sg13g2_buf_2`` (315),         At the pin
                                ``sg13g2_buf_4`` (2),
                                ``sg13g2_buf_16`` (1)
   ``lk_*`` hold delay    6     ``sg13g2_dlygate4sd3_1``        At the pin, five on ``lk_w_dn_i`` and one on
                                                                ``lk_w_up_i``
   ``lk_*`` output buffer 324   ``sg13g2_buf_2``                At the pin, behind the gate that drives the
                                                                unused side low
   ====================== ===== =============================== =============================================

.. Written by doc/tables/port_database.py from build/sdi_port/6_final.odb

Every ``xb_in`` input buffer is a delay cell, since the partition closes
``xb_in`` hold for data 0.12 ns early (section 4.2). The route stage and
the timing round on extracted wires turn each input buffer that is short
of that hold into the smallest delay cell that covers it
(``flow/sdi_port/xb_hold.tcl``), which adds no cell and no net where the
bus's wires arrive east of the stack.

The ``xb_out`` buffers are ``sg13g2_buf_8`` from clean build 3 on. They
drive the channel wire and the next partition's pin with no cell of the top
between them, and ``sg13g2_buf_2`` left up to 0.86 ns of slew there in
clean build 1, over the 0.80 ns that the partition is closed for. The mouth
repeaters of the receive FIFOs' pin channel (``flow/sdi_port/channel.tcl``)
carry no crossing bus and were not counted again for this build.

The routed length of the pin nets is given below. A pin net runs from the
pin to its first or last cell, which for a west pin is the crossing of the
stack. The lengths were summed from the database's wires. The split by
layer of run sdi_port-07 (87% of ``xb_in`` on Metal5, the east halves of
the feedthroughs mostly on Metal3) was not measured again.

.. table:: Routed length of the side pin nets (run sdi_port-22)

   ========== ==== =========== ================
   Pins       Nets Length (um) Longest net (um)
   ========== ==== =========== ================
   ``xb_in``  168  124,527     894
   ``ft_w_i`` 66   48,591      795
   ``ft_w_o`` 34   24,829      785
   ``ft_e_o`` 66   19,793      317
   ``ft_e_i`` 34   10,213      317
   ``xb_out`` 168  8,057       127
   ========== ==== =========== ================

.. Written by doc/tables/port_database.py from build/sdi_port/6_final.odb

2.3 Expansion bus
-----------------

The expansion bus ``xb_in[167:0]`` enters the top's west edge and leaves
its east edge as ``xb_out[167:0]``. Each partition holds one station
(``sdi_xb_station``, 168 flip-flops without a reset) and the hub holds
none, so the bus has exactly four register stages from pin to pin. The
count is held by a temporal assertion in the testbench and checked on the
final netlists of both levels by ``scripts/count_xb_stages.py``, which
passes on all 168 bits. The station flops are scan flops on the partition's
chains.

In the final database of run coua_sdi-25 each bit passes the cells and
wires below.

#. A port buffer in the west margin drives ``u_port0`` (160
   ``sg13g2_buf_4`` and 8 ``sg13g2_buf_8``). The nets into ``u_port0``'s
   ``xb_in`` are kept from hold repair, and the last ECO stage puts an
   ``sg13g2_buf_1`` between the pin and the port buffer only on a bit whose
   hold slack on the views is under 0.09 ns, which no bit has in run
   coua_sdi-25.
#. ``u_port0``'s ``sg13g2_buf_8`` drives a wire of about 24 um across the
   channel to ``u_port1``, with no cell between them.
#. ``u_port1``'s ``sg13g2_buf_8`` drives the wire across the hub region to
   one repeater a bit at x 2731.2 to 3009.1 um, just west of ``u_port2``
   (106 ``sg13g2_buf_2``, 61 ``sg13g2_buf_4`` and 1 ``sg13g2_buf_1``), which
   drives the last 303 um at most into ``u_port2``.
#. ``u_port2``'s ``sg13g2_buf_8`` drives a wire of about 24 um across the
   second channel to ``u_port3``, with no cell between them.
#. A ``sg13g2_buf_2`` port buffer in the east margin drives the east pin.

Every partition input on the way has an antenna diode in front of its pin
(section 2.6). The routed wires of the bus in the top are given below,
summed over the nets that reach a partition pin.

.. table:: Top wires of the expansion bus (run coua_sdi-25, ``build/coua_sdi/7_fix.odb``)

   =================================== ==== =========== ================
   Stretch                             Nets Length (um) Longest net (um)
   =================================== ==== =========== ================
   West port buffers to ``u_port0``    168  3,651       42
   Channel, ``u_port0`` to ``u_port1`` 168  4,027       28
   ``u_port1`` to the hub repeaters    168  154,737     958
   Hub repeaters to ``u_port2``        168  8,580       303
   Channel, ``u_port2`` to ``u_port3`` 168  4,011       27
   ``u_port3`` to the east port buffer 168  3,899       35
   =================================== ==== =========== ================

.. Written by doc/tables/top_database.py from build/coua_sdi/7_fix.odb

All 168 nets from ``u_port1`` to the repeaters are over 500 um (728 to
960 um), and no other net of the bus is. The channel nets carry no
repeater, because the partition's ``sg13g2_buf_8`` drives them and the pin
beyond them, and their only cells are the hold cells above. The
partition is closed for an input slew of 0.80 ns at every data input, and
its views carry that figure as the ``max_transition`` of each data input
pin, so the top's timer reports a slower edge at a partition pin and the
top must repair it. The worst input slew of each instance in flat timing is
given in section 4.4.

2.4 Hub link
------------

Each partition carries an up bundle (72 bits, toward the hub) and a down
bundle (90 bits, away from the hub) in both directions on both side edges,
so all four placements have the same pins. The field positions are given
in the interface specification. Every field is registered at every hop.
Each input has a buffer or, on six bits, a hold delay at its pin
(section 2.2), and each output passes a gate selected by ``port_id`` that
drives the unused side low before its ``sg13g2_buf_2`` at the pin. One set
of link node registers serves both edges. In the partition's final
database its 853 flip-flops are spread over the north band, from x 4 to
974 um and from y 514 to 1138 um, so a link bit may cross the whole width
of the partition between its pin and its register. This is why the side
inputs and outputs use most of their 2.534 ns inside (section 4.3).

The connections in the final database of run coua_sdi-25 are listed below
with their routed length. The length of a connection sums every net between
the partition pin and the register, tie or partition pin at its other end,
through any buffers on the way. An eastward channel net joins ``lk_e_*_o``
of one partition to ``lk_w_*_i`` of the next, and a westward one
``lk_w_*_o`` to ``lk_e_*_i``. A tie is a tie cell of the top that holds an
unused input low, and an open output has no net.

.. table:: Hub link connections (run coua_sdi-25, ``build/coua_sdi/7_fix.odb``)

   ======================== ===== ================================= =========== ======= ======
   Nets                     Bits  Cells                             Length (um) Longest Over
                                                                                (um)    500 um
   ======================== ===== ================================= =========== ======= ======
   ``u_port0`` west inputs  162   tie                               1,333       14      0
   ``u_port0`` west outputs 162   open
   Channels, eastward       2x162 from the facing partition, 3      7,436       30      0
                                  through a buffer (3
                                  ``sg13g2_buf_1``)
   Channels, westward       2x162 none                              7,413       26      0
   ``u_port1/lk_e_dn_i``    90    from the hub's link registers, 12 23,519      915     7
                                  through a buffer (6
                                  ``sg13g2_buf_2``, 5
                                  ``sg13g2_buf_8``, 1
                                  ``sg13g2_buf_1``), bit 89 through
                                  an inverter, bits 85 and 86 tied
   ``u_port1/lk_e_up_o``    72    into the hub's link registers, 72 24,279      1,012   22
                                  through a buffer (72
                                  ``sg13g2_dlygate4sd3_1``)
   ``u_port1/lk_e_up_i``    72    tie                               852         16      0
   ``u_port1/lk_e_dn_o``    90    open
   ``u_port2/lk_w_dn_i``    90    from the hub's link registers, 11 17,676      870     5
                                  through a buffer (6
                                  ``sg13g2_buf_2``, 4
                                  ``sg13g2_buf_8``, 1
                                  ``sg13g2_buf_4``), bit 89 through
                                  an inverter, bits 85 and 86 tied
   ``u_port2/lk_w_up_o``    72    into the hub's link registers, 72 25,032      1,220   10
                                  through a buffer (72
                                  ``sg13g2_dlygate4sd3_1``)
   ``u_port2/lk_w_up_i``    72    tie                               678         17      0
   ``u_port2/lk_w_dn_o``    90    open
   ``u_port3`` east inputs  162   tie                               1,780       15      0
   ``u_port3`` east outputs 162   open
   ======================== ===== ================================= =========== ======= ======

.. Written by doc/tables/top_database.py from build/coua_sdi/7_fix.odb

Bits 85 and 86 of the down bundle (``ecr_count``) are constant in this
netlist. Bit 89 (``sb_reset``) carries the video reset to the partitions
(section 5.2). A link connection between the hub and a near partition
averages 196 to 348 um, against 23 um across a channel. Of these, 44 are
over 500 um, the longest 1,220 um from ``u_port2``'s ``lk_w_up_o`` into
the hub. The link outputs of ``u_port1`` and ``u_port2`` toward the hub
each pass an ``sg13g2_dlygate4sd3_1``, and 3 eastward link outputs cross
their channel through an ``sg13g2_buf_1``, all of them hold cells of the
last ECO stage (section 4.4).
The down bundles enter ``u_port1`` at y 921 to 1071 um in the top and
``u_port2`` at y 770 to 920 um, beside the lower library bank, and reach
the hub's logic through the gaps beside the SRAMs (section 1).

2.5 Feedthroughs
----------------

Each partition has a combinational feedthrough of 66 bits west to east
(``ft_w_i`` to ``ft_e_o``) and 34 bits east to west (``ft_e_i`` to
``ft_w_o``), each bit through one ``sg13g2_buf_4``. The bit assignment is
given in the interface specification. In ``u_port0`` and ``u_port1`` the
feedthroughs carry the AHB-Lite inputs and the house strobes from the west
pins to the hub, and the AHB responses back. In ``u_port2`` and
``u_port3`` they carry the audio stream from the hub to the east pins, and
``aud_ready`` back.

The connections in the final database of run coua_sdi-25 are listed below.
A length is summed over the bits of the group, each bit from the partition
pin through any buffers to the register, top pin or partition pin at its
other end.

.. table:: Feedthrough connections (run coua_sdi-25, ``build/coua_sdi/7_fix.odb``)

   =========== ============================================= ============================================
   Partition   West to east, 66 bits                         East to west, 34 bits
   =========== ============================================= ============================================
   ``u_port0`` From the ``ahb_*`` and ``house_*`` west pins  From ``u_port1`` by wire (811 um for the 34
               through a ``sg13g2_buf_2`` each in the west   bits), then through a ``sg13g2_buf_2`` each
               margin (2,014 um), then by wire to            to ``ahb_hrdata``, ``ahb_hreadyout`` and
               ``u_port1`` (1,572 um)                        ``ahb_hresp`` (962 um)
   ``u_port1`` Into the hub's AHB slave and strobe capture   From the hub (4,206 um), 23 bits through a
               with no repeater, ``ahb_hsize[1]`` through an ``sg13g2_buf_2``, 11 from the hub's
               inverter (2,773 um). The 11 bits of           registers by wire
               ``ahb_haddr[1:0]``, ``ahb_htrans[0]``,
               ``ahb_hburst``, ``ahb_hprot`` and
               ``ahb_hmastlock`` have no load
   ``u_port2`` From the hub's audio stream registers, each   Bit 32 (``aud_ready``) into the hub (106
               bit through a buffer (48 ``sg13g2_buf_2``, 18 um), the other bits unused
               ``sg13g2_buf_4``, 7,435 um), then by wire to
               ``u_port3`` (1,572 um)
   ``u_port3`` Through a ``sg13g2_buf_2`` each in the east   Bit 32 from the ``aud_ready`` pin through a
               margin to ``aud_data``, ``aud_valid`` and     ``sg13g2_buf_2``, the other 33 bits tied low
               ``aud_last`` (2,017 um)
   =========== ============================================= ============================================

.. Written by doc/tables/top_database.py from build/coua_sdi/7_fix.odb

The top's pins of these signals stand at the height of the feedthrough bit
that they face. The AHB-Lite pins and the house strobes therefore lie on
the west edge and the audio stream on the east edge, all on Metal5
(section 3). No feedthrough net of the top is over 500 um. The longest is
360 um, on the way from the hub into ``u_port2``'s ``ft_w_i[64]``.

2.6 Antenna diodes at the partitions
------------------------------------

The partition's abstract carries no antenna figures, so the top cannot see
a long wire into a partition input as a risk. Only the package's copy of
the abstract has them (section 5.7). The global route stage therefore
puts a ``sg13g2_antennanp`` on each partition pin net whose top wire can
charge a gate, after the repair, and antenna repair then adds diodes where
a ratio needs them. Two rules place them.

* A partition input gets a diode in front of its pin, on the pin's own
  net, when the pin leads to a gate inside the partition. The stage reads
  this from the partition's final netlist (``build/sdi_port/6_final.v``),
  in which the port's net, or a net assigned from it, must reach a cell
  input other than a diode. A tied input gets none, because the tie cell's
  output diffusion joins the net beside the pin.
* A partition output gets a diode beside every top gate that it drives,
  and the gates within 30 um of the pin share one diode in front of it. A
  diode is never taken for a gate.

A repeater in front of a partition input therefore leaves the diode on the
pin's side, and the repeater's input gets a diode of its own when a
partition drives it. The pins that each rule served in the global route of
run coua_sdi-25 are counted below (``build/coua_sdi/5_1_grt.log``).

.. table:: Partition diodes by rule (run coua_sdi-25)

   ======================================== ====== ========
   Pins                                     Diodes Left out
   ======================================== ====== ========
   Partition inputs that lead to a gate     2,051
   Partition inputs that are tied                  513
   Partition inputs that lead to no gate           0
   Top gates that a partition output drives 816
   Diodes that a partition output drives           392
   All                                      2,867  905
   ======================================== ====== ========

.. Written by doc/tables/top_logs.py from build/coua_sdi/5_1_grt.log

Every input of the partition's final netlist leads to a gate, the
feedthroughs through their ``sg13g2_buf_4``, so no untied input is left
out. The 392 diodes left out are those that would stand beside the western
partition's input diode on each net that runs west across a channel, where
they serve no input. The top gates that a partition output drives rose from
648 in run coua_sdi-11 to 816, with the repeaters across the hub and on the
link and feedthrough nets. The diodes of the final database are counted
below.

.. table:: Antenna diodes in the top (``7_fix.odb``)

   ======================================================== ===========
   Diodes                                                   coua_sdi-25
   ======================================================== ===========
   Placed by rule at the partitions (``partition_diode_*``) 2,870
   Added by antenna repair (``ANTENNA_*``)                  129
   All                                                      2,999
   ======================================================== ===========

.. Written by doc/tables/top_database.py from build/coua_sdi/7_fix.odb

Antenna repair on the global routes of run coua_sdi-25 took three
iterations (48, 4 and 0 violations, 73 diodes). Repair on the detailed
routes added 42 diodes in the ECO stage and 14 in the last ECO stage, which
also moved 4 diodes back onto their partition pins after placing its
delay cells and put 3 beside partition outputs. The strict antenna deck
(``make coua_sdi-antenna``) is not part of ``make signoff``. It ran on the
top's final GDS of clean build 16 during the build's sign-off, on one
core from 00:01 to 00:18 UTC, and passed::

   PASS antenna: 16 markers, none above a ratio of 220, in .../build/coua_sdi/antenna/antenna.lyrdb

Its count lets a marker stand up to a cumulative ratio of 220, against the
deck's limit of 200. The 16 markers lie on two gates inside ``u_port1``,
about 10 um from its east edge at (2051.0, 984) and (2052.0, 965) um, each
marked once for every layer from Metal4 up, with a worst cumulative ratio
of 214.2. The top of clean build 9 had given 0 markers, and that of run
coua_sdi-11 8 markers, all on one gate inside ``u_port1`` at (2038.0,
964.5) um, with a cumulative ratio of 210.3 from Metal1 to Metal4.

``make coua_sdi-pin-diodes`` checks that every partition pin net that
needs a diode carries one in the final database. It passes on the
databases of clean build 16::

   PIN DIODES PASS: 2866 pin nets (2051 inputs, 815 outputs) carry a diode in build/coua_sdi/7_fix.odb

The last ECO stage puts its delay cells at the driving pin ahead of the
channel and then moves each diode onto the net of the partition pin that
it stands beside, looking for it up to sixteen buffers upstream of the
pin. The clock trim can put a chain of pads in front of a partition's clock
pin, and clean build 12, whose move followed four buffers, failed the check
on ``u_port3/clk_video``. The diode of the receiving partition's input
goes with the cell's output net, and the driving pin's own net, which now
drives the cell's input, would keep none. The stage then places an
``sg13g2_antennanp`` beside each partition output that drives a gate of
the top without a diode on its net (3 in run coua_sdi-25). Clean build 8,
which did not yet place them, failed the check on 13 such nets.

3 Pin order
===========

The pin order of both levels is given in the two generated files listed
below. Each lists every pin with its direction, edge, layer and position,
grouped by bus, followed by the supply pins.

.. table:: Pin order files

   ========================= ======================================== ===========
   File                      Source                                   Run
   ========================= ======================================== ===========
   ``doc/pins_sdi_port.rst`` ``build/sdi_port/abstract/sdi_port.lef`` sdi_port-07
   ``doc/pins_coua_sdi.rst`` ``build/coua_sdi/6_final.odb``           coua_sdi-25
   ========================= ======================================== ===========

Both are written by ``scripts/pin_order.py`` under ``openroad -python``,
which reads the LEF as text and the top's database through OpenDB. The
script stops on a pin that is not on the outline, on a pin with more than
one shape and on a pin that belongs to no bus group. With ``--check`` it
compares a file with its source and fails on any difference. It failed on
the top's table of run coua_sdi-08 read against the final database, and on
a LEF whose ``xb_in[0]`` had been moved 40 um inside the outline::

   PINS FAIL doc/pins_coua_sdi.rst differs from its source
   pin_order: xb_in[0] at (40.0, 5.78, 41.0, 5.98) is not on the outline

The partition's table passes ``--check`` against the LEF of clean
build 16. The top's table is written from the ``6_final.odb`` of clean
build 16. Against release 1.0's table only one column changed:
``rst_video_n`` and ``ahb_hresetn`` now reach several cells where release
1.0 named the hub's logic, since release 1.1 samples each reset into the
other clock as well (section 5.2). The pin positions, edges and layers are
those of release 1.0. The partition's pins are placed by its floorplan
stage and are not moved later, and the LEF of every later stage holds the
same pins. A top pin faces the partition pin
that it joins, on the same edge and layer, at the partition's position plus
the partition's origin (section 1). The top's table must therefore be
written again whenever the top's floorplan moves a partition. The 960-um
hub region moved ``u_port2``, ``u_port3`` and their pins 80 um east of the
positions of run coua_sdi-08, and the pins in front of the hub 40 um.

On the partition the south pins stand in front of the column east of the
stack, from x 731.04 to 980.64 um. The strap, the test pins and the clock
come first, then the 40 bits of the I/O ring on a 4.80 um pitch. The north
edge repeats the I/O ring's order for the crosspoint. ``io_rx_data[i]``
and ``xp_rx_data[i]`` share an x position, as do ``io_tx_data[i]`` and
``xp_tx_data[i]``. On the top, the pins that join no single partition pin
(the clocks, resets, test mode, scan enable and the hub's scan chains)
stand on the south edge in front of the hub, from x 2509.92 to
2572.32 um.

4 Partition budgets
===================

4.1 Constraints
---------------

The partition has one set of budgets that serves all four contexts. The
port delays of ``constraints/sdi_port.func.sdc`` are listed below. The
shift mode constraints give the same delays at a period of 40 ns.

.. table:: Partition port delays

   ============================== ===== =========== ========== ===================
   Ports                          Edge  Input max   Output max Clock
                                        / min (ns)  / min (ns)
   ============================== ===== =========== ========== ===================
   ``io_rx_data``, ``io_tx_data`` south 3.0 / 0.0   3.0 / 0.0  ``clk_video``
   ``scan_in``, ``scan_out``      south 3.0 / 0.0   3.0 / 0.0  ``clk_video``
   ``xp_tx_data``, ``xp_rx_data`` north 4.0 / 0.0   4.0 / 0.0  ``clk_video``
   ``xb_in``                      west  4.0 / -0.12 --         ``clk_video``
   ``xb_out``                     east  --          4.0 / 0.0  ``clk_video``
   ``lk_*``                       sides 4.0 / 0.0   4.0 / 0.0  ``clk_video``
   ``ft_*``                       sides 0.0         0.0        virtual ``clk_ahb``
   ============================== ===== =========== ========== ===================

The ``clk_video`` delays count from the clock's mean arrival at the
registers (section 4.2). Each feedthrough bit is bounded by
``set_max_delay 1.0`` from its input pin to its output pin, and the virtual
``clk_ahb`` keeps the tree's latency out of that bound. ``port_id`` has no
budget, since the top ties it, and keeps a bound of one period with no hold
check.

Every input is driven by a ``sg13g2_buf_4`` and every output loads 10 fF.
The clocks get 0.20 ns of setup and 0.05 ns of hold uncertainty, and cells
and nets get 5% early and late derates. ``test_mode`` and ``scan_en`` are
held low by case analysis in function mode and high in shift mode. The
sign-off configuration ``signoff/sdi_port.toml`` gives the same budgets,
driver and load for sign-off to check.

4.2 Derivation
--------------

Every port delay counts from the mean clock arrival at the partition's
registers. ``at_mean_arrival``, one of the sign-off command's SDC
procedures, takes the register clock pin nearest the mean latency of all
registers, with the SRAMs and clock gates left out. At the sign-off of run
sdi_port-22 that mean lies 1.927 ns behind the clock pin at the slow
corner, 1.203 ns at the typical and 0.807 ns at the fast corner. The 487
port registers lie within 0.404 ns of it at the slow corner, where the
limit is 0.5 ns.

A registered path between two partitions has the period less the setup
uncertainty between their mean arrivals, 6.734 - 0.20 = 6.534 ns. Each side
keeps 6.534 - 4.0 = 2.534 ns inside, so 4.0 - 2.534 = 1.466 ns remain for
the top's wire between the facing pins and for any difference between the
two partitions' mean arrivals. A path between a partition and the hub
gives the hub's side the 4.0 ns outside, for its clock to output, its wire
and the logic in front of its capture register.

At the top's pins the budgets are 0.3 ns tighter than the partition's
(2.7 against 3.0 ns for ``io_*``, 3.7 against 4.0 ns for ``xp_*`` and
``xb_*``). Those 0.3 ns hold the top's port buffer and its wire between the
top pin and the partition pin, and any difference between the top's
reference, the mean arrival at the hub's registers, and the partition's.

A feedthrough gets 1.0 ns from pin to pin with the 0.2 ns of setup
uncertainty counted in, which leaves 0.8 ns for the buffer and its wires.
The bound starts at the input pin after a ``sg13g2_buf_4`` has driven the
partition's wire, and ends at the output with 10 fF. The top times each
chain through the partition's Liberty view with its real drivers and
loads. The plan's budget of a strobe is 3.4 ns outside, 1.0 ns in each of
two feedthroughs, the top's wiring and the hub's setup and uncertainty
within 6.734 ns, which leaves about 0.6 ns. An audio output needs 0.45 +
0.1 + 1.0 + 1.0 + 3.4 + 0.2 = 6.15 ns. The AHB-Lite signals keep
10.0 - 4.5 - 2.0 - 0.2 = 3.3 ns for the top's wiring and the hub's logic.

The minimum delays are zero but at ``xb_in``, so the partition's hold
margin at a pin holds only while the top delivers no input earlier than the
receiving partition's mean clock arrival, after 0.05 ns of hold
uncertainty. ``xb_in`` is closed for data that arrives 0.12 ns earlier.
The top's ``xb_in`` pins take their input delay from a hub register, and
flat timing takes that register's early clock against the station flop's
late one with no common path, which costs about 0.1 ns of hold that the
partition alone does not see. The top has no setup left on those bits for
a delay cell, while inside the partition the bits that are short of hold
keep over 1.2 ns of setup. The contexts are still judged against a minimum
of zero.

4.3 Measured against the budgets
--------------------------------

The worst slack of each port group at the partition's sign-off (run
sdi_port-22) is given below. It is read from the sign-off timer's endpoint
list in function mode (``build/signoff/sdi_port/timing/func``), with setup
at the slow corner and maximum RC and hold at the fast corner and minimum
RC. A positive slack meets the budget.

.. table:: Port slack at sign-off (run sdi_port-22)

   ======================== ================ =============== ======================================================
   Ports                    Setup, slow (ns) Hold, fast (ns) Worst setup path
   ======================== ================ =============== ======================================================
   ``io_rx_data``           +2.258           +0.223          to ``u_rx_descramble.line_bits[18]``
   ``io_tx_data``           +2.582           +0.150          from ``u_tx_scramble.io_tx_data[19]``
   ``xp_tx_data``           +1.188           +0.251          to ``u_tx_insert.xp_word[13]``
   ``xp_rx_data``           +0.692           +0.306          from ``u_rx_align.xp_rx_data[16]``
   ``xb_in``                +0.466           +0.094          ``xb_in[163]`` to its station flop
   ``xb_out``               +1.214           +0.157          from ``u_xb_station.xb_out[130]``
   ``lk_w_up_i``            +0.478           +0.083          to ``u_link_node.far_icr_valid_q``
   ``lk_w_dn_i``            +0.949           +0.086          to ``u_link_node.req_data_q[9]``
   ``lk_e_up_i``            +0.486           +0.079          to ``u_link_node.far_rsp_valid_q``
   ``lk_e_dn_i``            +0.476           +0.103          to ``u_link_node.req_own_q``
   ``lk_w_up_o``            +0.350           +0.220          from ``u_link_node.up_ext_port[0]``
   ``lk_w_dn_o``            +0.503           +0.330          from ``u_link_node.req_data_q[11]``
   ``lk_e_up_o``            +0.415           +0.251          from ``u_link_node.up_ext_port[0]``
   ``lk_e_dn_o``            +0.555           +0.288          from ``u_link_node.ins_data_q[25]``
   ``ft_w_i`` to ``ft_e_o`` +0.126           +0.057          ``ft_w_i[63]`` to ``ft_e_o[63]``
   ``ft_e_i`` to ``ft_w_o`` +0.221           +0.051          ``ft_e_i[27]`` to ``ft_w_o[27]``
   ``port_id``              +0.082                           ``port_id[1]`` to ``lk_e_dn_o[85]``
   ``scan_in``              +1.985           +0.192          to the scan input of ``u_fifo_meta.u_sram.rd_data[0]``
   ``scan_out``             +1.558           +0.322          from ``u_anc_parse.event_checksum[1]``
   ======================== ================ =============== ======================================================

.. Written by doc/tables/signoff_tables.py from build/signoff/sdi_port/timing/func/slow_1p08V_125C/sta.tsv, build/signoff/sdi_port/timing/func/fast_1p32V_m40C/sta.tsv

Every port group meets its budget. The partition's worst setup path at
sign-off is ``port_id[1]`` to ``lk_e_dn_o[85]`` (+0.072 ns), which the top
ties. Its worst hold path through a port is the east-to-west feedthrough
(+0.054 ns, ``ft_e_i[16]`` to ``ft_w_o[16]``), and the worst hold path of
all, +0.052 ns, is a scan path inside the partition. Of the budgeted
inputs ``lk_w_up_i`` keeps the least setup slack (+0.370 ns).

4.4 What the top must keep
--------------------------

The conditions below follow from sections 4.2 and 4.3. The top must meet
each of them in its own timing and in flat timing.

.. table:: Conditions on the top

   ====================== ==================================================================
   Interface              Condition
   ====================== ==================================================================
   Clock                  Every partition's mean register arrival equal to the hub's at each
                          corner. A difference counts against the shares below
   Partition to partition For ``xb_*`` and ``lk_*`` in the channels and ``xb_*`` across the
                          hub, the wire between the facing pins within 1.466 ns at the slow
                          corner, less the difference between the two partitions' mean
                          arrivals
   Partition and hub      For ``lk_*`` at the hub, the hub's clock to output, wire and
                          capture logic within 4.0 ns of the mean arrival
   Top pins               For ``io_*``, ``xp_*``, ``xb_*`` and ``scan_*``, the port buffer
                          and its wire within 0.3 ns
   Feedthroughs           Strobes, audio stream and AHB-Lite within the budgets of section
                          4.2, with each feedthrough timed by the Liberty view
   Hold                   No partition input earlier than the receiving partition's mean
                          arrival
   ====================== ==================================================================

The top does not meet the clock condition. Its last ECO stage trims the
partitions' registers to 0.125 ns before the hub's mean at the slow corner
(section 5.1), since the I/O and crosspoint inputs into the partitions fit
their setup budgets at the slow corner and their hold budgets at the fast
corner only near that setting. In flat timing of clean build 16 the
partitions' registers stand 0.101 to 0.117 ns before the hub's at the slow
corner and within 0.017 ns of them at the fast corner, each as the
mean of early and late arrivals, and an input from a top pin or an output
into the hub has to make up that difference. Flat timing (``make
coua_sdi-flat``) reads each level's final netlist and corner SPEF from its
own sign-off run, the partition's SPEF once for each instance, and judges
every instance's pin groups against these budgets. Each figure counts from
that instance's own mean register arrival, the late one for setup and the
early one for hold, because the timer takes the late arrival at a
reference pin for maximum delays and the early one for minimum delays. An
input uses the time from that mean to its arrival at the first gate inside
the partition, and an output the time from its required time at the pin to
the next edge, less the setup uncertainty. For hold the same count gives
the outside's own minimum delay, which the budget takes as zero.

A budget is a delay at the input of the ``sg13g2_buf_4`` that the
partition's constraints name as each data input's driver, so the
partition's own timing adds that driver's delay into the pin's wire, and
the wire itself, on top of the budget. At ``u_port0``'s ``xb_in`` pins,
whose wires cross the partition's SRAM stack, that comes to up to 0.300 ns
at the slow corner. The partition is therefore timed alone on its sign-off
netlist and SPEF under its own constraints
(``scripts/partition_pin_figures.tcl``), and each context figure is the
budget plus the flat figure less the partition's own figure at the same
bit. A context fits exactly when no bit reaches the partition later (setup)
or earlier (hold) than in the partition's own sign-off timing. The flat
figures at the pins stay in each session's summary. Setup is
judged at the slow corner and hold at the fast corner, both in function
mode, and the input slew is judged at the slow corner against the 0.80 ns
that the partition is closed for. The top's own port budgets count from
the mean arrival at the hub's registers, as at sign-off, which sees no
register inside a partition.

The top's last ECO stage holds the hold condition itself
(``flow/coua_sdi/port_hold.tcl``). Each timing view session writes the
partition's mean register latency from its clock pin
(``build/sdi_port/abstract/sdi_port_CORNER.latency``). The stage adds it to
each instance's clock pin arrival, corrected by the difference that flat
timing of the stage's input reads for that instance (section 5.1), reads
every boundary bit's time outside the way flat timing does, and puts a
delay cell at the pin of every bit whose hold outside is under 0.08 ns. The
cell is the smallest of ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``,
``sd2_1`` and ``sd3_1`` that covers the shortfall among those that keep the
bit's setup outside 0.25 ns under its budget, and the stage repeats this
for up to eight rounds. The views read hold through the partition pins up
to 0.095 ns better than flat timing (section 4.5), a little more than the
target covers, so flat timing decides hold there. They read setup on the I/O and crosspoint inputs up to 0.13 ns
better, so those bits get no cell. Their setup and hold are placed by the
clock trim instead. In run coua_sdi-25 the first round put 147 cells and
the second found no bit to delay. Of the cells, 144 are
``sg13g2_dlygate4sd3_1`` on the link outputs of ``u_port1`` and ``u_port2``
toward the hub and 3 are ``sg13g2_buf_1`` on link outputs of ``u_port2``.
The bits under the target that had no room for a cell are the I/O and
crosspoint inputs of every instance, the I/O and crosspoint outputs of
``u_port0``, ``u_port1`` and ``u_port2``, and 158 ``xb_in`` bits of
``u_port0``, whose hold the partition covers (section 4.2).

Routing the stage's changes reroutes every net whose cells moved or
changed, and the router can lengthen other nets near them. In a trial on
clean build 5's databases with the 0.08-ns target, two of the bridge's
read-data nets across the hub grew by 17 and 21 fF, and the slow edges of
their single-strength drivers (``sg13g2_o21ai_1``, 1.04 ns) took
``u_hub.u_bridge.ack_rdata[20]`` from +0.357 to -0.122 ns of setup.
Before routing, the stage therefore sizes up every gate of one strength
with over 0.8 ns of slew at the slow corner on a path within 0.5 ns of
setup, or puts an ``sg13g2_buf_4`` beside it where the library has no next
size. In run coua_sdi-25 it sized up 13 gates and buffered 18.

The figures below are those of the final design (clean build 16, runs
sdi_port-22 and coua_sdi-25), read with the kit's standard-cell library from
``build/flat/contexts_func_slow.rst`` and ``contexts_func_fast.rst``, which
give every instance and pin group. The table is written by
``doc/contexts_table.py``.

.. table:: Partition contexts in flat timing, function mode (clean build 16, runs sdi_port-22 and coua_sdi-25)

   ==================================== ======== ======== ======== ======== ======
   Figure (ns)                          u_port0  u_port1  u_port2  u_port3  Budget
   ==================================== ======== ======== ======== ======== ======
   Mean register arrival, late, slow    3.425    3.434    3.425    3.422
   Mean register arrival, late, fast    1.495    1.490    1.475    1.503
   ``xb_in`` outside                    3.979    1.246    1.795    1.258    4.0
   ``xb_out`` outside                   1.966    2.508    1.985    3.715    4.0
   ``lk_*`` inputs outside, worst       2.048    2.114    2.190    1.986    4.0
   ``lk_*`` outputs outside, worst      2.179    1.810    1.999    2.069    4.0
   ``io_rx_data`` outside               2.945    2.935    2.944    2.948    3.0
   ``io_tx_data`` outside               2.713    2.723    2.713    2.710    3.0
   ``xp_tx_data`` outside               3.942    3.932    3.941    3.944    4.0
   ``xp_rx_data`` outside               3.727    3.737    3.728    3.725    4.0
   ``ft_w_i`` to ``ft_e_o``, pin to pin 0.653    0.426    0.552    0.418    1.0
   ``ft_e_i`` to ``ft_w_o``, pin to pin 0.543    0.569    0.439    0.408    1.0
   Hold outside, worst, fast            +0.034   +0.034   +0.032   +0.027   0.0
   Input slew, worst, slow              0.740    0.734    0.649    0.522    0.80
   Setup slack through the pins, slow   +0.451   +0.724   +0.695   +0.695
   Hold slack through the pins, fast    +0.158   +0.163   +0.129   +0.150
   ==================================== ======== ======== ======== ======== ======

Every context fits. ``u_port0`` takes 3.979 ns of its 4.0 ns on ``xb_in``
(worst ``xb_in[92]``) with no expansion bus hold buffer, and keeps
+0.140 ns of hold outside there. The I/O and crosspoint inputs take up to
2.948 ns of their 3.0 ns (``u_port3`` ``io_rx_data``) and 3.944 ns of
their 4.0 ns (``u_port3`` ``xp_tx_data``). The tightest hold context is
``u_port3``'s ``xp_tx_data`` at +0.027 ns (``xp_tx_data[0]``). No input
slew misses. The worst, 0.740 ns into ``u_port0``'s ``ft_w_i``, is within
the 0.80 ns that the partition is closed for. The slew is read at the
partition's first leaf pin on each boundary net, since the timer keeps
none at a hierarchical pin.

Flat timing reads setup +0.080 ns at the slow corner and hold +0.046 ns at
the fast corner in function mode, and shift mode passes at the slow corner
(setup +0.465 ns, hold +0.209 ns) and at the fast corner (setup +1.517 ns,
hold +0.046 ns). The worst setup in shift mode is the bound of one video
period from ``ahb_hresetn`` to the first stage of its copy in
``clk_video`` (section 5.2). ``make coua_sdi-flat`` passes on the final
design::

   PASS flat timing func slow
   PASS flat timing func fast
   PASS flat timing shift slow
   PASS flat timing shift fast

The script was also seen to fail on a missing SPEF
(``FAIL flat timing: ... does not exist``), as the target runs it on a slow
partition view without ``max_transition``, and on a missing or unparsed
file of the partition's own figures.

4.5 Views against flat timing
-----------------------------

The top's sign-off times each partition through its Liberty view. ``make
coua_sdi-views-vs-flat`` times the top that way, with the same netlist,
SPEF and constraints, and compares the worst slack through each instance's
pin groups with flat timing, both on the cell library that sign-off reads,
so that the views give sign-off's own figures. On the final design (run
coua_sdi-25) it gives setup +0.145 ns and hold +0.070 ns through the
views. The spread of the difference (views less flat) over the four
instances is given below, with setup at the slow corner and hold at the
fast corner, as written by ``doc/views_table.py``. A positive figure means
that the views are optimistic.

.. table:: Views less flat, worst slack through the partition pins, run coua_sdi-25 (ns)

   ======================== =============== ===============
   Group                    Setup, slow     Hold, fast
   ======================== =============== ===============
   ``io_rx_data``           +0.121 / +0.123 +0.030 / +0.040
   ``io_tx_data``           -0.079 / -0.077 +0.022 / +0.031
   ``xp_tx_data``           +0.118 / +0.120 +0.029 / +0.040
   ``xp_rx_data``           -0.072 / -0.070 +0.022 / +0.032
   ``xb_in``                -0.122 / -0.007 +0.074 / +0.095
   ``xb_out``               -0.116 / -0.007 +0.016 / +0.095
   ``lk_*`` inputs          -0.062 / +0.319 +0.010 / +0.068
   ``lk_*`` outputs         -0.075 / +0.073 +0.029 / +0.068
   ``ft_w_i`` to ``ft_e_o`` -0.353 / -0.266 +0.033 / +0.036
   ``ft_e_i`` to ``ft_w_o`` -0.005 / +0.025 -0.013 / +0.006
   ======================== =============== ===============

The views read hold better than flat timing on every group but the
east-to-west feedthroughs, by up to 0.095 ns (``u_port2`` ``xb_out``), and
setup better by up to 0.319 ns on the link inputs (``u_port1``
``lk_e_dn_i``). The views' setup and hold checks are scalar, which is what
OpenROAD's ``write_timing_model`` writes for a block, so they cannot
follow the slew and load at each pin, and the west-to-east feedthrough
chain reads up to 0.353 ns worse through them because the lumped pin
capacitance of the next partition's feedthrough input loads the driver. A
sign-off through these views therefore needs 0.095 ns of hold margin at
the fast corner and 0.319 ns of setup margin at the slow corner on every
path through a partition pin before it stands for flat timing. The top's
sign-off keeps +0.070 ns of hold, less than that margin, and flat timing
of the same databases is what shows hold met (+0.046 ns). The comparison
was run on clean build 16's databases after the build (``make
coua_sdi-views-vs-flat``, 00:37 to 00:39 UTC).

5 Integration notes
===================

5.1 Clocks
----------

The design has two clocks, each named as its port, which are asynchronous
in function mode. They are listed below.

.. table:: Clocks

   ============= ======== ====== ================ ===========================
   Clock         Function Shift  Top pin          Used in
                 period   period
                 (ns)     (ns)
   ============= ======== ====== ================ ===========================
   ``clk_video`` 6.734    40     south, x 2548.32 the hub and all four
                                 um, Metal4       partitions
   ``clk_ahb``   10.0     40     south, x 2543.52 the hub's AHB slave and its
                                 um, Metal4       half of the bridge
   ============= ======== ====== ================ ===========================

Each partition's ``clk_video`` pin stands on its south edge at x 788.64 um
on Metal4. The partition's constraints also create a virtual ``clk_ahb``,
which only anchors the feedthroughs' port delays. The top's constraints
hold every crossing between the clocks by ``set_max_delay
-ignore_clock_latency`` of one video period and ``set_false_path -hold``,
never by clock groups.

The clock tree latency that the partition's timing views give is listed
below, with the mean register arrival at the partition's sign-off (run
sdi_port-22). Both are counted from the partition's clock pin, and the
views have no source latency.

.. table:: Partition clock figures (run sdi_port-22, ``build/sdi_port/abstract/sdi_port_<corner>.lib``)

   ======= ========= ============== ============== =============
   Corner  Clock pin Min tree path, Max tree path, Mean register
           load (pF) rise / fall    rise / fall    arrival (ns)
                     (ns)           (ns)
   ======= ========= ============== ============== =============
   slow    0.2252    0.405 / 0.406  2.367 / 2.381  1.927
   typical 0.2103    0.257 / 0.262  1.518 / 1.543  1.203
   fast    0.1964    0.174 / 0.177  1.043 / 1.062  0.807
   ======= ========= ============== ============== =============

.. Written by doc/tables/signoff_tables.py from build/sdi_port/abstract/sdi_port_slow.lib, build/sdi_port/abstract/sdi_port_typ.lib, build/sdi_port/abstract/sdi_port_fast.lib, build/signoff/sdi_port/report.json

The minimum path is the early branch to the partition's three SRAMs, whose
clock to output needs the clock ahead of the registers. The registers are
reached through the longer paths. At sign-off the partition's clock skew
is 0.882 ns, its port registers lie within 0.404 ns of their mean, and the
slew at its clock pins is at most 56.1 ps at the typical corner.

The top's video clock is a trunk in the south channel. A ``sg13g2_buf_16``
root at x 2548 um feeds one branch for each partition, each in its own row
of the channel. In run coua_sdi-25 the branch to ``u_port0`` has 5
``sg13g2_buf_16`` over 1740 um, to ``u_port1`` 2 over 709 um, to
``u_port2`` 4 over 1261 um and to ``u_port3`` 6 over 2292 um. The hub's
registers have their own tree, fed from the pin through delay pads beside
it. The clock stage sets the partitions one skew after the hub, counted on
the view's longest tree path (``port_skew`` of 0.30 ns in
``flow/coua_sdi/clock.tcl``). Before balancing, the hub's registers stood
at 2.039 ns and the partitions' registers at 3.623 ns less that skew.

The balance is trimmed again on extracted wires in both ECO stages, with
pads in front of the partitions' clock pins and in front of the hub's tree,
and with finer steps that resize one pad of a branch, of the trunk or in
front of the hub. The last ECO stage does not count the partitions'
registers from the view's tree path. Flat timing of both levels' final
netlists on the flow's extraction (``flow/coua_sdi/flat_clock.tcl``, one
session a corner) gives each instance's mean register arrival, and the
stage corrects the views' figure (clock pin plus the mean latency written
with the view) by the difference. In run coua_sdi-25 flat timing placed
the registers 18 to 25 ps earlier than the views at the slow corner and 3
to 7 ps earlier at the fast corner. The stage trims the four partitions
to within 8 ps of each other and to 0.125 ns before the hub's mean at the
slow corner. The I/O and crosspoint inputs into the partitions need that
lateness. Their setup outside at the slow corner and their hold outside at
the fast corner both fit only within about 25 ps of it (run coua_sdi-22).
Each pad and each new size of a branch is judged by the spread of all
four partitions, since the smallest pad, about 0.09 ns, can make the
earliest partition the latest one round after round when it is judged
against the slowest of the other three alone. The trim lines of run
coua_sdi-25 are given below. The final timing round
trims to the hub's mean plus the skew on the views and the last ECO stage
to its own setting, so the last column counts against each stage's own
target.

.. table:: Clock trim on extracted wires (run coua_sdi-25)

   ================== ================= =============== ========== =================
   Stage              Pads and resizes  Partition clock Pin spread Partitions off
                                        pins, slow (ns) (ns)       their target (ns)
   ================== ================= =============== ========== =================
   Final timing round 9 pads, 3 resized 1.450 to 1.455  0.005      -0.001
   Last ECO stage     7 pads, 5 resized 1.687 to 1.698  0.005      -0.005
   ================== ================= =============== ========== =================

.. Written by doc/tables/top_logs.py from build/coua_sdi/6_final.log, build/coua_sdi/7_fix.log

The arrivals of clean build 16 are given below. The partitions' clock pins
are read from the last trim, and the means from flat timing. The top's
budgets count from the hub's register nearest its mean of early and late
arrivals, so the partitions are also given that way.

.. table:: Clock arrival in the top (clean build 16)

   =================================================== ============== ============== ==============================
   Figure                                              Slow (ns)      Fast (ns)      Source
   =================================================== ============== ============== ==============================
   Partition clock pins                                1.687 to 1.698                last clock trim, ``7_fix.log``
   Partition registers, mean (late)                    3.422 to 3.434 1.475 to 1.503 flat timing, each instance
   Partition registers, mean of early and late         3.228 to 3.243 1.386 to 1.412 flat timing, each instance
   Hub ``clk_video`` registers, mean of early and late 3.344          1.395          flat timing
   Hub ``clk_ahb`` registers, mean of early and late   0.984          0.414          flat timing
   =================================================== ============== ============== ==============================

.. Written by doc/tables/top_logs.py from build/coua_sdi/7_fix.log, build/flat/contexts_func_slow.txt, build/flat/contexts_func_fast.txt

The partitions' registers therefore stand 0.101 to 0.117 ns before the
hub's at the slow corner, near the last stage's setting of 0.125 ns, and
within 0.017 ns of them at the fast corner. At the top's sign-off of run
coua_sdi-25 the ``clk_video`` skew is 0.398 ns and its port registers lie
within 0.152 ns of their mean. The worst clock pin slew is
55.4 ps at the typical corner, against a limit of 150 ps.

5.2 Resets
----------

The partition has no reset pin. The hub synchronizes the video reset and
sends it to the partitions as ``sb_reset`` (bit 89 of the down bundle), one
register a hop. The near ports delay their copy by one cycle, and all
four partitions leave reset in the same cycle. The reset inputs of the top
are listed below with their minimum lengths, which the interface
specification sets.

.. table:: Resets

   =============== ==================== ====================== ============================
   Reset           Kind                 Minimum length         Synchronized
   =============== ==================== ====================== ============================
   ``rst_video_n`` asynchronous, active 16 ``clk_video`` and 4 in the hub, into
                   low                  ``clk_ahb`` cycles     ``clk_video`` and into
                                                               ``clk_ahb``
   ``ahb_hresetn`` HRESETn, asserted    4 ``clk_ahb`` and 8    only into ``clk_video``, for
                   asynchronously,      ``clk_video`` cycles   the bridge
                   released with
                   ``clk_ahb``
   =============== ==================== ====================== ============================

``ahb_hresetn`` resets the AHB slave's registers directly and is timed in
the AHB-Lite budget of 4.5 ns, for recovery and removal at those registers.
``rst_video_n`` has an input delay of zero and a bound of one video period
to the first stages of its synchronizers. Each reset also reaches the
other clock's half of the bridge through two stages that sample it as
data, so that half enters and leaves reset at edges of its own clock, two
or three cycles after the pin. The constraints bound ``ahb_hresetn`` by one
video period to the data pin of the first stage in ``clk_video``. Test mode
holds every internal reset inactive.

5.3 Test mode and scan
----------------------

``test_mode`` is a static input. It holds every internal reset inactive and
every clock gate open, and it may change only while the clocks are stopped
or ``rst_video_n`` is low. In shift mode ``scan_en`` and ``test_mode`` are
high and both clocks run at 40 ns. The design has 20 chains, and no chain
mixes clocks. The chains are listed below with the lengths of the final
netlists of both levels, as the project checks give them.

.. table:: Scan chains (runs sdi_port-22 and coua_sdi-25)

   ======== ===================== ============== =========== ==================
   Chains   Pins                  Clock          Flops a     Top pins
                                                 chain
   ======== ===================== ============== =========== ==================
   0 to 15  ``scan_in[4p+3:4p]``, ``clk_video``, 921, 921,   south, in front of
            ``scan_out[4p+3:4p]`` port p         921 and 921 port p
   16 to 18 ``scan_in[18:16]``,   ``clk_video``, 1308, 1308  south, in front of
            ``scan_out[18:16]``   hub            and 1306    the hub
   19       ``scan_in[19]``,      ``clk_ahb``,   94          south, in front of
            ``scan_out[19]``      hub                        the hub
   ======== ===================== ============== =========== ==================

.. Written by doc/tables/scan_tables.py from build/checks2/scan_final/port/sim.log, build/checks2/scan_final/top/sim.log

Every chain of both levels ends on a register that reset clears, so each
``scan_out`` is known from reset in function mode. The last registers of
the final netlists of clean build 16 are listed below.

.. table:: Chain ends (runs sdi_port-22 and coua_sdi-25)

   ================ =====================================
   Pin              Last register
   ================ =====================================
   ``scan_out[0]``  ``u_tx_insert.u_queue.emit_pos[1]``
   ``scan_out[1]``  ``u_regs.filter_fields[185]``
   ``scan_out[2]``  ``u_fifo_meta.read_ptr[6]``
   ``scan_out[3]``  ``u_anc_parse.event_checksum[1]``
   ``scan_out[16]`` ``u_hub.u_regs.g_entry[15].line[11]``
   ``scan_out[17]`` ``u_hub.u_library.sched_pending[1]``
   ``scan_out[18]`` ``u_hub.u_merge.aud_last``
   ``scan_out[19]`` ``u_hub.u_ahb_slave.ready_wait_q[0]``
   ================ =====================================

.. Written by doc/tables/scan_tables.py from build/sdi_port/6_final.odb, build/coua_sdi/7_fix.odb

The partition's ``scan_out[0]`` to ``scan_out[3]`` are the top's chains
4p to 4p+3 of port p. The scan shift simulation passes every chain of both
final netlists, with the lengths of the table above (18,752 flops at the
top), and the four-state simulation of the final netlists finds no unknown
control output in 400 cycles after reset. The top's scan pins have the I/O
ring's budget of 2.7 ns, and the partition's have 3.0 ns.

5.4 Power
---------

The partition's supply pins are its TopMetal1 straps, 20 a net, 6.0 um
wide, over the full height, with VDD and VSS 25.2 um apart on a pitch of
50.4 um a net. Their positions are in the partition's pin order file.
Inside the partition, Metal5 straps of 1.6 um over the SRAMs (VDD and VSS
in turn every 21 um) join the SRAMs' Metal4 supply pins, and Metal1 rails
feed the rows.

The top carries its grid on TopMetal1 and TopMetal2. The parts of
``flow/coua_sdi/pdn.tcl`` in the final database are listed below.

.. table:: Top grid (``build/coua_sdi/7_fix.odb``, run coua_sdi-25)

   ==================== ========= ============================================================
   Part                 Layer     Shape
   ==================== ========= ============================================================
   Main straps          TopMetal2 4.8 um lines running east and west, a VDD and VSS pair every
                                  25.2 um from the south channel to the partitions' north edge
   North pair           TopMetal2 4.8 um, with VDD centred 3 um above the partitions
   South edge           TopMetal2 a 2.4 um VSS line at y 10 um, in two pieces
   Hub region           TopMetal1 4.0 um pairs on a 75.6 um pitch, 13 pairs
   Over the partitions  TopMetal1 4.0 um stubs in the south and north channels on every other
                                  pair of the partition's straps, 80 in all
   Margins and channels TopMetal1 one 4.0 um pair in each margin and in each channel between
                                  partitions, for the rows of port buffers and diodes
   Library SRAMs        Metal5    1.6 um stripes over each bank, VDD and VSS in turn every 10
                                  um, 12 a bank
   ==================== ========= ============================================================

.. Written by doc/tables/top_database.py from build/coua_sdi/7_fix.odb

TopMetal2 holds 94 lines of 4.8 um and the two pieces of 2.4 um, so the
kit's wide-line spacing rule for TopMetal2 (TM2.bR) never applies, and the
project's own spacing check passes on the top's GDS. The top's TopMetal2
lines join the partition's straps through vias where they cross them, and
the top's TopMetal1 stubs continue ten straps of each net into the south
and north channels. The top is fed only at its south edge, where its
supply pins are the two lowest TopMetal2 pairs (listed in the top's pin
order file). Because TopMetal2 runs east and west only, the current of a
partition runs north on the partition's straps from their south ends.

The static drop limit of 3% per rail is split into 2.0% inside a partition
and 1.0% at the top, because the drops of the two levels add. Each level's
analysis is fed where the current enters it, the partition's at the south
ends of its ten landing straps of each net (``signoff/sdi_port.toml``) and
the top's at the 57 south ends of its TopMetal1 straps of each net. The
drops of both sign-offs are given below.

.. table:: Static drop at sign-off (clean build 16)

   ==== ========================== ======================= =====
   Rail Partition, run sdi_port-22 Top, run coua_sdi-25    Sum
   ==== ========================== ======================= =====
   VDD  0.42% (5.09 mV) of 2.0%    0.65% (7.75 mV) of 1.0% 1.07%
   VSS  0.43% (5.19 mV) of 2.0%    0.61% (7.34 mV) of 1.0% 1.04%
   ==== ========================== ======================= =====

.. Written by doc/tables/signoff_tables.py from build/signoff/sdi_port/ir/VDD.log, build/signoff/coua_sdi/ir/VDD.log, build/signoff/sdi_port/ir/VSS.log, build/signoff/coua_sdi/ir/VSS.log

Both levels together use about 1.1% of the 3% on either rail. The worst
points of the top lie just below the lower library bank, at (2556, 877) um
for VDD and (2272, 873) um for VSS. The partition's sign-off puts its own
power at 42.7 mW in the workload run, and the top's sign-off puts the
top's at 189.4 mW.

5.5 Corners and views
---------------------

The corners of the views and of sign-off are listed below. Timing has 5%
early and late derates at every corner. Sign-off takes the slow corner
with maximum RC and the fast corner with minimum RC. The kit's extraction
rules are nominal only, so maximum and minimum RC are the nominal
capacitance times 1.12 and 0.88, at sign-off and in the flow's SPEFs of
both levels.

.. table:: Corners

   ======= =================== ====== =========== =================
   Corner  Library name        Supply Temperature Main use
   ======= =================== ====== =========== =================
   slow    ``slow_1p08V_125C`` 1.08 V 125 C       setup, slew, drop
   typical ``typ_1p20V_25C``   1.20 V 25 C        power, clock slew
   fast    ``fast_1p32V_m40C`` 1.32 V -40 C       hold
   ======= =================== ====== =========== =================

The views are listed below, each partition view with the make target that
writes it. The top's files under ``build/coua_sdi/views`` are written by
``make coua_sdi-views``, its SDCs as the timer holds them on the final
layout, and its GDS by ``make coua_sdi-gds`` with the routed partition
merged in. The package that an integrator receives is gathered by ``make
handoff`` (``flow/handoff.mk``, section 5.7).

.. table:: Views delivered

   ======= ====================================================== ===================================================
   View    Partition                                              Top
   ======= ====================================================== ===================================================
   GDS     ``build/sdi_port/6_final.gds`` (``make sdi_port-gds``) ``build/coua_sdi/7_fix.gds``
   LEF     ``build/sdi_port/abstract/sdi_port.lef``               ``build/coua_sdi/views/coua_sdi.lef``
           (``make sdi_port-abstract``)
   Liberty ``build/sdi_port/abstract/sdi_port_<corner>.lib``      ``build/coua_sdi/views/coua_sdi_<corner>.lib``
           (``make sdi_port-abstract``)
   Netlist ``build/sdi_port/6_final.v`` (``make sdi_port-eco``)   ``build/coua_sdi/views/coua_sdi.v``
   SPEF    ``build/sdi_port/6_final_<corner>.spef``               ``build/coua_sdi/views/coua_sdi_<corner>.spef``
           (``make sdi_port-eco``)
   SDC     ``constraints/sdi_port.func.sdc`` and                  ``build/coua_sdi/views/coua_sdi.func.sdc`` and
           ``sdi_port.shift.sdc``, committed                      ``coua_sdi.shift.sdc``
   ======= ====================================================== ===================================================

Every Liberty view is written from its level's final database with that
corner's SPEF, each in a session with only its own corner loaded. The
partition's views leave out the clock pin's driver and the top's views
every input driver, since the timing model would count a driver's delay
into every arc. The partition's ``clk_video`` takes the slew that the
top's trunk delivers instead (0.11 ns slow, 0.07 ns typical, 0.05 ns fast,
as measured in run coua_sdi-11; at the top's sign-off of clean build 16
three pins read 0.117 ns slow, 0.078 ns typical and 0.055 ns fast, and
``u_port2``'s, behind a branch buffer that the trim made an
``sg13g2_buf_4``, 0.193, 0.119 and 0.075 ns),
since an ideal edge speeds up the partition's own tree and the views then
read hold at its input registers better than flat timing. The top's views
set the clocks' source latency to zero, so that the next level adds its
own. The views' limits are listed below.

.. table:: Limits of the timing views

   ======================== =================================================================
   Limit                    Effect
   ======================== =================================================================
   Scalar setup and hold    The partition's arcs are single values, taken with the sign-off
   arcs                     driver, so a slower edge at a pin does not change the check
   Input slew limit         The partition is closed for any input slew up to 0.80 ns, which
                            its views carry as the ``max_transition`` of each of the 640 data
                            input pins (``flow/sdi_port/input_slew.tcl``)
   Clock slew               The partition's views are timed with the trunk's slew on
                            ``clk_video``, so a tree of another slew reads differently
   Top's own views          The top's views carry no ``max_transition`` on their inputs, so a
                            timer of the next level does not report a slow edge at them
   ======================== =================================================================

The
committed constraints of both levels source
``/opt/signoff/sdc.tcl``, the sign-off command's SDC procedures, for
``at_mean_arrival``. The package therefore carries standalone copies of
the constraints in place of the committed files (section 5.7).

5.6 Known limits
----------------

Both levels of clean build 16 pass sign-off, each with SIGNOFF PASS in
both modes at every corner, and every own check of ``make signoff``
passes, so the release is signed off. The sign-off figures are given
below. The worst partition pin
slew is read from flat timing's contexts, since the slew report of the
top's sign-off names only its single worst pin, an address pin of the
lower library bank.

.. table:: Sign-off of clean build 16

   ============================== ============= ================
   Figure                         sdi_port-22   coua_sdi-25
   ============================== ============= ================
   Setup slack, slow              +0.082 ns     +0.145 ns
   Hold slack, fast               +0.051 ns     +0.070 ns
   ``clk_video`` skew, slow       0.882 ns      0.398 ns
   Port registers from their mean 0.404 ns      0.152 ns
   Clock pin slew, typical        56.1 ps       55.4 ps of 150
   Worst partition pin slew, slow               0.740 ns of 0.80
                                                (``u_port0``
                                                ``ft_w_i``)
   Static drop, VDD / VSS         0.42% / 0.43% 0.65% / 0.61%
   ============================== ============= ================

.. Written by doc/tables/signoff_tables.py from build/signoff/sdi_port/report.json, build/signoff/coua_sdi/report.json, build/flat/contexts_func_slow.rst, build/signoff/<level>/ir

Flat timing of both levels' final netlists with their corner SPEFs reads
setup +0.080 ns (slow) and hold +0.046 ns (fast) in function mode, and
every partition context fits. The limits below remain, each with its
figure and the section that gives it.

.. table:: Open items

   ========================= ======================================================== ========================
   Item                      Figure                                                   Source
   ========================= ======================================================== ========================
   Context margins           the tightest contexts keep 0.021 ns of setup             section 4.4, ``make
                             (``u_port0`` ``xb_in``) and 0.027 ns of hold             coua_sdi-flat``
                             (``u_port3`` ``xp_tx_data``)
   Partition clock slew      ``u_port2``'s clock pin takes 0.193 ns of slew at the    section 5.5
                             slow corner, where the views assume 0.11 ns
   Views against flat timing views optimistic by up to 0.319 ns of setup and 0.095 ns ``make
                             of hold (section 4.5), so the top's sign-off through     coua_sdi-views-vs-flat``
                             them stands for flat timing only with that margin
   Cell library revision     the flow, the views and flat timing read the kit's       section 5.7.3
                             standard cells (0.1.4), sign-off the flow platform's
                             copy (0.1.3), which is faster by up to 0.046 ns of setup
                             in the partition and 0.024 ns of hold in flat timing
   Scalar view arcs          the partition's Liberty views hold single-valued setup   section 5.5
                             and hold arcs, as ``write_timing_model`` writes them
   ========================= ======================================================== ========================

Clean build 16 moved no partition, SRAM or pin against run coua_sdi-10,
so section 3 and the pin positions of both pin order files hold for it.
``scripts/pin_order.py --check`` passes on the partition's file against
clean build 16's LEF, and the top's file is written from clean build 16's
database.

5.7 Hand-off package
--------------------

``make handoff`` gathers the views of both levels under ``build/handoff``,
in a folder for each level, and writes ``MANIFEST.rst`` and ``SHA256SUMS``
beside them. The manifest lists every file with its checksum, the make
target that wrote it, the final database that it was taken from and the
run of that database. A run is named only when the database's checksum
starts as ``HANDOFF_RUNS`` in ``flow/handoff.mk`` records it for that run,
and it is marked as signed off only when the sign-off report in
``build/signoff/<level>`` names exactly that database. The bus
plan, the budgets and the pin orders are not copied into the package. The
manifest lists this datasheet and the two pin order files with their
checksums instead. On clean build 16 the package held 22 files of release
1.1, both databases were named as runs sdi_port-22 and coua_sdi-25 with
sign-off PASS, and its own check passed all 12 sessions::

   HANDOFF ANTENNA PASS build/handoff/coua_sdi/coua_sdi.lef: 869 pins, 421 with gate area, 448 with diffusion area, 869 with metal area, 0 with neither
   HANDOFF ANTENNA PASS build/handoff/sdi_port/sdi_port.lef: 1277 pins, 641 with gate area, 867 with diffusion area, 1277 with metal area, 0 with neither
   HANDOFF MANIFEST PASS 22 files, 2 databases, 12 of 12 check sessions passed

The package was gathered in the build's own checkout, so its manifest
gives the checksums of this datasheet and of the pin order files as they
stood at commit 517b3ad, before this datasheet was written again for
clean build 16. It names the commit as ``517b3ad-dirty``, because the
sign-offs' records had written the run table in that checkout. The files
of the package are listed below.

.. table:: Package files (``build/handoff``)

   ====================================== ========================================== ===================================
   File                                   Taken from                                 Notes
   ====================================== ========================================== ===================================
   ``sdi_port/sdi_port.gds``              ``build/sdi_port/6_final.gds``
   ``sdi_port/sdi_port.v``                ``build/sdi_port/6_final.v``
   ``sdi_port/sdi_port.lef``              ``build/sdi_port/abstract/sdi_port.lef``   antenna areas added
   ``sdi_port/sdi_port_<corner>.lib``     ``build/sdi_port/abstract``                slow, typ and fast
   ``sdi_port/sdi_port_<corner>.spef``    ``build/sdi_port/6_final_<corner>.spef``   slow, typ and fast
   ``sdi_port/sdi_port.<mode>.sdc``       ``constraints/sdi_port.<mode>.sdc``        standalone copy, func and shift
   ``coua_sdi/coua_sdi.gds``              ``build/coua_sdi/7_fix.gds``               the routed partition merged in
   ``coua_sdi/coua_sdi.v``                ``build/coua_sdi/7_fix.v``                 instantiates ``sdi_port``
   ``coua_sdi/coua_sdi.lef``              ``build/coua_sdi/views/coua_sdi.lef``      antenna areas added
   ``coua_sdi/coua_sdi_<corner>.lib``     ``build/coua_sdi/views``                   slow, typ and fast
   ``coua_sdi/coua_sdi_<corner>.spef``    ``build/coua_sdi/7_fix_<corner>.spef``     slow, typ and fast
   ``coua_sdi/coua_sdi.<mode>.sdc``       ``constraints/coua_sdi.<mode>.sdc``        standalone copy, func and shift
   ====================================== ========================================== ===================================

The SPEFs are the flow's own extraction of each final database, with the
corner capacitance of section 5.5. The top's LEF and Liberty views are
those of ``make coua_sdi-views``, which ``make handoff`` calls first and
which writes nothing while the final database is current. ``make signoff``
does not write them, so on clean build 16 ``make handoff`` wrote all six
from the final database, each stage before them finding its inputs
unchanged.
``HANDOFF_VIEWS=`` on the command line leaves it out, so that views already
written are gathered without any stage rule being reached.

5.7.1 Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints take their port budgets from ``at_mean_arrival``,
which an integrator does not have. ``scripts/handoff_sdc.tcl`` therefore
reads the committed SDC of each level and mode on the final database, with
the Liberty views and SPEFs of all three corners loaded, and writes the
timer's own copy with ``write_sdc``. Every budget in the copy is a number
against a reference pin, the register clock pin nearest the mean arrival at
the three corners together. Sign-off picks a reference for each corner
alone, three different registers of the partition in run sdi_port-22, so
its budgets move by the difference of their clock arrivals. That
difference was up to 0.013 ns in release 1.0 and was not read for clean
build 16. The copy
also sets the real clocks propagated, which sign-off does itself after
reading the committed SDC. The script and the check fail when a copy holds
a ``source``, ``read_sdc`` or ``include`` command. The reference pins are
given below.

.. table:: Reference pins of the standalone constraints (runs sdi_port-22 and coua_sdi-25)

   ======== ============= ========================================================================
   Level    Clock         Reference pin
   ======== ============= ========================================================================
   sdi_port ``clk_video`` ``u_fifo_aud.free_count[0]$_DFF_PP0_/CLK``
   coua_sdi ``clk_video`` ``u_hub.u_merge.g_port[2].u_buffer.g_slot[9].slot_word[13]$_DFF_P_/CLK``
   coua_sdi ``clk_ahb``   ``u_hub.u_bridge.request_wdata[16]$_DFF_P_/CLK``
   ======== ============= ========================================================================

.. Written by doc/tables/handoff_tables.py from build/handoff/sdi_port/sdi_port.func.sdc, build/handoff/coua_sdi/coua_sdi.func.sdc

An integrator's timer must also check recovery and removal
(``sta_recovery_removal_checks_enabled``), as sign-off does.

5.7.2 Antenna areas
~~~~~~~~~~~~~~~~~~~

``write_abstract_lef`` writes no antenna figures and has no option for
them. ``scripts/handoff_antenna.py`` adds them to the package's copies of
both abstracts from the final database. For each signal pin it sums the
``ANTENNAGATEAREA`` of every cell input on the pin's net and the
``ANTENNADIFFAREA`` of every driver and antenna diode on it, as the kit's
cell and SRAM LEFs give them, and the top takes a partition pin's figures
from the annotated partition abstract. A pin gets ``ANTENNADIFFAREA`` and,
under ``ANTENNAMODEL OXIDE1``, ``ANTENNAGATEAREA``, both without a layer.
It also gets ``ANTENNAPARTIALMETALAREA`` for each layer on which its net is
routed inside the block, summed from the routed segments of the final
database.
The script fails on a master without figures and on an output without a
driver, and it reads the written abstract back through OpenDB and fails
when a pin's areas differ from those it summed. The pins of both abstracts are counted below.

.. table:: Antenna areas on the package's abstracts (runs sdi_port-22 and coua_sdi-25)

   ======== =================================== =========================== ========================
   Level    Inputs with gate area               Outputs with diffusion area Range (um2)
   ======== =================================== =========================== ========================
   sdi_port 641, of which 231 also with a diode 636                         gate 0.109 to 4.352,
                                                                            diffusion 0.707 to 6.046
   coua_sdi 421                                 448                         gate 0.109 to 2.902,
                                                                            diffusion 0.707
   ======== =================================== =========================== ========================

.. Written by doc/tables/handoff_tables.py from build/handoff/sdi_port/sdi_port.lef, build/handoff/coua_sdi/coua_sdi.lef

The segments overlap at each bend, which is counted twice, so the metal
areas are slightly high. On the partition of clean build 16 the largest is
158.7 um2 on Metal3 (``xb_in[162]``), and Metal5 carries up to 149.7 um2
with a mean of 41.7 um2 over 862 pins. ``ANTENNAPARTIALCUTAREA`` is not
written, because the script leaves the vias out, and neither is a side
area. The wire inside each level is held to the antenna rules by that
level's own sign-off.

5.7.3 Own check
~~~~~~~~~~~~~~~

``scripts/handoff_check.tcl`` times the package alone, in a fresh OpenSTA
session for each level, mode and corner, with the kit's Liberty files and
nothing else outside the package. The level ``sdi_port`` is the partition's
netlist with its SPEF, ``coua_sdi`` the top's netlist on the partition's
Liberty view of the corner, as at sign-off, and ``flat`` the top with the
partition's netlist and SPEF in every instance (``read_spef -path``). Each
session reads the mode's standalone SDC and is timed at the slow and fast
corners. A session fails on any of the conditions below.

* A package file or kit view is missing.
* The SDC holds a ``source``, ``read_sdc``, ``include``, ``exec`` or
  ``open`` command.
* Reading the views, the netlists, the SPEFs or the SDC gives a warning or
  an error, such as a name in the SDC that matches nothing.
* The session stops before its verdict line.
* A driver of a loaded net has no parasitics.
* ``check_setup`` finds an unconstrained endpoint or an input without a
  delay that no ``set_max_delay`` bounds, or any other finding.
* Setup or hold slack is negative.

Every session runs, and ``make handoff`` writes the manifest with each
verdict and then fails if a session failed. The check's slacks are given
below against those of the sign-off runs sdi_port-22 and coua_sdi-25, read
from ``build/signoff/<level>/timing/<mode>/<corner>/sta.tsv``. The last
column is the same check with ``CHECK_CELL_DIR`` set to the flow
platform's copy of the standard cells' Liberty files, which is the copy
that sign-off reads.

.. table:: Check against sign-off, worst slack, runs sdi_port-22 and coua_sdi-25 (ns)

   ======== ===== =========== ======== ========== =================
   Level    Mode  Figure      Sign-off Check, kit Check, platform's
                                       library    library
   ======== ===== =========== ======== ========== =================
   sdi_port func  setup, slow +0.082   +0.036     +0.082
   sdi_port func  hold, fast  +0.051   +0.051     +0.051
   sdi_port shift setup, slow +0.126   +0.124     +0.126
   sdi_port shift hold, fast  +0.051   +0.051     +0.051
   coua_sdi func  setup, slow +0.145   +0.115     +0.145
   coua_sdi func  hold, fast  +0.070   +0.046     +0.070
   coua_sdi shift setup, slow +0.485   +0.465     +0.485
   coua_sdi shift hold, fast  +0.070   +0.046     +0.070
   flat     func  setup, slow          +0.080     +0.145
   flat     func  hold, fast           +0.046     +0.070
   flat     shift hold, fast           +0.046     +0.070
   ======== ===== =========== ======== ========== =================

.. Written by doc/tables/handoff_tables.py from build/handoff/check/verdicts.txt, build/signoff/<level>/timing, build/handoff_platform/verdicts.txt

With the platform's library the check gives sign-off's figures to the
picosecond, so the package holds everything that sign-off timed. The
difference in the kit column is the library. The flow, the flat timing
and the check read the standard cells from the kit (revision 0.1.4), and
sign-off reads the flow platform's copy (revision 0.1.3), whose tables are
faster on the worst paths by up to 0.046 ns of setup in the partition and
0.024 ns of hold in flat timing. Both levels' Liberty views were written
with the kit's revision. Flat hold passes with both libraries, by 0.046 ns
with the kit's and 0.070 ns with the platform's, on the flow's own SPEF of
the top in the package, where ``make coua_sdi-flat`` on sign-off's
extraction gives +0.046 ns. The platform's column comes from ``make
handoff-check`` with ``CHECK_CELL_DIR`` set and
``HANDOFF_CHECK=build/handoff_platform``, run after the package (00:44 to
00:47 UTC).

The check was seen to fail on broken copies of the package, which
``make handoff-demo`` writes under ``build/handoff/demo``. On clean build
16's package every copy failed as listed below, as on clean builds 7, 9,
13 and 15.

.. table:: Check on broken copies

   ============= ====================================== ==========================================================
   Fault         Broken copy                            Check output
   ============= ====================================== ==========================================================
   Outside file  Top SDC replaced by the committed      ``coua_sdi.func.sdc reads outside the package: source
                 ``constraints/coua_sdi.func.sdc``      /opt/signoff/sdc.tcl``
   No match      Partition SDC with a false path to a   ``constraints gave 4 warnings, first: Warning 363: ...
                 pin that does not exist                pin 'u_no_such_block.q_reg/D' not found``
   Unconstrained Partition SDC without the output       ``1 unconstrained endpoints or inputs without a delay or
                 delays of ``xb_out[5]``                a bound``
   Missing file  Partition slow SPEF removed            ``sdi_port_slow.spef is missing``
   Parasitics    Partition slow SPEF without its first  ``1 drivers of loaded nets have no parasitics``
                 net
   Unreadable    Partition netlist cut at line 2000     ``netlist stopped: Error: 171 ... sdi_port.v line 2000,
                                                        syntax error``
   Slack         Partition clock at 6.0 ns              ``negative slack, sdi_port func slow setup -0.698 ns``
   ============= ====================================== ==========================================================

``make handoff`` is not part of ``make signoff``. On clean build 16 it ran
in the build's checkout after the build, in 7 minutes (00:37:08 to
00:43:54 UTC), with the run names of release 1.1 in ``HANDOFF_RUNS``, and
the figures of this section are those of that run.

6 Release 1.1
=============

Release 1.1 is a new layout of both levels from RTL that keeps inserted
packets out of the line after each enabled switching line (interface
specification, section 5.1) and repairs two defects of the hub: the
scheduler's handling of line strobes that arrive during a pass (section 8)
and the reset crossings into the bridge (section 13). The ``SWITCH``
register stands at port word 003h, and bits 7:4 of the port ID word read
revision 1, which software reads to learn whether the keep-out exists. The
release is recorded in Coua-SDI release 1.1. Its layout is clean build 16,
which sections 1 to 5 describe. Both levels pass sign-off, flat timing
meets every path and every partition context, and every pin net carries
its diode, so release 1.1 is signed off.

The following stays as in release 1.0: the partition's pins, pin order,
outline, power grid and budgets but one, the top's ports, pin positions and
outline, the bus plan, the package's files and the minimum reset lengths.
The following is new for the integrator:

* every database, GDS, LEF, Liberty view, netlist, SPEF and standalone SDC
  of both levels, with the checksums of the package's manifest;
* an AHB access takes one ``clk_ahb`` cycle more, since the acknowledge
  passes a third stage into ``clk_ahb``;
* ``SCHED_SKIPPED`` also counts the destinations of a strobe that finds the
  scheduler's queue of four full;
* each reset reaches the other clock's half of the bridge two or three
  cycles of that clock after the pin (section 5.2), so ``rst_video_n`` and
  ``ahb_hresetn`` each reach several cells of the top, as its pin order
  file shows (section 3);
* the partition closes ``xb_in`` hold for data that arrives 0.12 ns early
  (section 4.1), and each of its ``xb_in`` input buffers is a delay cell
  (section 2.2);
* the partitions' registers are clocked 0.101 to 0.117 ns before the hub's
  at the slow corner (section 5.1), where release 1.0 clocked them one
  skew after the hub;
* the scan chains, on which the chip's scan patterns depend. Their lengths
  are compared below, and every chain but 19 ends on another register than
  in release 1.0 (section 5.3).

.. table:: Scan chain lengths of release 1.1 against release 1.0

   ============================ ======================= ======================
   Chains                       Release 1.0 (flops)     Release 1.1 (flops)
   ============================ ======================= ======================
   0 to 15, partition chains    901, 901, 901 and 899   921 each
   16 to 18, hub, ``clk_video`` 1,270, 1,270 and 1,268  1,308, 1,308 and 1,306
   19, hub, ``clk_ahb``         93                      94
   All                          18,309                  18,752
   ============================ ======================= ======================
