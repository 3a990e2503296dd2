.. ==========================================================================
.. coua_sdi-10-routed.rst  Detailed route, ECO round and sign-off of the top
.. ==========================================================================

=====================================
coua_sdi run 10: routed top
=====================================

1 Run
=====

The global route of run 09 was routed in detail and taken to its final
database, GDS and hand-off views with ``make coua_sdi-route``,
``make coua_sdi-eco`` and ``make coua_sdi-views``, OpenROAD on 6 threads on
cores 6 to 11. The final stage runs four sessions: an extraction of the
routed top, a slew pass, an extraction of its result and a timing round with
antenna repair, fill and the final files. Each extraction writes a SPEF for
each corner with the capacitance scaled by 1.12 slow and 0.88 fast, as
sign-off extracts. The GDS merges the routed partition as a macro
(``flow/lib/stream.sh`` with ``LEF:GDS``). Sign-off ran as
``signoff run signoff/coua_sdi.toml -j 4 --out build/signoff_top`` with
``--only`` naming every check but drc, and drc ran alone with ``-j 6``.

2 Cause and fix
===============

2.1 Detailed route
------------------

The detailed router started from 6,626 markers and ended with none after
four iterations, in 7 minutes of its 10-minute stage::

   [INFO DRT-0199]   Number of violations = 6626.
   [INFO DRT-0199]   Number of violations = 674.
   [INFO DRT-0199]   Number of violations = 477.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Four nets broke the antenna rule on the detailed routes, and the stage's
own figures, from one nominal extraction read for both corners, gave hold
at -0.619 ns on the library SRAMs' write data. Read with the corner-scaled
SPEFs the same database met hold and missed setup at 37 endpoints, so the
final stage times on those SPEFs alone.

2.2 Slew and clock pin slew
---------------------------

The first final database (timing round only) passed slack at sign-off but
failed electrical and clocks:

* 61 pins over the slow corner's slew limit, worst
  ``u_hub.u_scheduler.staged[17]$_DFF_P_/D`` at 4.242 ns (limit 2.507 ns),
  behind single-size gates that drive the staging registers from the
  library's read data across the pin channel, and the shared write data
  bit 37 of both SRAMs at 1.21 ns (limit 0.595 ns);
* 13 clock pins of bank 0's read data registers at 214 ps at the typical
  corner (limit 150 ps).

The slew pass puts an ``sg13g2_buf_8`` beside every driver over 2.0 ns or
0.27 pF at the slow corner and upsizes buffers, adds the drivers of SRAM
inputs over 0.50 ns, and gives the clock leaves whose sinks see more than
0.18 ns at the slow corner an ``sg13g2_buf_16``. The timing round then
repairs setup with a margin of 0.1 ns and hold with 0.045 ns, since routing
the changed nets took back 0.17 ns of a repaired path. Three mistakes were
made on the way. Upsizing the port buffers broke hold on ``xb_in`` by
0.05 ns, a buffer for a partition output stood at the partition's origin and
put 1.4 ns onto ``aud_data``, and a hold margin of 0.06 ns missed
``aud_data``'s setup by 0.30 ns. The pass now leaves port buffers and macro
outputs alone. In the final run it added 43 buffers, upsized 18 drivers and
7 clock leaves, and the timing round resized 14 cells and added 6 hold
buffers. Antenna repair then put 28 diodes on 12 nets, and the last check
found none::

   slew pass: 43 buffers, 18 cells upsized
   [INFO ANT-0002] Found 0 net violations.

The one clock pin still over the limit belongs to bank 0's read data
register ``rd_data[28]``, whose leaf buffer the tree builder put south of
the lower bank (y 869 um) for sinks in the pin channel (y 1009 um), so its
wire runs round the bank through a gap.

3 Figures
=========

The table gives the three sign-off runs, on the final stage without a slew
pass, with the first slew pass and with the final one, and the flow's own
figures for the final database on its corner SPEFs. Sign-off's area and
cells count the diodes, and drc was run apart.

.. table:: Final stage and sign-off

   ============================== ========== ========== ========== ==========
   Figure                         Sign-off,  Sign-off,  Flow,      Sign-off,
                                  no slew    first slew final      final
                                  pass       pass
   ============================== ========== ========== ========== ==========
   Setup WNS, slow (ns)           +0.110     -0.058     +0.123     +0.225
   Setup WNS, fast (ns)           not read   +1.490     +1.471     +1.490
   Hold WNS, slow (ns)            not read   +0.215     +0.173     +0.218
   Hold WNS, fast (ns)            +0.051     +0.055     +0.037     +0.063
   Slew pins over, slow           61         2          not read   2
   Capacitance pins over, slow    1          0          not read   0
   Clock pin slew, typical (ps)   214.5 (13) 182.8 (9)  not read   184.5 (1)
   Router violations              0          0          0          0
   Antenna nets                   0          0          0          0
   Placed cells                   not read   24,473     21,305     24,483
   Cell area (um2)                445,200    446,453    429,512    446,811
   Wire length (um)               1,515,600  1,513,971  not read   1,514,306
   ============================== ========== ========== ========== ==========

The last sign-off passed 27 checks and failed three: electrical (``A_DIN[37]``
of both banks at 0.6085 ns against 0.5952 ns at the slow corner), clocks
(the pin above at 184.5 ps against 150 ps at the typical corner) and
record, for want of a row in ``runs/signoff.csv``::

   SIGNOFF FAIL coua_sdi (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, rebuilt, faults; not run: drc

It read 181.4 mW with the partitions' own power and 0.69% of static drop.
Sign-off's drc ran apart (``--only drc``, 6 jobs, out to
``build/signoff_top_drc``) and passed in 866 s, with the partitions and the
library SRAMs as black boxes that their own runs judge::

   PASS  drc          3 of 3 items passed, 866 s
           note: density was not checked

4 Flat timing
=============

``make coua_sdi-flat`` timed both levels' final netlists flat, with each
level's SPEF of the corner (the partition's by ``read_spef -path`` for each
instance). The table gives the four sessions.

.. table:: Flat timing with extracted parasitics

   ====== ====== ============ ============ ============ ============
   Mode   Corner Setup WNS    Setup TNS    Hold WNS     Hold TNS
                 (ns)         (ns)         (ns)         (ns)
   ====== ====== ============ ============ ============ ============
   func   slow   +0.045       0            +0.173       0
   func   fast   +1.474       0            -0.006       -0.008
   shift  slow   +5.584       0            +0.173       0
   shift  fast   +6.320       0            -0.006       -0.008
   ====== ====== ============ ============ ============ ============

The worst setup path lies inside the partitions
(``u_regs.counter_q[151]``). The hold miss is the hub's east link into
``u_port2``'s link node (``u_port2/u_link_node.ins_data_q[6]`` and
``req_addr_q[5]``), which the partitions' views give about 50 ps more, so
the margin of 0.045 ns did not reach it. The
partition contexts, each against its own registers' mean arrival, are
summarized below for function mode at the slow corner.

.. table:: Partition contexts, function mode, slow corner

   ========== ============== =============== =============== ==============
   Instance   Register mean  Boundary setup  Boundary hold   Budgets
              (ns)           (ns)            (ns, fast)
   ========== ============== =============== =============== ==============
   u_port0    3.375          +2.046          +0.269          xb_in 4.286 of 4.0
   u_port1    3.517          +2.046          +0.269          all fit
   u_port2    3.541          +0.714          -0.006          all fit
   u_port3    3.297          +0.958          +0.138          all fit
   ========== ============== =============== =============== ==============

Every feedthrough bit stays within 0.78 ns of its 1.0 ns. Only
``u_port0``'s ``xb_in`` misses its budget: the top's input budget of 3.7 ns
counts from the mean of all registers, and the registers of ``u_port0`` and
``u_port3`` stand 0.14 to 0.24 ns before those of ``u_port1`` and
``u_port2``, since the long trunk branches to the outer partitions read
faster on extracted wires than on the placement estimate that balanced
them. The paths still meet setup, so this
is a budget miss, not a timing miss.

5 Strict antenna deck
=====================

``flow/coua_sdi/antenna.sh`` ran the strict copy of the kit's antenna deck
on the final GDS at one thread (about 15 minutes). It found 8 markers, all on one
gate inside ``u_port1`` at (2038.0, 964.5) um, beside the down bundle pins
that face the lower library bank. Its cumulative ratio from Metal1 to
Metal4 is 210.3, which may stand against the limit of 200::

   [#sum_m1_m4] float: 210.336772983
   PASS antenna: 8 markers, none above a ratio of 220

The diode for that pin stands where the legalizer found room, since the gap
beside the bank has no rows.

6 Not checked
=============

Sign-off checked no metal density. The first two sign-off runs also
failed crossings and rtl on the hub's ``ahb_hresetn``, which passed in the
last run. The flat timing used the flow's corner SPEFs of both levels, not sign-off's own
extraction. The top's timing views give the clock pin tree paths of 1.47 to
1.75 ns, the partitions' clock pins, not the hub's registers at about
3.1 ns, and this was not traced. The trunk branches were not balanced again
on extracted wires, and the misses above were not repaired further.
