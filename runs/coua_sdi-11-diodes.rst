.. ==========================================================================
.. coua_sdi-11-diodes.rst  Partition diodes only where they protect a gate
.. ==========================================================================

=====================================================
coua_sdi run 11: partition diodes at gates only
=====================================================

1 Run
=====

The global route stage put 3,091 diodes beside the partitions' pins, 392
of which served no input. The rule now gives a diode only to a partition
input whose pin leads to a gate in the partition's final netlist, and to
each top gate that a partition output drives (integration datasheet,
section 2.6). The top was built again from the clock tree database of run
coua_sdi-11 through global route, detailed route, the final stage, the
last ECO stage and the GDS in ``build/t2``, with the partition of run
sdi_port-07. OpenROAD ran on 3 threads.

2 Causes and fixes
==================

The old rule placed the input diodes of the western partition first and
then took them for gates driven by the eastern partition, so each net that
runs west across a channel got a second diode (2 channels, 162 link and 34
feedthrough bits each). A diode is now never taken for a gate. The
partition's inputs are read from its final netlist, where the port's net,
or a net assigned from it, must reach a cell input other than a diode::

   partition inputs: 641, 641 lead to a gate
   partition diodes: 2699 (2051 at inputs, 648 at driven gates)
   partition diodes left out: 513 tied inputs, 0 inputs without a gate, 392 diode loads, 0 gates sharing a pin's diode

Apart from these lines and the diodes' own cells, the log of the global
route stage is unchanged. The reading was seen to leave out 6 inputs on a
copy of the netlist in which two feedthrough inputs were cut from their
buffers, one of them keeping only a diode, and it stops on an empty
netlist.

The timing round of the final stage then stopped with a segmentation fault
in ``repair_timing -setup``, inside its unbuffer move
(``rsz::Resizer::stitchTrees``), in every try at 1, 3 and 6 threads. It was reached on ``place4064``, a hub buffer on the path to
``u_hub.u_bridge.ack_rdata[29]``, which no diode touches. The same stage
passes on the database of run coua_sdi-11, where it removed no buffer. For
this run the round was given ``-skip_buffer_removal`` in a copy of the
stage outside the repository, and it then closed every endpoint on the
estimate (WNS +0.012 ns, 15 gates resized, 9 pin swaps).

3 Results
=========

The table compares the final databases of run coua_sdi-11 and of this run.
Sign-off figures come from ``signoff run`` with ``--only`` on a copy of
the top's configuration that names ``build/t2``.

========================================= ============= =============
Figure                                    coua_sdi-11   This run
========================================= ============= =============
Diodes by rule (``partition_diode_*``)    3,091         2,699
Diodes by antenna repair (``ANTENNA_*``)  87            81
Flow's ``check_antennas``, final          0 nets        0 nets
Strict deck markers, worst ratio          8, 210.3      8, 210.3
Pin nets without a diode                  8             8
Flow setup WNS, slow (ns)                 +0.13         -0.06
Sign-off setup WNS, slow (ns)             +0.231        +0.035
Sign-off hold WNS, fast (ns)              +0.065        +0.060
Sign-off antenna, clocks, electrical,     pass          pass
routing, lvs
========================================= ============= =============

The strict deck (``make coua_sdi-antenna``, 15 to 30 minutes on one core)
found the same 8 markers on both GDS files, all on one gate inside
``u_port1`` at (2038.0, 964.5) um::

   [#sum_m1_m4] float: 210.336772983
   PASS antenna: 8 markers, none above a ratio of 220

Their cumulative ratio of 210.3 is over the kit's limit of 200. It passes
only because the count lets a ratio up to 220 stand for this deck.

``make coua_sdi-pin-diodes`` fails on both databases, on the 8 hold buffers
that the last ECO stage puts in front of ``u_port2``'s ``lk_w_dn_i`` pins
after the diodes are placed::

   no diode: u_port2/lk_w_dn_i[7] (net hold_fix_0_net11457, from hold_fix_011462)
   PIN DIODES FAIL: 8 of 2695 pin nets (2051 inputs, 644 outputs) carry no diode in build/t2/coua_sdi/7_fix.odb

4 Open
======

* The timing round's crash in the unbuffer move is open. Without buffer
  removal the rebuilt top keeps 0.035 ns of setup at sign-off, against
  0.231 ns in run coua_sdi-11, and the flow's own extraction reads
  ``ack_rdata[29]`` at -0.06 ns.
* The 8 pins behind hold buffers carry no diode on their own nets. Each
  hold buffer stands at its pin, so its output diffusion lies beside the
  pin, but the rule is broken until the ECO stages move the diodes.
* The strict deck's gate inside ``u_port1`` at 210.3 was not repaired.
* Sign-off's drc, power, ir and the bench were not run on this database.
