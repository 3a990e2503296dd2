.. ==========================================================================
.. coua_sdi-06-north-srams.rst  Library SRAMs in the north of the hub
.. ==========================================================================

=====================================
coua_sdi run 06: north SRAMs
=====================================

1 Run
=====

The top was placed again on the partition's abstract with its SRAM stack on
the south edge, whose expansion bus and feedthrough pins run from y 35.6 to
520.1 um in the top. Synthesis and placement scripts were those of run 03.
The floorplan and grid changed as described below. The stages were
``make coua_sdi-place`` (4 threads) and ``make coua_sdi-check``, with the
partition views copied into the top's build folder so that a republished
abstract could not change them during the run.

2 Cause and fix
===============

In runs 03 and 05 the two library SRAMs stood in the south half of the hub
region (y 29.8 to 327.5 um), so the 268 crossing bits met them, and over an
SRAM only Metal5 is free. The crossing buses then shared that layer with
the library read data leaving the pin channel, and global routing
overflowed on Metal5::

   Metal5          305178         64432           21.11%             8 / 14 / 7880
   Total           810468        210296           25.95%             9 / 16 / 8058

The banks now stand in the north part of the hub region. Bank 1 is upright
with its top at the partitions' north edge (y 1071.0 to 1189.8 um), and bank
0 is mirrored below it (y 892.1 to 1010.9 um), so their pins still face the
60-um channel between them. ``floorplan.tcl`` stops if the lower bank would
reach below the highest ``xb_*`` or ``ft_*`` pin. The crossing buses now run
straight through the hub's logic rows, and the hub's logic fills the region
below the banks and the pin channel.

``pdn.tcl`` used to take the heights of the Metal5 stripes over the SRAMs
from every Metal5 pin on the partition's west edge. That list also held the
``lk_*`` pins, which end in the hub's logic and never cross an SRAM. The
stripes now avoid only the heights of nets that join a Metal5 pin of
``u_port1`` to one of ``u_port2`` and nothing else, which are the 168
expansion bus bits. None of them faces an SRAM, so both banks get the plain
pattern of 12 stripes (VDD and VSS in turn every 10 um), and VDD reaches
the VDD! and VDDARRAY! pins of both. The top still reaches the SRAMs' Metal4
pins only through these stripes, and the TopMetal2 straps are unchanged
(4.8 um wide, 96 lines, no wide-line spacing case).

The floorplan check now requires the lowest SRAM to stand above the highest
crossing pin and the upper SRAM's top to stay within the partitions'
height, in place of the south-half rule. On the database of the earlier
floorplan it failed as it should::

   FAIL library SRAMs above the crossing pins (lowest SRAM at y 29.82, pins up to y 520.06)
   check_top_floorplan: 1 failed

On the new placement every item passed::

   PASS library SRAMs above the crossing pins (lowest SRAM at y 892.08, pins up to y 520.06)
   PASS library SRAMs within the partitions' height (top at y 1189.78)
   check_top_floorplan: all passed

3 Figures
=========

The table compares the last placement with the SRAMs in the south half and
the placement of this run. Both are at placement, with estimated parasitics
and ideal clocks, on the partition's unclocked views, so the timing is an
estimate.

.. table:: Placement before and after

   ============================== ================ ================
   Figure                         SRAMs south      SRAMs north
   ============================== ================ ================
   Global route overflow          8,058            36
   Overflow on Metal5             7,880            2
   Setup WNS / TNS, slow (ns)     0.127 / 0.000    0.158 / 0.000
   Setup WNS, fast (ns)           1.764            1.800
   Hold WNS, slow / fast (ns)     0.037 / 0.033    0.072 / 0.046
   Cells at the top               19,315           19,217
   Cell area (um2)                373,188          372,083
   Total wire length, global (um) 1,975,615        1,854,943
   ============================== ================ ================

The global route after the change::

   Metal2           92884         37863           40.76%             0 /  1 / 10
   Metal3          181879         70668           38.85%             1 /  0 / 10
   Metal4          228717         30945           13.53%             0 /  1 / 14
   Metal5          304735         58926           19.34%             1 /  0 /  2
   Total           808215        198402           24.55%             2 /  2 / 36

The remaining 36 overflows lie in the two gaps beside the lower bank (x 2100
to 2200 and 2900 to 3000 um, y 850 to 950 um). There the ``lk_*`` pins that
face bank 0 turn south through the gaps beside the pin channel's own
escape. A third of them are ``dn_hub_east`` bits. Synthesis merged the
equal insert registers of the hub's two link ends, so one register drives
both ``u_port1/lk_e_dn_i`` and ``u_port2/lk_w_dn_i``, and those nets cross
the hub at the height of bank 0.

The worst setup endpoint is the audio stream output through the
feedthroughs of ``u_port2`` and ``u_port3``, followed by the library read
registers, whose path now starts at the north banks::

   aud_data[3] (output)                    3.13    2.98    0.16 (MET)
   u_hub.u_library.u_bank0.rd_data[56]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.16    5.66    0.50 (MET)

4 Not checked
=============

The 36 overflows were not taken out, and detailed routing was not run.
No clock tree was built on the partition's real views (run 07 is an
estimate on an edited copy). The partition's views are unclocked, so paths
into the partitions are timed with ideal clocks. The drop analysis was not
repeated after the grid change over the SRAMs.
