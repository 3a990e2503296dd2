.. ==========================================================================
.. design_review.rst  Review findings against the plan and their cover
.. ==========================================================================

===================================
Coua-SDI Design Review Findings
===================================

1 Findings
==========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later by reading alone. Each finding
below gives the failing case, its severity, the fix taken into the
specification, and the test or run that covers it. Run names are bench runs
(``+test=NAME``) or run records under ``runs/``.

.. table:: Review findings

   ==== ======== ============================================== ============================================== ===================================
   No.  Severity Failing case                                   Fix                                            Covered by
   ==== ======== ============================================== ============================================== ===================================
   R1   serious  The audio stream is on the east edge but the   ``ft_*`` of ``u_port2`` and ``u_port3`` carry  Bench ``ready``, flat timing of ``aud_*`` in run coua_sdi-11
                 hub ends 1,640 um away, with no top signal     the audio stream east and ``aud_ready`` west,
                 layer over a partition                         and ``aud_ready`` enters a register at the hub
   R2   serious  Y and C packets to one FIFO in the same cycle  Span reserved at the DC word, each stream      Bench ``receive``
                 interleave their words and corrupt both        fills its own span, reads stop at the oldest
                                                                open span
   R3   serious  Bridge halves cleared only by their own reset  Each half cleared by either reset in its own   Bench ``bridge``, ``resets``
                 replay a write or launch one from reset values clock. An access in flight may complete, and
                                                                only its response is dropped
   R4   serious  A two-stage synchronized AHB reset ignores a   ``ahb_hresetn`` resets the slave directly and  Bench ``resets``, ``bridge``
                 NONSEQ in the first cycle after reset while    is synchronized only into ``clk_video``
                 reporting OKAY
   R5   serious  A queued packet that no line can hold blocks   Head packet dropped after one frame or when    Bench ``insert``
                 its FIFO, and a scheduler that waits for       longer than its region. The scheduler skips a
                 credits stops every port                       destination without credits and counts it
   R6   serious  At 800 x 960 um the partition needs 57%        Outline set from each synthesis, with the      ``scripts/check_floorplan.tcl`` in CI, runs sdi_port-01 and sdi_port-03
                 utilization, not 52%                           partition at 1010 x 1150 um and the hub 960 um
                                                                wide (the plan's 850 x 960 um would have run
                                                                at about 75%)
   R7   serious  Current runs north on the partitions'          Partition drop fed only at the south ends of   signoff ir at both levels (partition 0.41% and 0.42%, run sdi_port-07)
                 TopMetal1 straps, whose drop neither level     its TopMetal1 straps, and the limit split as
                 counts                                         2.0% and 1.0%
   R8   minor    Shortest packets give 3 FIFO words per 7       Load figures corrected, least ``aud_ready``    Bench ``ready``, ``hd1080p50``
                 stream words, so the audio margin is smaller   duty given in the interface specification
   R9   minor    Credits reserve hub room, not link slots, so   Far words queue in a 16-word buffer at the     Bench ``pair``
                 near and far words meet                        near node
   R10  minor    Type 1 audio packets carry a DBN, so an exact  SDID mask, and type 1 packets matched on DID   Bench ``receive``
                 DID and SDID entry matches one in 255          alone
   R11  minor    A shorter line after a format change makes     TRS never overwritten, cut packets counted,    Bench ``format``
                 predicted free space overrun the real SAV      insertion only after two equal lines
   R12  minor    Reset and reset-state flags also cross clocks, Every crossing bounded with its reason in both signoff constrained, exceptions and crossings, run coua_sdi-11
                 and the shift constraints time the bridge as   modes' constraints
                 synchronous
   R13  minor    The hub SRAMs' Metal4 supply pins run parallel Metal5 stripes over the hub SRAMs alone        Run coua_sdi-06, signoff grid and macros in run coua_sdi-11
                 to TopMetal1, so the top grid cannot reach
                 them
   S1   serious  A received packet cut short by a TRS leaves    The span is closed, marked bad in header 0,    Bench ``receive``
                 its span open (FIFO blocked) or closes it with discarded whole by the link node and counted
                 stale words under a header that claims DC
   S2   serious  ``aud_ready`` entering only a flip-flop cannot ``aud_ready`` also clears the ``aud_valid``    Bench ``ready``
                 follow valid/ready, and a beat is taken twice  register through one gate. The next beat is
                 or lost                                        loaded from the registered ready a cycle later
   S3   serious  Insertion only into HANC drops packets while   The inserter also uses the active region of    Bench ``insert``
                 vertical blanking lines are empty              vertical blanking lines, and each queued
                                                                packet names its permitted region
   S4   serious  The FIFO budget assumed 2200-word lines, but   Budget recomputed for both formats, with the   Bench ``hd1080p50``
                 1080p50 (2640 words, 708 HANC words) overflows lossless load in the interface specification
                 at the plan's load
   ==== ======== ============================================== ============================================== ===================================

2 Findings of the protocol models
=================================

The Murphi models of the hub link and the bridge (Coua-SDI Protocol Models,
section 5) found the cases below in the specification text. Each was
taken into the interface specification, and the RTL handles it.

.. table:: Protocol model findings

   ==== ======== ============================================== ============================================== ===================================
   No.  Severity Failing case                                   Fix                                            Covered by
   ==== ======== ============================================== ============================================== ===================================
   M1   serious  A merger that waits for whole packets          Cut-through merging, in which ``aud_valid``    Bench ``hd1080p50``, model ``hub_link_whole_packet``
                 deadlocks on a packet longer than its 16-word  may stay low inside a packet
                 reassembly buffer
   M2   minor    A near and a far insertion credit in one cycle Per-port counts at the near node               Bench ``workload``, model ``hub_link_single_return``
                 lose one
   M3   minor    A library write that meets a video reset may   Specification states that it may take effect   Bench ``bridge``, model ``bridge_error_no_effect``
                 already be in its SRAM when ERROR is answered
   M4   serious  A far-port request sent as the hub leaves      The bridge's video half leaves reset after the Bench ``bridge``, model ``bridge_late_ports``
                 reset meets a port still in reset and never    far ports
                 ends
   M5   minor    A short AHB reset lets a stale response        A port access waits until its link has no      Bench ``bridge``, model ``bridge_short_ahb_reset``
                 complete the next access                       request outstanding, so a stale response
                                                                completes nothing
   ==== ======== ============================================== ============================================== ===================================

3 Findings of the closure work
==============================

Timing closure of both levels and the checks on their final layouts found
the cases below after both levels had signed off. Each fix is made in the
flow scripts, and the rebuild of both levels from a clean checkout is the
run that covers it.

.. table:: Closure findings

   ==== ======== ============================================== ============================================== ===================================
   No.  Severity Failing case                                   Fix                                            Covered by
   ==== ======== ============================================== ============================================== ===================================
   C1   serious  ``u_port0``'s ``xb_in`` takes 4.292 ns outside The trunk is trimmed on extracted wires in the  Partition contexts table of flat timing (``make coua_sdi-flat``), clean build 3
                 against its budget of 4.0 ns in flat timing    timing round and in the last ECO stage, with
                 (run coua_sdi-11), because its registers are   pads in front of the partition clock pins, and
                 clocked 0.14 to 0.24 ns before those of        the partitions stand one skew after the hub.
                 ``u_port1`` and ``u_port2``                    The top's ``xb_in`` port buffers are
                                                                ``sg13g2_buf_8``
   C2   serious  ``xb_*`` crosses the 960-um hub region on      Every data input of the views carries a        Slew column of the contexts table (``make coua_sdi-flat``), sign-off's electrical check and the partition slew check (``make check-input-slew-port``), clean build 3
                 Metal4 driven only by the partition's output   ``max_transition`` of 0.80 ns, the partition
                 buffer and reaches ``u_port2``'s ``xb_in``     is closed for 0.80 ns at its inputs, the top's
                 with about 1.05 ns of slew, which sign-off     repair places repeaters across the hub, and
                 through the views, with no input slew limit,   ``xb_out`` is driven by ``sg13g2_buf_8`` into
                 did not judge                                  the channels, which take no repeaters
   C3   serious  Sign-off through the partition views reads     The views take the trunk's slew on             Comparison of the views with flat timing (``make coua_sdi-views-vs-flat``), clean build 3
                 hold on the hub's link into ``u_port2`` about  ``clk_video`` in place of an ideal edge, and
                 50 ps better than flat timing does             the margin that remains is stated in the
                                                                integration datasheet
   C4   minor    ``scan_out`` bits 2, 3, 6, 7, 10, 11 and 14 to The scan stage ends every chain on a register  Four-state simulation on the final netlists (``make check-xstate-final``), clean builds 1 and 3
                 18 are unknown after reset in function mode,   with a reset
                 because their chains end on registers without
                 a reset
   C5   minor    11 hub registers hang on branch nets of the    The clock stage gives each register left on a  The clock stage's count of sinks on branch nets, clean builds 1 and 3
                 tree, up to 265 um from their buffer, and the  branch net a leaf buffer and puts the library
                 ECO stage had to move them                     SRAMs on the register tree
   C6   minor    392 of the 3,178 diodes at the partitions'     A diode only where it protects a gate, and     Strict antenna deck (``make coua_sdi-antenna``) and the pin diode check (``make coua_sdi-pin-diodes``), clean build 3
                 pins protect no gate                           the diode moved onto the pin's net when a pad
                                                                or repair buffer comes in front of it
   C7   serious  Hold repair before the clock trims put         The ``xb_in`` port nets are kept from hold     Partition contexts table of flat timing (``make coua_sdi-flat``), run coua_sdi-17
                 ``sg13g2_dlygate4sd3_1`` on 46 ``xb_in`` port  repair until the last ECO stage, which puts
                 nets, 0.6 ns each at the slow corner, which    an ``sg13g2_buf_1`` ahead of the port buffer
                 took ``u_port0``'s ``xb_in`` to 4.588 ns       only where a pin keeps under 0.09 ns of hold
                 outside (clean build 3). With the gates        slack on the views. The rest of the miss
                 removed, flat hold there fell to -0.001 ns     (about 0.11 ns) is the partition's own pin
                                                                wire of up to 0.23 pF over the SRAM stack,
                                                                which the partition's own timing adds on
                                                                top of its budget as well (C14)
   C8   serious  Six hold contexts of ``u_port1`` and           The last ECO stage reads each boundary bit's   Partition contexts table at the fast corner (``make coua_sdi-flat``), run coua_sdi-17
                 ``u_port2`` fall 7 to 52 ps under the 0.0-ns   time outside as flat timing counts it, from
                 budget (clean build 3), because those          the pin's clock arrival and the partition's
                 partitions' registers are clocked 0.03 to      mean register latency written with each view,
                 0.06 ns after the hub's at the fast corner     and puts an ``sg13g2_buf_1`` at the pin in
                                                                each of two rounds where hold outside is under
                                                                0.03 ns and setup keeps 0.15 ns of room
   C9   minor    The final partition misses setup by 0.031 ns   The last timing round repairs setup at the     Partition input slew check (``make check-input-slew-port``), clean build 5 (run sdi_port-14)
                 on ``lk_e_dn_i`` at the stated 0.80 ns of      stated slew first, with a margin of 0.03 ns,
                 input slew (clean build 3), since its last     then with the sign-off driver, which hold
                 timing round repaired with the sign-off        repair uses too
                 driver
   C10  minor    A trial of the top's global route ended with   The stage reads the total overflow from the    ``scripts/check_overflow.sh``, shown failing on the trial's log, and clean builds 4 and 5
                 58 overflows, which the stage's own guard did  last congestion table of its log and fails
                 not see, since the router wrote no congestion  on any
                 report file
   C11  minor    A hub link register drove ``u_port2``'s        A register over its slew limit in the last     Slew column of the contexts table and sign-off's electrical check, run coua_sdi-17
                 ``lk_w_dn_i[68]`` at 0.815 ns against the      ECO stage drives its loads through an
                 views' 0.80 ns in a trial, where the last ECO  ``sg13g2_buf_8``
                 stage could only resize buffers
   C12  minor    Library SRAM write data pins at 0.387 ns       Every SRAM input over its limit at either      Sign-off's electrical check, run coua_sdi-17
                 against 0.38 ns at the fast corner (clean      corner gets an ``sg13g2_buf_4`` beside it in
                 build 4), on a wire that a ``sg13g2_buf_16``   the last ECO stage, which had read slew at the
                 could not drive faster                         slow corner only
   C13  minor    One register of the scheduler's gated clock at A clock leaf whose registers see over 0.17 ns  Sign-off's clocks check (117.8 ps), run coua_sdi-17
                 151.8 ps against sign-off's 150 ps at the      at the slow corner moves to the centre of its
                 typical corner (clean build 5)                 loads, the partitions' trunk pads excepted,
                                                                which moved two partitions' clocks by 0.3 ns
                                                                in run coua_sdi-16
   C14  serious  Flat timing counted the delay of the budget's  Each context figure is the budget plus the     Partition contexts table (``make coua_sdi-flat``), clean build 7
                 own sg13g2_buf_4 driver into u_port0's xb_in   flat figure less the partition's own figure at
                 pin wire against the 4.0-ns budget, while the  the same bit, timed alone under its
                 partition's sign-off adds that delay on top of constraints. Read that way u_port0 uses 3.953
                 it, so the context read 4.123 ns (run          of its 4.0 ns
                 coua_sdi-17)
   C15  minor    Read against the partition's own figures,      The budget buffers target 0.08 ns of hold      Partition contexts table at the fast corner (``make coua_sdi-flat``), clean build 8
                 u_port0's xb_out keeps -0.0004 ns of hold      outside on the views, which keeps the views'
                 outside at xb_out[33] (clean build 7), since   margin. The worst hold context is then +0.005
                 the top's budget buffering reads hold through  ns
                 the views, which read it up to 0.074 ns better
                 than flat timing, and targeted 0.03 ns
   C16  serious  With that target, the routing of the last ECO  Before routing, the stage sizes up every gate  Flat timing at the slow corner (``make coua_sdi-flat``) and the top's sign-off, clean build 8
                 stage's changes lengthened two of the bridge's of one strength with over 0.8 ns of slew on a
                 read-data nets by 17 and 21 fF, and the slow   path within 0.5 ns of setup, or puts an
                 edges of their single-strength drivers took    ``sg13g2_buf_4`` beside it where the library
                 ``u_hub.u_bridge.ack_rdata[20]`` from +0.357   has no next size
                 to -0.122 ns (trial). A setup repair on the
                 stage's own extraction reached -0.164 ns,
                 since its estimates of the rerouted nets were
                 optimistic
   C17  minor    With the budget buffers at the link and        After moving the diodes, the stage places an   Pin diode check (``make coua_sdi-pin-diodes``), failing on clean build 8 and passing on clean build 9
                 ``xb_out`` outputs of ``u_port0`` and          ``sg13g2_antennanp`` beside each partition
                 ``u_port2``, 13 partition output nets carry no output that drives a top gate without a
                 diode in clean build 8, since the stage moves  diode on its net (13 in run coua_sdi-20)
                 each diode onto the net of the partition pin
                 beside it and the receiving pin's diode went
                 with the buffer
   C18  serious  With the keep-out layout the partition view's  The last ECO stage counts each partition's     Partition contexts table (``make coua_sdi-flat``), trials of run coua_sdi-22 and clean build 13
                 longest tree path stands 0.49 ns above the     registers from flat timing of both levels'
                 mean register arrival (0.29 ns in release      final netlists (``flat_clock.tcl``), trims
                 1.0), so the clock stage, which balances on    the four to within 8 ps of each other and to
                 that path, left the partitions' registers      0.125 ns before the hub's mean, and takes
                 0.19 to 0.22 ns before the hub's (clean build  finer steps by resizing one pad of a branch,
                 12). ``io_rx_data`` and ``xp_tx_data`` of all  of the trunk or in front of the hub
                 four partitions then took up to 3.062 and
                 4.059 ns outside
   C19  serious  Two rounds of ``sg13g2_buf_1`` budget buffers  A short bit gets one delay cell in each        Partition contexts table at the fast corner (``make coua_sdi-flat``), clean build 13
                 took the link outputs' hold outside only from  round, the smallest of ``sg13g2_buf_1`` and
                 -0.140 to -0.105 ns (clean build 12), and six  ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` that
                 rounds put 855 buffers in the channels, whose  covers its shortfall within its setup room,
                 detailed route did not converge (trial)        for up to eight rounds. One round put 315
   C20  minor    With the partitions later, the last stage's    The nets into ``u_port0``'s ``xb_in`` are kept Detailed route of the last ECO stage (0 violations), trials of run coua_sdi-22
                 hold repair put 87 buffers on the nets into    from the stage's hold repair, and the
                 ``u_port0``'s ``xb_in`` in the west margin,    expansion bus hold buffers ahead of the port
                 whose routes left 57 shorts against the        buffers serve those pins
                 partition's edge (trial)
   C21  serious  ``u_port0``'s ``xb_in`` cannot keep both its   The partition closes ``xb_in`` hold for data   Partition contexts table (``make coua_sdi-flat``), clean builds 15 and 16
                 setup budget and flat hold from the top alone. that arrives 0.12 ns early, inside, where the
                 Flat timing takes the hub reference register's bits short of hold keep over 1.2 ns of setup,
                 early clock against the station flop's late    and the top's last stage needs no bus hold
                 one with no common path, about 0.1 ns of hold  buffer. Its lateness target moves to 0.125 ns
                 that the partition alone does not see. Without before the hub's mean
                 bus hold buffers 82 bits missed flat hold by
                 up to 0.021 ns (run coua_sdi-22, trial 17),
                 and with them the bits took 4.116 of 4.0 ns
                 (clean build 13)
   C22  serious  With the early ``xb_in`` budget the route      Each ``xb_in`` input buffer short of hold      Global route of the partition's route stage, clean builds 15 and 16
                 stage's hold repair put 44 buffers on the bus, becomes the smallest delay cell that covers
                 which legalization moved up to 216 um, and the the shortfall, in the route stage and in the
                 global route then overflowed on 1,243 edges    timing round (``flow/sdi_port/xb_hold.tcl``),
                 over the SRAM stack (clean build 14, GRT-0116) which adds no cell and no net
   C23  minor    The last stage's branch trim judged each pad   Each branch pad or new size is judged by the   Clock trim table and partition contexts table (``make coua_sdi-flat``), clean build 16
                 against the slowest of the other three         spread of all four, and the finer steps also
                 partitions, and the smallest pad (about 0.09   resize the slowest branch
                 ns) made the earliest partition the latest in
                 every round. It ran its 16 rounds and left the
                 clock pins 0.076 ns apart (clean build 15),
                 which took that much of the I/O context
                 windows
   ==== ======== ============================================== ============================================== ===================================

The clean builds are the runs of ``make signoff`` from a clean
checkout, recorded in ``runs/make-signoff.rst``.

4 Budgets found sound
=====================

The review also recomputed these budgets and found them sound: the Metal5
tracks over the SRAM stack (268 of about 1,166), the pin counts on every
edge, the side-port budgets of 4.0 and 2.5 ns in all four contexts, the
strobe path (about 0.6 ns spare), the AHB path through two feedthroughs, and
the SRAM read path (about 0.6 ns spare).

5 Findings of the release 1.1 review
====================================

Release 1.1 adds a keep-out of the line after each enabled switching line
to the partition and repairs two defects of the hub. Both levels are laid
out again by a new run. The keep-out's plan was checked against the
requirements, the interface specification and the documentation of the
sign-off command before the change was made. The table below opens with
the three defects that the release removes, and its other rows are faults
of the plan that the check showed, each fixed in the plan.

.. table:: Release 1.1 findings

   ==== ======== ============================================== ============================================== ===================================
   No.  Severity Failing case                                   Fix                                            Covered by
   ==== ======== ============================================== ============================================== ===================================
   D1   serious  In release 1.0 an audio data packet queued     The inserter keeps every packet out of the     Bench ``switch_line``
                 late in line 7, or waiting through it, goes    line after an enabled switching line, decided
                 out in the HANC of line 8, which SMPTE ST      from that line's own number (interface
                 299-1 keeps free of audio after the RP 168     specification, section 5.1)
                 switching line. Run ``switch_line`` fails on
                 release 1.0 with "went out in line 8 HANC,
                 expected line 9 HANC" on each port, then
                 BENCH FAIL
   D2   serious  A pass of the scheduler takes longer than a    Waiting strobes are held in a queue of four    Bench ``sched_burst``
                 64-word line when one entry sends an 11-word   with their line counts, and a strobe that
                 packet to four ports (109 cycles). A second    finds the queue full is dropped with its
                 strobe during the pass replaced the one        destinations counted in ``SCHED_SKIPPED``
                 waiting, so with strobes every 64 cycles       (interface specification, section 8)
                 ``SCHED_SENT`` read 16 of 20 and
                 ``SCHED_SKIPPED`` 0
   D3   serious  Each reset cleared the other clock's half of   Each reset enters the other clock through two  Bench ``reset_capture``, model ``bridge_two_ack_stages``
                 the bridge at once, so ``port_valid``,         stages that sample it as data on both edges,
                 ``lib_valid``, ``reg_valid`` and               and the acknowledge takes a third stage into
                 ``access_done`` could fall inside the setup    ``clk_ahb`` (interface specification, section
                 window of registers that the reset does not    13)
                 clear. ``request_busy`` set without
                 ``req_valid_q`` hangs the AHB bus until a
                 video reset, a library word can change, and
                 ``ahb_hreadyout`` can go metastable
   E1   serious  The run that shows the keep-out's defect       The run is shown failing on release 1.0 and    The failing run in the verification plan (section 8.7), CI's bench
                 fails on release 1.0, so it cannot enter       enters the bench together with the fix
                 release 1.0's bench
   E4   serious  A keep-out flag set from the previous line's   The line's own LN words are compared, and the  Bench ``switch_line``, phases for switching line 1125 and for jumps from 6 to 8 and from 7 to 100
                 number disagrees with the line's own number.   result is registered by EAV+4, four words
                 A switching line of 1125 then keeps out line   ahead of the first HANC offer
                 1, and a jump from 6 to 8 lets line 8
                 through, which is the defect itself
   E5   serious  A packet that would fit the kept-out line is   The head packet goes into the first later      Bench ``switch_line``, phase with a 100-word C packet in 1080p 60, which goes to line 10
                 said to leave at most one line later. Line 9   space that holds it, and only the frame strobe
                 carries the audio control packets, so a        drop rule bounds its wait
                 packet of 73 to 268 words that fits line 8
                 can miss line 9 as well
   E8   minor    The partition's scan chain lengths change,     The new chain lengths and ends are given in    Scan shift simulation on the final netlists
                 and the chip's scan patterns depend on them    the integration datasheet
   ==== ======== ============================================== ============================================== ===================================

The findings E2, E3, E6 and E7 of the same check concerned the keep-out
made as an ECO of release 1.0's databases, which the new run replaced.
They are kept with that ECO's trials in
``runs/sdi_port_eco-01-keep-out.rst``.
