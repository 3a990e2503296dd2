.. ==========================================================================
.. sdi_port-20-xb-hold.rst  Expansion bus hold margin in the partition
.. ==========================================================================

==========================================================
sdi_port runs 20 and 21: the expansion bus hold margin
==========================================================

1 Runs
======

Clean build 13 left one partition context of flat timing short. The top's
inputs into ``u_port0``'s ``xb_in`` took 4.116 ns of their 4.0-ns budget,
because the top kept flat hold on those bits with 97 expansion bus hold
buffers (``runs/coua_sdi-22-contexts.rst``, section 4). The partition now
closes ``xb_in`` hold for data that arrives 0.12 ns early, and the top
needs no bus hold buffer. Clean build 14 (run sdi_port-20) stopped in the
partition's route stage on that change. Clean build 15 (runs sdi_port-21
and coua_sdi-24) holds the fix for that stop as well.

2 Cause
=======

Flat timing takes the hold check at ``u_port0``'s station flops from the
hub register that the top's ``xb_in`` budget counts from. Its early clock
reaches that register at about 1.45 ns at the fast corner and the station
flop's late clock arrives at about 1.68 ns, with no common clock path
whose pessimism could be taken back. The partition alone times the same
check from a register of its own tree, and takes the common path back. On
clean build 13's partition its own hold slack at ``xb_in`` was +0.044 ns
at the worst bit (``xb_in[47]``), while flat timing missed by up to
0.021 ns on those bits when no bus hold buffer stood in front of them.

The bits that are short of hold have their station flop beside their
input buffer, east of the SRAM stack, and keep 1.22 ns of setup or more
inside the partition (160 bits under 0.25 ns of hold on build 13). The bits
with the least setup (``xb_in[96]``, +0.353 ns) keep 0.45 ns of hold. A
delay inside the partition therefore costs nothing that the budgets need,
while a delay at the top costs setup outside.

``constraints/sdi_port.func.sdc`` and ``sdi_port.shift.sdc`` set
``-min -0.12`` on ``xb_in``. The sign-off configuration asks for a minimum
of at most 0.0 ns there, which this satisfies, and flat timing still
judges the contexts against a minimum of zero.

3 Clean build 14
================

Clean build 14 ran ``make signoff`` from a clean checkout of commit dc25cef
from 20:35 UTC. Placement and the clock stage found no ``xb_in`` bit short
of hold, since placement's estimate gave the pin wire across the stack
0.11 ns, where sign-off's extraction later reads 0.04 ns. The route stage,
on global routes, found 165 endpoints short and stopped::

   [INFO RSZ-0046] Found 165 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 44 hold buffers.
   max displacement          215.6 u
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report held 1,243 overflowing edges with 1,343 tracks of
overflow, almost all of them horizontal over the SRAM stack between
x 0 and 650 um and y 50 and 250 um, where the ``xb_in`` wires cross the
stack on Metal5. The legalizer had moved hold buffers onto the far side of
the stack, so their nets crossed it again. In clean build 13 the same
stage had put 8 hold buffers, with a largest move of 94.5 um.

4 Fix
=====

``flow/sdi_port/xb_hold.tcl`` gives each ``xb_in`` input buffer that is
short of hold the smallest of ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and
``sd3_1`` that covers the shortfall, in place of the buffer. The swap adds
no cell and no net, and is taken back where it would leave under 0.3 ns of
setup. The route stage runs it after its setup repair and ahead of its
hold repair, and the timing round on extraction does the same.

Run on clean build 14's clock database, with the route stage's commands up
to its second global route on four threads, the swap turned 165 buffers
into ``sg13g2_dlygate4sd3_1`` with +0.123 to +0.140 ns of hold, the hold
repair then found nothing, the legalizer moved cells by 15.8 um at most,
and the global route finished without overflow.

5 Clean build 15
================

Clean build 15 ran ``make signoff`` from a clean checkout of commit a3f8f9d
(``runs/make-signoff.rst``, section 17). The route stage swapped 165 input
buffers, its hold repair found no violation and the largest move was
15.8 um. The detailed route ended with 0 violations. The timing round
swapped three more (``xb_in[164]`` to ``sd2_1``, ``xb_in[160]`` and
``xb_in[113]`` to ``sd1_1``). The top's last ECO stage put no bus hold
buffer in front of ``u_port0``::

   fix: 0 xb_in pins of u_port0 delayed for hold
   fix: 168 xb_in nets of u_port0 kept from hold repair

Both levels passed their whole sign-off and every own check passed, so
``make signoff`` exited 0 for the first time on release 1.1. Flat timing on
sign-off's extraction gave the figures below, the same as on the flow's
own extraction of the final databases.

.. table:: Flat timing of clean build 13 against clean build 15 (``make coua_sdi-flat``)

   ================================== =============== ===============
   Figure                             Build 13        Build 15
   ================================== =============== ===============
   ``u_port0`` ``xb_in`` setup out    4.116 ns, miss  3.970 ns
   ``u_port0`` ``xb_in`` hold out     +0.029 ns       +0.124 ns
   ``io_rx_data`` setup out, worst    2.961 ns        2.987 ns
   ``xp_tx_data`` setup out, worst    3.957 ns        3.983 ns
   Hold out, worst                    +0.011 ns       +0.011 ns
   Flat setup, slow                   +0.120 ns       +0.089 ns
   Flat hold, fast                    +0.018 ns       +0.046 ns
   Expansion bus hold buffers         97              0
   Partition setup at sign-off        +0.072 ns       +0.082 ns
   Partition hold at sign-off, fast   +0.052 ns       +0.051 ns
   Partition utilization              54.20%          54.31%
   ================================== =============== ===============

The partition's own worst ``xb_in`` hold slack, read with the early
budget on the flow's extraction, is +0.068 ns (``xb_in[160]``), which is
+0.188 ns against a minimum of zero. Its worst ``xb_in`` setup slack is
+0.427 ns (``xb_in[163]``).

The branch trim of the top's last ECO stage did not reach its 8-ps
tolerance in this build. Each of its 16 rounds put a pad in front of the
earliest partition, and the smallest pad, about 0.09 ns, made that
partition 19 to 31 ps later than the slowest of the others, so the loop
went round the four partitions until its rounds ran out and left their
clock pins within 0.076 ns of each other. ``u_port3``'s registers then
stand 0.076 ns before ``u_port1``'s, which gives ``u_port3`` the worst
``io_rx_data`` setup and ``u_port1`` the worst hold outside. Every context
still fits.

6 Not checked
=============

The margin of 0.12 ns was chosen from the worst flat hold miss of trial 17
and the difference between the partition's own hold and flat timing's
(about 0.1 ns), not from a sweep. The typical corner was not read.

7 Clock trim after clean build 15
=================================

The branch trim now judges each pad and each new size by the spread of
all four partitions. Clean build 16 (``runs/make-signoff.rst``, section 18)
rebuilt build 15's partition bit for bit and trimmed the top's partitions
to within 0.005 ns of each other, and its contexts keep more of their
budgets:

.. table:: Tightest contexts of clean builds 15 and 16 (``make coua_sdi-flat``)

   ================================== =============== ===============
   Figure                             Build 15        Build 16
   ================================== =============== ===============
   ``io_rx_data`` setup out, worst    2.987 ns        2.948 ns
   ``xp_tx_data`` setup out, worst    3.983 ns        3.944 ns
   ``u_port0`` ``xb_in`` setup out    3.970 ns        3.979 ns
   Hold out, worst                    +0.011 ns       +0.027 ns
   Flat setup, slow                   +0.089 ns       +0.080 ns
   Flat hold, fast                    +0.046 ns       +0.046 ns
   ================================== =============== ===============
