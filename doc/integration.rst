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

Every figure below names the run record in ``runs/`` or the build file it
was read from. Partition figures come from run sdi_port-05, whose final
database ``build/sdi_port/6_final.odb`` also wrote the partition's views.
Top figures come from run coua_sdi-08, the top's clock stage on the views
that the partition's clock stage wrote before it was routed. There the top
met setup at the slow corner with +0.054 ns and hold with +0.159 ns (slow)
and +0.030 ns (fast), with estimated parasitics. The top has not been built
on the routed views yet. The design is not signed off, and
its open items are listed in section 5.6.

The placement of the partitions and of the library SRAMs in run coua_sdi-08
is given below. The outline is 5002.56 x 1199.94 um, and each partition is
1010 x 1150 um.

.. table:: Placement in the top (run coua_sdi-08)

   ================================== ============ =========== ================ ==================
   Instance                           Cell         Orientation Origin (um)      Extent in x (um)
   ================================== ============ =========== ================ ==================
   ``u_port0``                        ``sdi_port`` R0          20.16, 29.82     20.16 to 1030.16
   ``u_port1``                        ``sdi_port`` R0          1050.72, 29.82   1050.72 to 2060.72
   hub region                                                  2060.72, 29.82   2060.72 to 2941.44
   ``u_port2``                        ``sdi_port`` R0          2941.44, 29.82   2941.44 to 3951.44
   ``u_port3``                        ``sdi_port`` R0          3972.00, 29.82   3972.00 to 4982.00
   ``u_hub.u_library.u_bank0.u_sram`` 1P 256x64    MX          2109.12, 882.00  2109.12 to 2893.60
   ``u_hub.u_library.u_bank1.u_sram`` 1P 256x64    R0          2109.12, 1060.92 2109.12 to 2893.60
   ================================== ============ =========== ================ ==================

The south channel below the partitions is 29.82 um high and the north
channel 20.12 um. The channels between ``u_port0`` and ``u_port1`` and
between ``u_port2`` and ``u_port3`` are 20.56 um wide, and the margins are
20.16 um (west) and 20.56 um (east). The library SRAMs are the kit's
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

.. table:: Crossing buses of the partition (``build/sdi_port/abstract/sdi_port.lef``)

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
the SRAM stack that joins the partition's bands, or at the edge. The
repeaters of the final database of run sdi_port-05 are listed below.

.. table:: Repeaters on the crossing buses (``build/sdi_port/6_final.odb``)

   ====================== ===== ======================== ==============================================
   Repeater               Count Cell                     Place
   ====================== ===== ======================== ==============================================
   ``xb_in`` input buffer 168   ``sg13g2_buf_2``         Column at the pin's height, x 681.60 to 747.36
                                                         um. The bits at the pin channel's height stand
                                                         at the channel's east end
   Expansion station      168   ``sg13g2_sdfrbpq_1``     x 894.72 to 989.76 um, y 7.56 to 309.96 um
   ``xb_out`` buffer      168   ``sg13g2_buf_2``         East edge, x 983.04 to 1004.16 um
   Feedthrough buffer     100   ``sg13g2_buf_4``         Column at the west pin's height, x 710.40 to
                                                         736.32 um, one a bit
   ``lk_*`` input buffer  324   ``sg13g2_buf_2``         At the pin, x 3.36 to 26.88 um (west) and
                                                         979.68 to 1004.16 um (east)
   ``lk_*`` output buffer 324   ``sg13g2_buf_2``         At the pin, behind the gate that drives the
                                                         unused side low
   Hold delay cell        13    ``sg13g2_dlygate4sd3_1`` Four on ``xb_in`` bits 13, 29, 30 and 114 in
                                                         the pin channel (x 355 to 367 um), nine on
                                                         ``lk_w_*_i`` at the pins
   Mouth repeater         92    ``sg13g2_buf_4`` (88),   East mouth of the pin channel, x 699.36 to
                                ``sg13g2_buf_8`` (4)     768.96 um, y 124.74 to 196.56 um
   ====================== ===== ======================== ==============================================

The mouth repeaters serve the nets between the receive FIFOs' pin channel
and the north band (``flow/sdi_port/channel.tcl``). They carry no crossing
bus, but the 39 side bits at the channel's height leave the channel through
the same mouth. The hold delay cells on ``xb_in`` are a weakness. Hold
repair placed them in the middle of the pin channel, so those four nets
leave their straight Metal5 track, and ``xb_in[13]`` is the partition's
worst input for setup (section 4.3).

The routed length of the pin nets is given below by layer. A pin net runs
from the pin to its first or last cell, which for a west pin is the
crossing of the stack. The lengths were summed from the database's wires,
and the same sum over every net of the partition gives the wire length of
each layer that sign-off reports.

.. table:: Routed length of the side pin nets (``build/sdi_port/6_final.odb``)

   ========== ==== =========== ============== =================
   Pins       Nets Length (um) On Metal5 (um) Mostly elsewhere
   ========== ==== =========== ============== =================
   ``xb_in``  168  122,959     106,887 (87%)  Metal3, 13,160 um
   ``ft_w_i`` 66   48,819      38,739 (79%)   Metal3, 9,039 um
   ``ft_w_o`` 34   24,806      23,785 (96%)   Metal3, 625 um
   ``ft_e_o`` 66   19,798      4,840 (24%)    Metal3, 14,337 um
   ``ft_e_i`` 34   10,159      3,184 (31%)    Metal3, 6,698 um
   ``xb_out`` 168  3,244       1,053 (32%)    Metal2 to Metal4
   ========== ==== =========== ============== =================

The west halves of the feedthroughs cross the stack on Metal5, and their
east halves run through the column and the east band mostly on Metal3.

2.3 Expansion bus
-----------------

The expansion bus ``xb_in[167:0]`` enters the top's west edge and leaves
its east edge as ``xb_out[167:0]``. Each partition holds one station
(``sdi_xb_station``, 168 flip-flops without a reset) and the hub holds
none, so the bus has exactly four register stages from pin to pin. The
count is held by a temporal assertion in the testbench and checked on the
placed netlists by ``scripts/count_xb_stages.py``. The station flops are
scan flops on the partition's chains.

In the top of run coua_sdi-08 each bit passes the cells and wires below.

#. A ``sg13g2_buf_2`` port buffer in the west margin drives ``u_port0``.
#. A straight wire crosses the 20.56 um channel to ``u_port1``, with no cell.
#. A straight wire crosses the 880.72 um hub region to ``u_port2``, with no
   repeater, below the library SRAMs, which start at y 882.00 um.
#. A straight wire crosses the second channel to ``u_port3``.
#. A ``sg13g2_buf_2`` port buffer in the east margin drives the east pin.

The top is not routed yet. Its wires are planned on Metal5, the pins'
layer, and the wire across the hub is not proven by a detailed route.

2.4 Hub link
------------

Each partition carries an up bundle (72 bits, toward the hub) and a down
bundle (90 bits, away from the hub) in both directions on both side edges,
so all four placements have the same pins. The field positions are given
in the interface specification. Every field is registered at every hop.
Each input has a ``sg13g2_buf_2`` at its pin, and each output passes a gate
selected by ``port_id`` that drives the unused side low before its
``sg13g2_buf_2`` at the pin. One set of link node registers serves both
edges. In the final database of run sdi_port-05 they are spread over the
north band, from x 4 to 980 um and from y 529 to 1040 um, so a link bit may
cross the whole width of the partition between its pin and its register.
This is why the side inputs and outputs use most of their 2.534 ns inside
(section 4.3).

The connections in the top of run coua_sdi-08 are listed below. A tie is a
tie cell of the top that holds an unused input low.

.. table:: Hub link connections (``build/coua_sdi/4_clock.odb``, run coua_sdi-08)

   ==================================== ==================================== ==================================
   Edges                                Inputs                               Outputs
   ==================================== ==================================== ==================================
   ``u_port0`` west                     tied low                             open
   ``u_port0`` east to ``u_port1`` west straight wires across the channel,   straight wires across the channel,
                                        no cell                              no cell
   ``u_port1`` east                     ``lk_e_dn_i`` from the hub's link    ``lk_e_up_o`` into the hub's
                                        registers, 87 by wire, bit 89        registers by wire. ``lk_e_dn_o``
                                        through an inverter, bits 85 and 86  open
                                        from ties. ``lk_e_up_i`` tied low
   ``u_port2`` west                     ``lk_w_dn_i`` as at ``u_port1``, two ``lk_w_up_o`` into the hub's
                                        bits through a ``sg13g2_buf_1``.     registers by wire. ``lk_w_dn_o``
                                        ``lk_w_up_i`` tied low               open
   ``u_port2`` east to ``u_port3`` west straight wires across the channel,   straight wires across the channel,
                                        no cell                              no cell
   ``u_port3`` east                     tied low                             open
   ==================================== ==================================== ==================================

Bits 85 and 86 of the down bundle (``ecr_count``) are constant in this
netlist. Bit 89 (``sb_reset``) carries the video reset to the partitions
(section 5.2).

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

The connections in the top of run coua_sdi-08 are listed below.

.. table:: Feedthrough connections (run coua_sdi-08)

   =========== ============================================= ============================================
   Partition   West to east, 66 bits                         East to west, 34 bits
   =========== ============================================= ============================================
   ``u_port0`` From the ``ahb_*`` and ``house_*`` west pins  From ``u_port1`` by wire, then through a
               through a ``sg13g2_buf_2`` each in the west   ``sg13g2_buf_2`` each to ``ahb_hrdata``,
               margin, then by wire to ``u_port1``           ``ahb_hreadyout`` and ``ahb_hresp``
   ``u_port1`` Into the hub's AHB slave and strobe capture   From the hub by wire, ``ahb_hreadyout``
               with no repeater, 48 bits into registers and  through an inverter
               the rest into logic. The 11 bits of
               ``ahb_haddr[1:0]``, ``ahb_htrans[0]``,
               ``ahb_hburst``, ``ahb_hprot`` and
               ``ahb_hmastlock`` have no load
   ``u_port2`` From the hub's audio stream registers through Bit 32 (``aud_ready``) into one gate of the
               a ``sg13g2_buf_2`` each, then by wire to      hub, the other bits unused
               ``u_port3``
   ``u_port3`` Through a ``sg13g2_buf_2`` each in the east   Bit 32 from the ``aud_ready`` pin through a
               margin to ``aud_data``, ``aud_valid`` and     ``sg13g2_buf_2``, the other 33 bits tied low
               ``aud_last``
   =========== ============================================= ============================================

The top's pins of these signals stand at the height of the feedthrough bit
that they face. The AHB-Lite pins and the house strobes therefore lie on
the west edge and the audio stream on the east edge, all on Metal5
(section 3).

3 Pin order
===========

The pin order of both levels is given in two generated files. Each lists
every pin with its direction, edge, layer and position, grouped by bus,
followed by the supply pins.

.. table:: Pin order files

   ========================= ======================================== ===========
   File                      Source                                   Run
   ========================= ======================================== ===========
   ``doc/pins_sdi_port.rst`` ``build/sdi_port/abstract/sdi_port.lef`` sdi_port-05
   ``doc/pins_coua_sdi.rst`` ``build/coua_sdi/4_clock.odb``           coua_sdi-08
   ========================= ======================================== ===========

Both are written by ``scripts/pin_order.py`` under ``openroad -python``,
which reads the LEF as text and the top's database through OpenDB. The
script stops on a pin that is not on the outline, on a pin with more than
one shape and on a pin that belongs to no bus group. With ``--check`` it
compares a file with its source and fails on any difference. It was seen
to fail on a copy of the partition's table in which the position of
``xb_in[0]`` was changed from 5.88 to 7.14 um, and on a LEF whose
``xb_in[0]`` had been moved 40 um inside the outline::

   PINS FAIL build/docs2/pins/stale.rst differs from its source
   pin_order: xb_in[0] at (40.0, 5.78, 41.0, 5.98) is not on the outline

The partition's pins are placed by its floorplan stage and are not moved
later, and the LEF of every later stage holds the same pins. A top pin faces
the partition pin that it joins, on the same edge and layer, at the
partition's position plus the partition's origin (section 1). The top's
table must therefore be written again whenever the top's floorplan moves a
partition.

On the partition the south pins stand in front of the column east of the
stack, from x 731.04 to 980.64 um. The strap, the test pins and the clock
come first, then the 40 bits of the I/O ring on a 4.80 um pitch. The north
edge repeats the I/O ring's order for the crosspoint. ``io_rx_data[i]``
and ``xp_rx_data[i]`` share an x position, as do ``io_tx_data[i]`` and
``xp_tx_data[i]``. On the top, the pins that join no single partition pin
(the clocks, resets, test mode, scan enable and the hub's scan chains)
stand on the south edge in front of the hub, from x 2470.08 to
2532.48 um.

4 Partition budgets
===================

4.1 Constraints
---------------

The partition has one set of budgets that serves all four contexts. The
port delays of ``constraints/sdi_port.func.sdc`` are listed below. The
shift mode constraints give the same delays at a period of 40 ns.

.. table:: Partition port delays

   ============================== ===== ========== ========== ===================
   Ports                          Edge  Input max  Output max Clock
                                        / min (ns) / min (ns)
   ============================== ===== ========== ========== ===================
   ``io_rx_data``, ``io_tx_data`` south 3.0 / 0.0  3.0 / 0.0  ``clk_video``
   ``scan_in``, ``scan_out``      south 3.0 / 0.0  3.0 / 0.0  ``clk_video``
   ``xp_tx_data``, ``xp_rx_data`` north 4.0 / 0.0  4.0 / 0.0  ``clk_video``
   ``xb_in``, ``xb_out``          sides 4.0 / 0.0  4.0 / 0.0  ``clk_video``
   ``lk_*``                       sides 4.0 / 0.0  4.0 / 0.0  ``clk_video``
   ``ft_*``                       sides 0.0        0.0        virtual ``clk_ahb``
   ============================== ===== ========== ========== ===================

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
sdi_port-05 that mean lies 1.882 ns behind the clock pin at the slow
corner, 1.177 ns at the typical and 0.793 ns at the fast corner. The 487
port registers lie within 0.47 ns of it at the slow corner, where the limit
is 0.5 ns.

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

The minimum delays are zero, so the partition's hold margin at a pin holds
only while the top delivers no input earlier than the receiving
partition's mean clock arrival, after 0.05 ns of hold uncertainty.

4.3 Measured against the budgets
--------------------------------

The worst slack of each port group at the sign-off of run sdi_port-05 is
given below. It is read from the sign-off timer's endpoint list in function
mode, with setup at the slow corner and maximum RC and hold at the fast
corner and minimum RC. A positive slack meets the budget.

.. table:: Port slack at sign-off (run sdi_port-05)

   ======================== ================ =============== =====================================
   Ports                    Setup, slow (ns) Hold, fast (ns) Worst setup path
   ======================== ================ =============== =====================================
   ``io_rx_data``           +2.207           +0.244          to ``u_rx_descramble.line_bits[18]``
   ``io_tx_data``           +2.637           +0.131          from ``u_tx_scramble.io_tx_data[19]``
   ``xp_tx_data``           +1.186           +0.241          to ``u_tx_insert.xp_word[16]``
   ``xp_rx_data``           +0.698           +0.333          from ``u_rx_align.xp_rx_data[8]``
   ``xb_in``                +0.069           +0.090          ``xb_in[13]`` to its station flop
   ``xb_out``               +1.772           +0.123          from ``u_xb_station.xb_out[106]``
   ``lk_w_up_i``            +0.608           +0.076          to ``u_link_node.far_ext_valid_q``
   ``lk_w_dn_i``            +0.973           +0.084          to ``u_link_node.req_data_q[18]``
   ``lk_e_up_i``            +0.340           +0.095          to ``u_link_node.far_rsp_valid_q``
   ``lk_e_dn_i``            +0.095           +0.087          to ``u_link_node.req_own_q``
   ``lk_w_up_o``            +0.488           +0.239          from ``u_link_node.up_rsp_data[31]``
   ``lk_w_dn_o``            +0.416           +0.268          from ``u_link_node.req_data_q[11]``
   ``lk_e_up_o``            +0.600           +0.197          from ``u_link_node.up_ext_data[15]``
   ``lk_e_dn_o``            +0.579           +0.297          from ``u_link_node.ins_data_q[10]``
   ``ft_w_i`` to ``ft_e_o`` +0.114           +0.055          ``ft_w_i[50]``, 0.686 ns pin to pin
   ``ft_e_i`` to ``ft_w_o`` +0.224           +0.049          ``ft_e_i[9]``, 0.576 ns pin to pin
   ``port_id``              +0.147                           ``port_id[1]`` to ``lk_w_up_o[41]``
   ``scan_in``              +1.409           +0.239          to a read data register's scan input
   ``scan_out``             +1.274           +0.338          from ``u_link_node.far_words[176]``
   ======================== ================ =============== =====================================

Every port group meets its budget, and the partition's setup miss at the
slow corner (section 5.6) lies on internal paths. Note that ``xb_in`` and
``lk_e_dn_i`` keep less than 0.1 ns of their 2.534 ns inside.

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
   ``clk_video`` 6.734    40     south, x 2508.48 the hub and all four
                                 um, Metal4       partitions
   ``clk_ahb``   10.0     40     south, x 2503.68 the hub's AHB slave and its
                                 um, Metal4       half of the bridge
   ============= ======== ====== ================ ===========================

Each partition's ``clk_video`` pin stands on its south edge at x 788.64 um
on Metal4. The partition's constraints also create a virtual ``clk_ahb``,
which only anchors the feedthroughs' port delays. The top's constraints
hold every crossing between the clocks by ``set_max_delay
-ignore_clock_latency`` of one video period and ``set_false_path -hold``,
never by clock groups.

The clock tree latency that the partition's views give is listed below,
with the mean register arrival at the sign-off of run sdi_port-05. Both are
counted from the partition's clock pin, and the views have no source
latency.

.. table:: Partition clock figures

   ======= ========= ============== ============== =============
   Corner  Clock pin Min tree path, Max tree path, Mean register
           load (pF) rise / fall    rise / fall    arrival (ns)
                     (ns)           (ns)
   ======= ========= ============== ============== =============
   slow    0.1939    0.361 / 0.366  1.981 / 2.015  1.882
   typical 0.1976    0.248 / 0.252  1.347 / 1.384  1.177
   fast    0.2022    0.184 / 0.187  0.996 / 1.014  0.793
   ======= ========= ============== ============== =============

The minimum path is the early branch to the partition's three SRAMs, whose
clock to output needs the clock ahead of the registers. The registers are
reached through the longer paths. At sign-off the partition's clock skew
is 0.64 ns, and the slew at its clock pins is at most 42.8 ps at the typical
corner.

The top's video clock (run coua_sdi-08) is a trunk in the south channel. A
``sg13g2_buf_16`` at the ``clk_video`` pin feeds one branch for each
partition, each in its own row, with a ``sg13g2_buf_16`` every 400 um at
most. The branch to ``u_port0`` has 5 buffers over 1700 um, to ``u_port1``
2 over 669 um, to ``u_port2`` 4 over 1222 um and to ``u_port3`` 6 over
2252 um. The hub's registers have their own tree, and 26 ``sg13g2_buf_2``
delay buffers balance the branches and the hub. The partition pins were
reached at 1.54 to 1.63 ns and the hub's registers at 2.82 ns on average at
the slow corner, with estimated parasitics. ``clk_ahb`` reaches its
registers at 0.98 to 1.23 ns.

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
   ``ahb_hresetn`` HRESETn, released    4 ``clk_ahb`` and 8    only into ``clk_video``, for
                   with ``clk_ahb``     ``clk_video`` cycles   the bridge
   =============== ==================== ====================== ============================

``ahb_hresetn`` resets the AHB slave directly and is timed in the AHB-Lite
budget of 4.5 ns. ``rst_video_n`` has an input delay of zero and a bound of
one video period to the first stages of its synchronizers. Test mode holds
every internal reset inactive.

5.3 Test mode and scan
----------------------

``test_mode`` is a static input. It holds every internal reset inactive and
every clock gate open, and it may change only while the clocks are stopped
or ``rst_video_n`` is low. In shift mode ``scan_en`` and ``test_mode`` are
high and both clocks run at 40 ns. The design has 20 chains, and no chain
mixes clocks. The chains are listed below with the lengths of the placement
stage's netlists, as the project checks give them.

.. table:: Scan chains

   ======== ===================== ============== =========== ==================
   Chains   Pins                  Clock          Flops a     Top pins
                                                 chain
   ======== ===================== ============== =========== ==================
   0 to 15  ``scan_in[4p+3:4p]``, ``clk_video``, 901, 901,   south, in front of
            ``scan_out[4p+3:4p]`` port p         901 and 899 port p
   16 to 18 ``scan_in[18:16]``,   ``clk_video``, 1241        south, in front of
            ``scan_out[18:16]``   hub                        the hub
   19       ``scan_in[19]``,      ``clk_ahb``,   93          south, in front of
            ``scan_out[19]``      hub                        the hub
   ======== ===================== ============== =========== ==================

The scan shift simulation passes every chain of both levels. The top's scan
pins have the I/O ring's budget of 2.7 ns, and the partition's have 3.0 ns.

5.4 Power
---------

The partition's supply pins are its TopMetal1 straps, 20 a net, 6.0 um
wide, over the full height, with VDD and VSS 25.2 um apart on a pitch of
50.4 um a net. Their positions are in the partition's pin order file.
Inside the partition, Metal5 straps of 1.6 um over the SRAMs (VDD and VSS
in turn every 21 um) join the SRAMs' Metal4 supply pins, and Metal1 rails
feed the rows.

The top carries its grid on TopMetal1 and TopMetal2. The parts below are
those of ``flow/coua_sdi/pdn.tcl`` in run coua_sdi-08.

.. table:: Top grid

   =================== ========= =============================================================
   Part                Layer     Shape
   =================== ========= =============================================================
   Main straps         TopMetal2 4.8 um lines running east and west, a VDD and VSS pair every
                                 25.2 um from the south channel to the partitions' north edge,
                                 96 lines
   North pair          TopMetal2 4.8 um, with VDD centred 3 um above the partitions
   Hub region          TopMetal1 4.0 um pairs on a 75.6 um pitch
   Over the partitions TopMetal1 4.0 um stubs in the south and north channels on every other
                                 pair of the partition's straps, 80 in all
   Margins             TopMetal1 one 4.0 um pair in each
   Library SRAMs       Metal5    1.6 um stripes over each bank, VDD and VSS in turn every 10
                                 um, 12 a bank
   =================== ========= =============================================================

The kit's wide-line spacing rule for TopMetal2 (TM2.bR) never applies,
because the TopMetal2 lines stay below 5 um wide. The top's TopMetal2 lines join
the partition's straps through vias where they cross them, and the top's
TopMetal1 stubs continue ten straps of each net into the south and north
channels. The top is fed only at its south edge, where its supply pins are
the two lowest TopMetal2 pairs (listed in the top's pin order file).
Because TopMetal2 runs east and west only, the current of a partition runs
north on the partition's straps from their south ends.

The static drop limit of 3% per rail is split into 2.0% inside a partition
and 1.0% at the top, because the drops of the two levels add. The
partition's analysis is fed at the south ends of its ten landing straps of
each net (``signoff/sdi_port.toml``), and it reads 0.41% on VDD and 0.42%
on VSS on the database of run sdi_port-05. The top's only figure is an
estimate at placement of 0.18% on VDD and 0.20% on VSS for the hub alone
(run coua_sdi-03), made before the grid changes of runs coua_sdi-06 and
coua_sdi-08.

5.5 Corners and views
---------------------

The corners of the partition's views and of sign-off are listed below.
Timing has 5% early and late derates at every corner. Sign-off takes the
slow corner with maximum RC and the fast corner with minimum RC.

.. table:: Corners

   ======= =================== ====== =========== =================
   Corner  Library name        Supply Temperature Main use
   ======= =================== ====== =========== =================
   slow    ``slow_1p08V_125C`` 1.08 V 125 C       setup, slew, drop
   typical ``typ_1p20V_25C``   1.20 V 25 C        power, clock slew
   fast    ``fast_1p32V_m40C`` 1.32 V -40 C       hold
   ======= =================== ====== =========== =================

The views are listed below with the make target that writes each. The top
has no views yet.

.. table:: Views delivered

   ======= ============================================== =========================== =================================
   View    Partition                                      Written by                  Top
   ======= ============================================== =========================== =================================
   GDS     ``build/sdi_port/6_final.gds``                 ``make sdi_port-gds``       none, the top is not routed
   LEF     ``build/sdi_port/abstract/sdi_port.lef``       ``make sdi_port-abstract``  none
   Liberty ``build/sdi_port/abstract/sdi_port_slow.lib``, ``make sdi_port-abstract``, none
           ``sdi_port_typ.lib`` and                       one corner a session
           ``sdi_port_fast.lib``
   Netlist ``build/sdi_port/6_final.v``                   ``make sdi_port-eco``       ``build/coua_sdi/4_clock.v``,
                                                                                      clocked and not routed
   SPEF    ``build/sdi_port/6_final.spef`` (nominal       ``make sdi_port-eco`` and   none
           RC) and                                        ``make sdi_port-abstract``
           ``abstract/sdi_port_<corner>.spef``
   SDC     ``constraints/sdi_port.func.sdc`` and          committed                   ``constraints/coua_sdi.func.sdc``
           ``sdi_port.shift.sdc``                                                     and ``coua_sdi.shift.sdc``
   ======= ============================================== =========================== =================================

The Liberty views are written from the final database with extracted
parasitics, each in a session with only its own corner loaded. They leave
the clock pin's driving cell out, since the timing model would count its
delay into every arc and the top drives the pin itself. Both levels'
constraints source ``/opt/signoff/sdc.tcl``, the sign-off command's SDC
procedures, for ``at_mean_arrival``, and the integrator's timer must read
it as well.

5.6 Known limits
----------------

The design is not signed off. The open items are listed below, each with
its figure and the record or list that holds it.

.. table:: Open items

   =============================== ======================================================== =============================
   Item                            Figure                                                   Source
   =============================== ======================================================== =============================
   Partition setup, slow corner    -0.767 ns on 34 of 7386 endpoints                        runs sdi_port-05
                                   (``u_fifo_meta.rd_valid`` to ``u_link_node.dc_q[6]``). A and sdi_port-06
                                   timing round on the extracted database reached +0.157 ns
                                   in a trial on the flow's extraction, without sign-off
   Partition slew, slow corner     37 pins over at sign-off, worst ``mouth_8/A`` at 3.786   runs sdi_port-05
                                   ns against 2.507 ns, and 26 pins after the trial         and sdi_port-06
   Partition mutants               25 of 30 caught (83.3% against at least 85%)             ``signoff/pending``
   Sign-off record                 no row for the partition yet                             ``signoff/pending``
   Four-state simulation, placed   ``scan_out`` bits 2, 3, 6, 7, 10, 11, 14, 15, 17 and 18  ``signoff/pending``
                                   unknown in function mode, since those chains end on
                                   registers without a reset
   Flat timing                     not run with extracted parasitics. On the clocked        ``signoff/pending``,
                                   netlists without parasitics, setup is +0.437 ns and hold run coua_sdi-08
                                   -0.647 ns, at the library SRAMs' write data
   Top routing                     a global route overflow of 245 beside the lower library  run coua_sdi-08
                                   bank and no detailed route, so no DRC, LVS, SPEF or drop
                                   figures
   Top views                       no GDS, LEF, Liberty or SPEF, and no make stage writes   ``flow/coua_sdi/coua_sdi.mk``
                                   the top's routed database that ``make coua_sdi-eco``
                                   reads
   Top clock balance               the top takes the partition's insertion as the mean of   run coua_sdi-08,
                                   the slow view's four tree path values (1.195 ns on the   section 5.1
                                   views of run coua_sdi-08, 1.18 ns on the current views),
                                   while sign-off puts the partition's registers at 1.882
                                   ns
   Fast corner into the partitions the timer gives the partitions the slow corner's         run coua_sdi-08
                                   internal latency in its fast reports, so hold on paths
                                   into and out of them is judged against the wrong latency
   Top clock pin slew and drop     not measured after the grid changes                      run coua_sdi-08
   Bus count, final netlist        the count script reads 168 bits after one stage in the   project checks,
                                   final partition but fails 163 of them on the antenna     section 11
                                   diodes on their nets, and passes without them
   Top floorplan                   the clocked top now in ``build/coua_sdi`` has a hub      project checks,
                                   region of 960.40 um, against the 880.72 um of run        section 11
                                   coua_sdi-08 on which section 1 and the top's pin order
                                   rest
   Partition drop row              ``signoff/pending`` still lists the partition's drop as  ``signoff/pending``,
                                   not measured, against the 0.41% and 0.42% of section 5.4 README
   =============================== ======================================================== =============================

Note that the partition's routed views of run sdi_port-05 come from a
database that fails setup at the slow corner, and that the top has not yet
been placed or clocked on them.
