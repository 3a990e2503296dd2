.. ==========================================================================
.. coua_sdi-22-contexts.rst  Partition contexts of release 1.1
.. ==========================================================================

===========================================================
coua_sdi run 22: the partition contexts of release 1.1
===========================================================

1 Run
=====

Clean build 12, the first layout of release 1.1, missed eleven partition
contexts in flat timing while every flat path met. The top's inputs into
the partitions took up to 3.062 ns of their 3.0 ns on ``io_rx_data`` and
4.059 of 4.0 ns on ``xp_tx_data``, ``u_port0``'s ``xb_in`` 4.194 of 4.0 ns,
and two link outputs toward the hub kept -0.083 and -0.059 ns of hold
outside. This run found the causes and tried the top's last ECO stage
again on build 12's databases. Each trial ran the top's ECO stages in a
copy of the build folder on six threads, as ``make`` does, and flat timing
on the flow's own extraction of the result. On build 12's own final
database that flat timing gave the same context figures as ``make
coua_sdi-flat`` on sign-off's extraction (3.043, 3.062 and 4.194 ns).

2 Causes
========

The clock stage balances the partitions against the hub on the longest
tree path of the partition's slow view, less a skew of 0.30 ns, on the
reading that this path lies about 0.1 ns above the mean register arrival.
In release 1.0 it lay 0.29 ns above (2.144 / 2.170 ns against 1.868 ns).
With the keep-out layout it lies 0.49 ns above (2.226 ns against the mean
of 1.733 ns in ``sdi_port_slow.latency``), so the partitions' registers
stood 0.19 ns before the hub's mean late arrival on the views, and 0.22 ns
before the reference register of the top's budgets in flat timing::

   budgets of the top: clk_video mean 3.840 ns over 3922 registers, reference u_hub.u_merge.g_port[3].u_buffer.g_slot[3].slot_word[21]$_DFF_P_/CLK
   u_port0   3684 registers, mean clock arrival 3.848 ns late, 3.412 ns early
   u_port1   3684 registers, mean clock arrival 3.829 ns late, 3.396 ns early

The reference register's clock arrives at 4.073 ns (late) on the views and
in flat timing alike. An input into a partition therefore reached it
0.22 ns later than its budget counts, which is the setup miss on
``io_rx_data`` and ``xp_tx_data``. The views also place each partition's
registers 7 to 33 ps later than flat timing does, differently in each
instance, since the top's clock driver drives the partition's own pin wire
as well.

The link outputs missed hold because the two rounds of ``sg13g2_buf_1``
budget buffers add about 0.035 ns each at the fast corner, against a
shortfall of up to 0.22 ns on the views. ``u_port0``'s ``xb_in`` carries
the expansion bus hold buffers (76 in build 12), which cost 0.11 ns of
setup each.

3 Fixes and trials
==================

The last ECO stage now reads each partition's mean register arrival from
flat timing of both levels' final netlists (``flow/coua_sdi/flat_clock.tcl``,
a stage of its own for each corner), corrects the views by the difference,
and trims the partitions to a set lateness against the hub's mean. The
trials below led to the rest of the changes.

.. table:: Trials of the last ECO stage on clean build 12's databases (flat timing on the flow's extraction)

   ===== ========== ================================ ======== ======== ======== ======== ========= ==========
   Trial Lateness   Change                           io_rx    io_rx    xb_in    Link     Flat hold Route
         reached    against the trial before         setup    hold     setup    hold     WNS fast
         (ns)                                        (ns)     (ns)     (ns)     (ns)     (ns)
   ===== ========== ================================ ======== ======== ======== ======== ========= ==========
   base  -0.19      clean build 12                   3.062    +0.044   4.194    -0.083   +0.043    0
   14    -0.10      flat correction, no bus hold     not read not read not read not read not read  84, failed
                    buffers, six rounds of 855
                    budget buffers
   15    -0.10      one delay cell a bit (315)       stopped  stopped  stopped  stopped  stopped   616 at 12
   16    -0.078     ``xb_in`` nets kept from hold    2.909    -0.009   3.942    +0.023   -0.041    0
                    repair, finer trim steps
   17    -0.130     target -0.12                     2.961    +0.008   3.994    +0.023   -0.021    0
   18    -0.162     target -0.14, bus hold buffers   3.003    +0.033   4.159    +0.023   +0.038    0
                    again (89)
   19    -0.129     target -0.135, finer steps in    2.961    +0.011   4.116    +0.023   +0.018    0
                    front of the hub
   20    -0.123     target -0.125                    2.954    +0.009   4.110    +0.023   +0.016    0
   ===== ========== ================================ ======== ======== ======== ======== ========= ==========

Hold is read at the fast corner and setup at the slow corner, each as the
worst over the four instances. The io_rx setup column is that of
``io_rx_data`` (``xp_tx_data`` stays within 0.005 ns of it against its
4.0 ns), the io_rx hold column the worst hold outside of ``io_rx_data``
and ``xp_tx_data``, and the link column the worst hold outside of every
link output. The route
column gives the detailed router's violations at the end of the stage. In
trial 14 the stage's hold repair put 87 buffers on the nets into
``u_port0``'s ``xb_in`` in the west margin, the detailed route ended with
57 shorts against the partition's edge and the antenna step then stopped
(``DRT-0352``). Trial 15 was stopped with the route at 616 violations after
12 iterations.

The stage now:

* trims the four partitions to within 8 ps of each other and then to the
  set lateness, and resizes one pad of a branch, of the trunk or in front
  of the hub where a new pad would overshoot;
* sets the lateness to -0.135 ns (trial 19), between trials 17 and 18;
* puts one delay cell on each short link or ``xb_out`` bit in a round, the
  smallest of ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and
  ``sd3_1`` that covers the shortfall, for up to eight rounds;
* keeps the nets into ``u_port0``'s ``xb_in`` from its hold repair, and
  keeps the expansion bus hold buffers ahead of the port buffers.

4 What is left
==============

``u_port0``'s ``xb_in`` cannot meet both its setup budget and flat hold.
In trial 17 every one of its 168 bits kept 0.006 to 0.019 ns of its setup
budget and 82 of them missed hold by up to 0.021 ns in flat timing, while
their hold outside read +0.025 ns. The path's hold check takes the
reference register's early clock (1.45 ns at the fast corner) against the
capture register's late one (1.68 ns), with no common clock path to take
back, and a move of the partitions' clock shifts setup outside by 1 ns for
every 0.38 ns of hold. Each hold buffer costs its delay at the slow corner
in the same proportion. The stage therefore keeps flat hold and leaves the
budget short. The partition's ``xb_in`` buffers stand east of its SRAM
stack at the end of up to 0.27 pF of pin wire, and moving them to the pins
is a change of the partition.

The change of the partition that closed this context came after this run.
The partition closes ``xb_in`` hold for data 0.12 ns early, and in clean
build 15 ``u_port0``'s ``xb_in`` took 3.970 ns of its 4.0 ns with no bus
hold buffer (``runs/sdi_port-20-xb-hold.rst``).

5 Build and checks
==================

Clean build 13 ran the stage from a clean checkout at commit 7f54dd5
(``runs/make-signoff.rst``, section 15). Its top databases from the ECO
stage on equal trial 19's, and its flat timing on sign-off's extraction
gave trial 19's figures: ``xb_in`` 4.116 ns, ``io_rx_data`` 2.961 ns, flat
setup +0.120 ns and hold +0.018 ns.

``flow/coua_sdi/flat_clock.tcl`` was seen to fail on a missing netlist::

   FAIL flat clock: /tmp/nonexistent/6_final.v does not exist

with exit status 1, which stops ``make``. The last stage's reader of its
output (``flat_register_times`` in ``flow/coua_sdi/fix.tcl``) stops on a
missing file, an unparsed line or a count of partitions other than four.
Taken out of the stage into ``tclsh``, it failed on a bad line and on a
missing file::

   fix: unparsed line in /tmp/fr/6_final_clock_slow.txt: u_port0 registers 3684 early 1.0 late x
   fix: no /tmp/fr/6_final_clock_fast.txt
