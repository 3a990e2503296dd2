.. ==========================================================================
.. coua_sdi-05-lowered-stack.rst  The partition's lowered SRAM stack at the top
.. ==========================================================================

=====================================
coua_sdi run 05: lowered stack
=====================================

1 Run
=====

The partition lowered its SRAM stack after run 03 to the bottom of its
core, and with it the expansion bus and feedthrough pins, which now run
from y 35.6 to 519.9 um in the top instead of from 262.4 um. Its published abstract was still the earlier one,
so the partition's own abstract script was run on its new placement into
the top's build folder, and the top was placed again on those views with
the same scripts as run 03.

2 Cause and fix
===============

The Metal5 stripes over the upper library SRAM moved into the bands between
the crossing pins as ``pdn.tcl`` intends (7 stripes over the lower SRAM, 5
over the upper one, both nets connected). Global routing then overflowed
on Metal5::

   Metal5          305178         61644           20.20%             9 / 14 / 7581
   Total           810468        207506           25.60%            10 / 16 / 7822

The overflow lies over the upper SRAM and at its west gap (x 2000 to 2600
um, y 200 to 300 um), on the library read data to the scheduler
(``u_hub.sched_lib_rd_data``, ``u_library.bank_rd_data``) and the
expansion bus (``xb_port1``). Over the SRAM only Metal5 is free, and the
bus now takes that layer's tracks right where the read data leaves the pin
channel for the logic above.

No fix is in the top yet. The bus faces both library SRAMs now (they span
y 29.8 to 327.5 um). It would clear them only with its pins above y 297.7
um in the partition, where the stack leaves about 190 um, too little for
268 pins at the partition's spacing of two tracks or more. Moving the
partitions or the hub's SRAMs instead would break the 30-um south channel
or the SRAMs' place in the south half. The plan's two placements, the
partition stack low and the hub SRAMs south, no longer fit together, and
one of them has to change.

3 Figures
=========

The placement on the earlier partition (run 03) and on the lowered stack
compares as below. The figures are at placement on the partition's
unclocked views. Every floorplan target passed on both.

.. table:: Placement on the earlier and the lowered partition

   ============================ =============== ===============
   Figure                       Run 03          Lowered stack
   ============================ =============== ===============
   Lowest crossing pin (um)     262.4           35.6
   Stripes, lower / upper SRAM  12 / 10         7 / 5
   Global route overflow        296             7,822
   Setup WNS, slow (ns)         0.233           0.127
   Hold WNS, slow / fast (ns)   -0.098 / -0.038 -0.369 / -0.144
   Cells, cell area (um2)       19,632, 375,017 19,707, 375,574
   ============================ =============== ===============

The partition then republished its abstract with the same pin heights,
and ``make coua_sdi-place`` on it and on newer hub RTL (run 03, second
column) left an overflow of 571 (Metal4 235, Metal5 275) in the same place.
The congestion over the SRAMs thus swings with the placement from a few
hundred to several thousand, and detailed routing has not been tried on
either.

4 Not checked
=============

The views of this run are no published abstract, so nothing here is
judged.
