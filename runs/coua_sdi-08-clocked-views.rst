.. ==========================================================================
.. coua_sdi-08-clocked-views.rst  Grid, placement and clock on clocked views
.. ==========================================================================

=====================================
coua_sdi run 08: clocked views
=====================================

1 Run
=====

The top was built on the partition views in ``build/sdi_port/abstract``,
which are written from the partition's clock stage (outline 1010 x 1150 um,
clock pin 0.035 pF slow and 0.040 pF fast, clock tree paths 0.99 to 1.45 ns
slow). The stages were ``make coua_sdi-place``, ``make coua_sdi-check`` and
``make coua_sdi-clock`` (4 threads each), then ``make coua_sdi-image`` and
``make coua_sdi-flat-clocked``. No fixed copy of the views was used, and
the clock stage's run-time copy passed both views unchanged::

   clock_view: build/sdi_port/abstract/sdi_port_slow.lib is clocked (clock pin 0.035 pF), copied unchanged
   clock_view: build/sdi_port/abstract/sdi_port_fast.lib is clocked (clock pin 0.040 pF), copied unchanged

2 Cause and fix
===============

2.1 Grid
--------

On these views the grid stopped in channel repair::

   [WARNING PDN-0178] Remaining channel (0.4800, 26.2400) - (17.7600, 1183.3600) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (1032.4800, 26.2400) - (1048.3200, 1183.3600) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (3953.7600, 26.2400) - (3969.6000, 1183.3600) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (4984.3200, 22.4600) - (5002.0800, 1187.1400) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The top's TopMetal1 pattern over each partition was 14 pairs on a 75.6-um
pitch, centred on the partition's outline and cut back by keep-outs to
stubs in the south and north channels. The pattern spans 1,024.6 um from
the first strap's edge to the last. It fitted the 1030-um outline, but on
the 1010-um outline its first strap (VDD, x 10.86 to 14.86 um) lies in the
west margin and its last (VSS) in the channel east of the partition. Each
of those straps is a lone net in a channel 16 to 18 um wide, and channel
repair found no room for the other net beside it. Note that an offset of
``add_pdn_stripe`` locates a strap's centre line, which the old figures did
not allow for, so every strap stood 2 um west of its intended place.

The grid now takes its places from the partition itself:

* Over a partition the top's stubs continue every other pair of the
  partition's own TopMetal1 straps, at the same place and net. Their
  positions are read from the TopMetal1 shapes of the abstract's VDD and VSS
  pins (40 straps, 20 a net), and ``pdn.tcl`` stops if fewer than four are
  found or if they do not alternate. That gives 80 stubs over the four
  partitions, all inside the outlines.
* Each margin gets one pair of its own, 4 um wide and 4 um apart, centred
  in the margin, which leaves 3.8 to 4.0 um to the partition's outline. The
  margins keep their rows, since they hold the port buffers (430 cells in
  each margin in run 06).
* The channels between ``u_port0`` and ``u_port1`` and between ``u_port2``
  and ``u_port3`` keep no rows beside the partitions (run 06 placed no cell
  there), so they need no rails or straps. Their rows in the south and
  north channels stay.
* The hub region's pattern is centred with the offset as the centre line,
  so its outer straps stand 3.7 um from the partitions on both sides.
* The north TopMetal2 pair is placed 3 um above the partitions' north edge.
  It overlapped the partitions' strap ends and the top's stubs by less than
  1 um, where no via fits, which gave the PDN-0110 warnings (no via between
  TopMetal1 and TopMetal2, 137 in run 06). There are none now.

On a copy of the abstract whose VSS pin was marked as a power pin, the
grid stopped as it should::

   Error: pdn.tcl, 122 the partition's straps do not alternate between VDD and VSS

The TopMetal2 straps are unchanged (4.8 um wide, 96 lines), so TM2.bR never
applies. The grid check passes::

   partition straps: 40, top stubs over the partitions: 80
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

2.2 Hold repair at placement
----------------------------

With the grid built, the first placement on these views met timing but
overflowed 8,498 times in global routing. Nearly all of it lay over the
east end of ``u_port3`` and in the east margin (x 4500 to 5000 um, y 0 to
600 um). Hold repair had found 326 endpoints and added 570 hold buffers, in
place of 2 in run 06, mostly on the ``xb_out`` and other outputs that
``u_port3`` drives through the east margin::

   [INFO RSZ-0046] Found 326 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 570 hold buffers.

The clocked views give the partitions' outputs from their clock pin with
the tree included, and a clock tree path on the clock pin. With ideal
clocks the timer takes that path off the output arcs but does not add it to
the partitions' clock. At the fast corner it takes the slow view's path
(about 1.0 ns), so ``u_port3/xb_out[63]``, 0.72 ns in the fast view, read
as -0.29 ns::

   0.01    0.03   -0.29   -0.29 ^ u_port3/xb_out[63] (sdi_port)
                          -0.34   slack (VIOLATED)

Placement now repairs setup only, and hold is left to the clock stage,
which times the built trees. The fast hold figure at placement is therefore
negative and is not judged.

2.3 Clock stage
---------------

The clock stage reads the partitions' insertion delay from the slow view's
clock tree paths (1.195 ns on average) and ran as in run 07. It now also
connects the trunk, delay and repair buffers to the supplies before the
last legalisation, as placement does, and global-routes the clocked
database for its overflow::

   trunk to u_port0: 5 buffers over 1700 um
   trunk to u_port3: 6 buffers over 2252 um
   before balance: hub registers 2.024 ns, partition registers 2.955 ns
   after balance: hub registers 2.798 ns, partition registers 2.765 ns, 26 delay buffers
   [INFO RSZ-0046] Found 94 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 87 hold buffers.

The four partition pins are reached at 1.54 to 1.63 ns, and the hub's
registers at 2.82 ns on average, against 2.73 to 2.83 ns for the
partitions' registers (pin plus 1.195 ns). The repair after the tree
resized 2 cells for setup and added 87 hold buffers. The worst setup path
is ``ahb_hresetn`` into the video domain's reset synchronizer (recovery,
+0.054 ns), followed by the library read of bank 0 (+0.289 ns). The
global route of the clocked database::

   Metal2           94027         45262           48.14%             1 /  3 / 99
   Metal3          178295         84870           47.60%             2 /  1 / 89
   Metal4          231185         48953           21.17%             0 /  5 / 50
   Metal5          300390         66281           22.06%             2 /  1 /  7
   Total           803897        245366           30.52%             5 / 10 / 245

The 245 overflows lie around the lower library bank (x 2000 to 2900 um, y
800 to 1000 um), where the placement had its 61. Only 7 of the 87 hold
buffers stand there, so the rise comes mostly from the trees' nets, which
was not traced further. The placed design check passed on the clocked database
(42,422 supply pins, both supplies connected).

3 Figures
=========

The table compares run 06, on fixed copies of the older unclocked views,
with the placements of this run on the clocked views, first with hold
repaired at placement and then without. All are at placement with
estimated parasitics and ideal clocks.

.. table:: Placement before and after

   ============================== ============= ============= =============
   Figure                         Run 06        Grid fixed,   Grid fixed,
                                  (old views)   hold repaired setup only
   ============================== ============= ============= =============
   Grid on the current views      PDN-0179      built         built
   Global route overflow          36            8,498         61
   Setup WNS / TNS, slow (ns)     0.158 / 0     0.405 / 0     0.520 / 0
   Setup WNS, fast (ns)           1.800         1.653         1.653
   Hold WNS, slow / fast (ns)     0.072 / 0.046 0.210 / 0.032 0.210 / -0.303
   Hold buffers                   2             570           0
   Cells at the top               19,217        20,008        19,438
   Cell area (um2)                372,083       387,668       378,360
   Total wire length, global (um) 1,854,943     2,118,168     2,011,147
   ============================== ============= ============= =============

The global route of the final placement::

   Metal2           94027         41381           44.01%             0 /  2 / 19
   Metal3          178295         78484           44.02%             2 /  0 / 25
   Metal4          231185         38896           16.82%             0 /  3 / 17
   Metal5          300390         59294           19.74%             0 /  0 /  0
   Total           803897        218055           27.12%             2 /  5 / 61

The 61 overflows lie in the two gaps beside the lower library bank (x 2000
to 2200 and 2800 to 3000 um, y 800 to 1000 um), as in run 06. The worst
setup path at placement is the library read of bank 1 (+0.520 ns). The
floorplan check and the placed design check passed on the placed database::

   check_top_floorplan: all passed
   check_placed_design: PASS

The next table gives the clock stage of run 07, on the estimated copy of
the views, beside this run's, on the clocked views. Both are at the slow
corner unless stated, with estimated parasitics and propagated clocks.

.. table:: Clock stage, run 07 and this run

   ================================ ================= =================
   Figure                           Run 07, estimated Run 08, clocked
                                    views             views
   ================================ ================= =================
   Partition insertion used (ns)    1.90              1.195
   Partition clock pins (ns)        1.60 to 1.68      1.54 to 1.63
   Hub register latency (ns)        3.03 to 3.78      2.33 to 3.00
   Partition registers (ns)         3.50 to 3.58      2.73 to 2.83
   Delay buffers                    32                26
   Hold buffers after the tree      316               87
   Setup WNS / TNS, slow (ns)       0.098 / 0.000     0.054 / 0.000
   Setup WNS, fast (ns)             1.251             1.203
   Hold WNS, slow / fast (ns)       0.192 / 0.030     0.159 / 0.030
   clk_ahb latency (ns)             0.97 to 1.22      0.98 to 1.23
   Global route overflow            not run           245
   Cells at the top                 21,202            21,204
   Cell area (um2)                  428,126           428,585
   ================================ ================= =================

The partitions' registers are given by their pin and the mean of the slow
view's clock tree paths. The view's own paths range from 0.99 to 1.45 ns,
so single registers inside a partition lie up to 0.25 ns either side.

4 Flat timing
=============

``make coua_sdi-flat-clocked`` timed the clocked netlists of both levels
flat (``4_clock.v`` of the top and of the partition), with the trees
propagated but without SPEF, so every wire is free. ``flat_timing.tcl``
takes ``FLAT_PROPAGATED=1`` for this. The partition's clocked netlist is
newer than the views the top was built on. The figures are early ones
only. The target fails, as it must, on the negative hold slack. The table
gives the four sessions.

.. table:: Flat timing without parasitics

   ====== ====== ============ ============ ============ ============
   Mode   Corner Setup WNS    Setup TNS    Hold WNS     Hold TNS
                 (ns)         (ns)         (ns)         (ns)
   ====== ====== ============ ============ ============ ============
   func   slow   0.437        0.000        -0.647       -56.157
   func   fast   1.692        0.000        -0.277       -27.142
   shift  slow   6.009        0.000        -0.647       -56.162
   shift  fast   6.442        0.000        -0.277       -27.137
   ====== ====== ============ ============ ============ ============

Every hold miss listed is the write data of the two library SRAMs
(``A_DIN``), whose hold time is 0.86 to 1.02 ns at the slow corner. Without
wires the register ``u_hub.u_bridge.local_wdata[29]`` switches in 0.31 ns,
against 0.85 ns with the placement estimate, where the same pin keeps
0.41 ns of hold slack::

   flat, no wires:      -0.65   slack (VIOLATED)   u_hub.u_library.u_bank0.u_sram/A_DIN[29]
   clock stage, slow:    0.41   slack (MET)        u_hub.u_library.u_bank0.u_sram/A_DIN[29]

The miss therefore comes from the missing parasitics, but it shows how
little the SRAMs' hold leaves, and it has to be read again on extracted
parasitics.

5 Not checked
=============

The partition's views are the clocked stage's, not its routed ones, and
the partition's netlist has moved on since they were written. The timer
gives the partitions the slow corner's internal latency (1.45 ns) in its
fast reports too, so hold at the fast corner on paths into and out of the
partitions is judged against the wrong latency. No detailed routing was run,
so there are no DRC figures, and the overflow left beside the lower bank
was not taken out. The clock pins' slew and the drop across the new margin
straps were not measured. The flat timing had no parasitics, so its hold
misses at the library SRAMs stand open until the extracted run.
