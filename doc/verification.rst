.. ==========================================================================
.. verification.rst  Coua-SDI top-level test plan
.. ==========================================================================

===============================
Coua-SDI Verification Plan
===============================

1 Bench
=======

The top-level testbench ``coua_sdi_tb`` drives the subsystem at its pins
only. It is written from the interface specification, the subsystem
specification and its design review, and it holds a reference model of the
stream rules in ``model/``. The design stands once, as ``dut``. The bench
reads no file, uses no DPI and overrides no parameter, so the same runs
serve the RTL and the gate-level netlists.

Each port has a source (``tb/sdi_source.sv``) that builds lines with
ancillary packets, codes them with the scrambler and NRZI, and shifts them
by a bit offset on ``io_rx``. The same source drives aligned lines on
``xp_tx``. A transmit monitor (``tb/sdi_tx_monitor.sv``) decodes ``io_tx``
and checks every word against the input of nine cycles before. The audio
monitor (``tb/sdi_audio_monitor.sv``) drives ``aud_ready`` and checks every
packet on the audio stream word by word. The AHB-Lite master
(``tb/sdi_ahb_master.sv``) issues pipelined transfers. The expected
traffic, the register images and the tallies live in
``tb/sdi_scoreboard_pkg.sv``.

The filter table size is read from the port ID register. The standard
table uses entries 0 to 7, the smallest size a build may have, and the
filter sweep uses every entry up to 16.

Every run starts from the simulator's random state (``tb/run.sh`` passes
``+verilator+rand+reset+2``) and judges no output before the resets have
acted. ``scripts/bench_ones.sh`` runs them all again from all ones
(section 11.2). Both resets are applied at their minimum length: 16 ``clk_video``
cycles for ``rst_video_n``, and 6 ``clk_ahb`` cycles for ``ahb_hresetn``
alone or as long as ``rst_video_n`` when both fall together.
``clk_video`` runs at ``+period_ns`` and ``clk_ahb`` at 10.0 ns in every
run. A watchdog ends a run after 4 ms of simulated time.

``tb/run.sh`` builds the bench with Verilator and runs each line of
``tb/plusargs.txt`` with ``+period_ns=6.734`` appended, as the sign-off
does. The bench files, in compile order after the RTL, are listed in
``tb/bench_files.txt``.

2 Reference model
=================

The model package ``sdi_model_pkg`` and the class ``sdi_line_builder``
hold the rules below. They are taken from the interface specification and
not from the RTL.

.. table:: Model contents

   ============================ ==============================================
   Rule                         Model
   ============================ ==============================================
   Channel coding               ``sdi_encoder`` and the monitor's decoder,
                                x^9 + x^4 + 1 then NRZI, bit 0 first
   Line words                   TRS protection bits, LN0 and LN1, CRC-18 per
                                stream from the word after SAV to LN1
   Packets                      ADF, parity words, checksum, type 1 rule
   Filter                       lowest matching entry, SDID mask, stream bits
   Receive FIFO packet          two header words, data words with CS
   FIFO order                   spans in the order of their DC words, Y first
   Audio beats                  word 2k low, zero upper half on an odd end
   House timer                  word count n - 5 after a strobe in cycle 0,
                                line count (interface specification,
                                section 6)
   Insertion packet             header, UDW packing, length 1 + ceil(DC / 3)
   Scheduler                    entry order then port order on each strobe
   ============================ ==============================================

3 Checks held in every run
==========================

The latencies below are concurrent assertions, active in every run from the
moment the checked path has left reset and, for the receive path, locked
on its first TRS.

.. table:: Latency assertions

   ================================= ======= ===================================
   Path                              Cycles  Assertion
   ================================= ======= ===================================
   ``io_rx{p}`` to ``xp_rx{p}``      5       ``xp_rx`` equals the aligned word
                                             whose last bit was on ``io_rx``
   ``xp_tx{p}`` to ``io_tx{p}``      9       decoded ``io_tx`` equals
                                             ``xp_tx`` for TRS and active words
   ``xb_in`` to ``xb_out``           4       in every cycle, reset or not
   ``house_*`` to every port         4       each header's timer equals the
                                             model value at its ADF cycle
   ================================= ======= ===================================

Verilator 5.046 does not accept a delay after an implication
(``|-> ##N``), so each assertion compares the output with ``$past`` of the
input N cycles back, which is the same property.

The strobe path is seen through the house timer in the packet headers. A
port whose strobe came a cycle early or late, or a port that saw it in
another cycle than the others, gives a header timer that differs from the
model, since all four ports carry the same line timing.

Further rules are checked in every run. The transmit monitor checks that TRS
and line-number words pass unchanged, that CR0 and CR1 match a CRC over the
transmitted words, that deleted packets carry DID 180h and a correct
checksum, and that each inserted packet is the next queued packet of its
stream, starts at the end of the packet chain of its space, lies in its
region, follows the spacing lock (interface specification, section 5) and
ends before the TRS that the previous line predicts. A head packet queued
for 400 cycles must take a locked free space of its stream and region that
holds it, unless the other stream is inserting or ended an insertion within
eight words, since the insertion FIFO has one head. The audio monitor
checks that ``aud_valid`` falls after every accepted beat and that a waiting
beat holds. ``xp_rx``, ``io_tx`` and ``aud_valid`` must be low from the
tenth cycle of a video reset, unless ``test_mode`` is high. ``aud_last`` is a cleared register too,
so it must stay low from then until the first beat after the reset. AHB
ERROR responses must take two cycles, and with no transfer on the bus the
slave must be ready with OKAY.

At the end of each phase the counters below, as the interface specification
defines them (sections 11 and 12), are read and compared with the model:
RX_AUD, RX_META, RX_DROP_AUD, RX_DROP_META, RX_CUT, CHECKSUM, CRC_Y, CRC_C,
LINE, TX_INSERTED, TX_DELETED, TX_CUT, TX_DROPPED, SCHED_SENT and
SCHED_SKIPPED. Packets missing from the audio stream are counted as drops
and must equal RX_DROP_AUD and RX_DROP_META. Scheduled packets that were
never inserted must equal TX_DROPPED plus SCHED_SKIPPED.

4 Runs
======

The runs are listed below with the rule, review finding or protocol model
finding (Coua-SDI Protocol Models, section 5) that each one covers. Lines
are shortened for speed except in ``hd1080p50``.

.. table:: Runs

   ============== ============================================== ====================
   Run            Drives and checks                              Covers
   ============== ============================================== ====================
   workload       Four ports, 512-word lines, offsets 3, 7, 13   Sustained rate,
                  and 19: audio groups, timecode, payload ID and power activity,
                  user packets to both FIFOs, deletion (port 3   section 6, model 5.2
                  with delete enable off) and insertion from all
                  sixteen schedule entries, one of which sends
                  ports 0 and 1 over 256 words each in the same
                  cycles, background register reads with HOUSE
                  bounded by the port timers, random expansion
                  bus. Prints ``FIGURE port_gbps``
   resets         AHB reset alone in mid-traffic with the video  Section 13, R3, R4
                  checks running, video reset alone with a
                  library write that meets it, and both resets
                  together, each followed by a write sampled in
                  the first cycle after it. A port write that
                  meets a video reset. Hub ID and STATUS read in
                  test mode with ``rst_video_n`` low, then with
                  ``ahb_hresetn`` low as well. Test mode raised
                  with a line strobe while ``rst_video_n`` is
                  low, with the video checked there and the
                  header timers counting lines from that strobe
                  after the mode ends
   bridge         AHB reset in each cycle of a library write and R3, model 5.3 to 5.6
                  of a port read, and video reset in each
                  ``clk_video`` cycle of a library write. Near
                  and far port writes in the first cycle after a
                  video reset, over one period of release phase.
                  A hub write after an AHB reset with the video
                  reset released one to four cycles later.
                  Nothing may be replayed, and sentinel words
                  and registers stay unchanged
   ready          ``aud_ready`` toggling, at 85% random duty and R1, R8, section 7,
                  held low, with every HANC full of DC = 0       section 15, 12
                  packets. Whole-packet drops are counted, and
                  the backlog leaves in port rotation.
                  ``aud_ready`` held low across a 1792-word HANC
                  with Y to the audio FIFO, C to the metadata
                  FIFO and every checksum bad, so that
                  RX_DROP_AUD, RX_DROP_META and CHECKSUM pass
                  2047. On each port a probe packet into a full
                  metadata FIFO, with an ``aud_ready`` pulse
                  moved until the probe just fits, then the same
                  with a Y packet to the audio FIFO in its DC
                  cycle
   receive        Coincident Y and C packets in one FIFO and     R2, R10, section 4
                  across both, data block numbers 1 to 255, bad
                  checksums, and CRC and line number errors.
                  Every filter entry with each SDID bit flipped
                  in turn, first with mask FFh in both streams,
                  then twice with random masks and the stream
                  bits moved. One DID in every entry, with the
                  last entry taking every SDID, extracting to
                  the audio FIFO and deleting, on receive and on
                  transmit. A DC = 200 packet cut by SAV after
                  50 data words, then ``aud_ready`` held low for
                  three lines behind the cut spans
   align          Bit offset changed five times on every port,   Section 4
                  then one SAV alone at another offset, with the
                  STATUS offset and OFFSET_MOVES checked
   insert         Oversized packet ahead of normal ones, region  R5, section 5, 8
                  3 packets and VANC-only packets. Then a full
                  HANC, where region 2 goes to VANC, region 0
                  waits two frame strobes and is dropped, and a
                  full insertion FIFO makes the scheduler skip.
                  With insert off, eight packets that leave 1,
                  2, 4 up to 128 words behind the head, STATUS
                  read after each, then one packet dropped at
                  each frame strobe after the first
   format         Transmit line and EAV-to-SAV spacing shrink    R11
                  with a packet queued. The cut is counted, and
                  insertion resumes after two equal lines
   pair           Ports 0 and 1 with full HANC at the peak rate  R9
                  and ports 2 and 3 with extraction off. A full
                  HANC deleted on 256-word transmit lines, so
                  that TX_DELETED passes 2048. Port 0 alone with
                  a 1000-word HANC and ``aud_ready`` at 45%
                  duty, Y to the audio FIFO and C to the
                  metadata FIFO, lossless
   hd1080p50      2640-word lines and 708-word HANC on four      Section 15, model
                  aligned ports. Four audio groups lossless,     5.1
                  with the house line count past 1024 in an
                  1125-line frame whose first 1030 strobes come
                  four cycles apart. A DC 255 packet on port 0,
                  DC 60 packets on ports 0 and 1, then a full
                  HANC with drops counted
   ahb            Wait states, back-to-back transfers, ERROR for Section 10, 11, 12
                  byte size and unmapped addresses, IDLE and
                  BUSY, writable bits, library banks
   sched_burst    Hub bench (section 9). Line strobes during     D2, section 8
                  scheduler passes, strobes that find the queue
                  full, the enable cleared with strobes waiting,
                  and the pass length
   reset_capture  Hub bench (section 10). Each reset alone in    D3, section 13
                  every cycle of ten kinds of transfer, with the
                  capture model of the crossings
   ============== ============================================== ====================

Each check has been seen to fail on a bad input, on an earlier RTL, on a
scratch copy of the RTL with one fault put in or on a mutant of the
sign-off, as listed below.

.. table:: Checks seen to fail

   ================================ =============================================
   Check                            Bad input that made it fail
   ================================ =============================================
   Receive latency assertion        A stand-in design with four stages
   Transmit latency assertion       Bit 0 of ``io_tx`` inverted in every cycle
   Expansion bus assertion          Bus rotated by one bit in each station
   Header timer assertion           Word count restarting at 1
   Audio stream rule                ``aud_valid`` held after an accepted beat
   Transmit CRC words               Bit 0 of CR0 in Y inverted
   Audio packet order and content   Expected order by stream instead of DC word
   Header line number               A skipped line number on receive
   Bridge reset rule                A library written under an ERROR response,
                                    against the specification's earlier rule
   First access after video reset   An RTL that answered ERROR to it
   Counter comparisons              Wrong expected counts in the insert run
   Counters past 2047               Bit 11 of RX_DROP_META of port 0 held low
   Cut span credits                 Discarded words of a cut span refunded as
                                    credits, which overran a hub buffer
   Line strobe in test mode         The hub's video reset released two cycles
                                    after ``test_mode`` rises
   Hub reads in test mode           The ``test_mode`` term of
                                    ``sdi_reset_cross`` left out
   Fit decided at the DC word       The C span fitted one cycle late when a Y
                                    packet went to the other FIFO
   ``aud_last`` after a reset       ``aud_last`` loaded in test mode, which
                                    opens the beat gate, so the check now
                                    stands outside the mode
   Header line count past 1024      Bit 10 of the port timer's next line count
                                    held at 0
   Insertion FIFO empty flag        STATUS bit 7 set at a count of 32 words
   One drop at each frame strobe    The strobe that drops a head not counted
                                    for the packet behind it
   Transmit entry priority          Entry 5 of the C stream's transmit filter
                                    left out of the priority chain
   Split backlog lossless           The link node reading the audio FIFO first
                                    whenever it holds a span
   ================================ =============================================

5 Readings of the specification
===============================

Where the specification leaves a choice, the bench takes the reading below.

* The house timer word count holds at FFFh when no strobe restarts it.
* The order between a port's audio and metadata FIFOs on the audio stream
  is free. Within each FIFO the order is the order of the DC words.
* A port's two FIFOs share its link while both hold complete spans, so
  that neither waits for the other to empty.
* STATUS bit 7 is low while the insertion FIFO holds any word that the
  inserter has not taken, which includes the data words of a waiting head
  packet.
* The frame strobe that drops a head packet is the first frame strobe of
  the packet queued behind it, so packets that never fit leave at one per
  frame. The specification counts the second frame strobe while a packet
  waits at the head, and does not say whether the packet behind a dropped
  head already waits there.
* Test mode holds the internal resets inactive from the first cycle in
  which ``test_mode`` is high, so a house strobe in that cycle takes
  effect. The house timers come out of a video reset at zero and count
  line strobes from there, as after a frame strobe. Test mode that ends
  after ``rst_video_n`` has risen resets nothing.
* The specification does not say what a register read returns in test
  mode, where every clock gate is open. The bench reads only the constant
  ID and STATUS hub registers there and expects the values of the register
  map, with STATUS bit 0 set because no internal reset is active. The
  other bits of STATUS are not judged. An open gate can load a register
  from the bus in any cycle, so the bus keeps the address and direction of
  the last transfer while idle in the mode. The first read waits eight
  ``clk_ahb`` cycles after ``test_mode`` rises, since the specification
  gives no delay for the mode to take effect.

6 Not checked
=============

The following is not checked by the bench.

* The round-robin order between ports, except while every port is
  backlogged, and the exact cycle in which a queued packet becomes ready
  for insertion. A head packet must take the first free space that holds
  it only once it has been queued for 400 cycles, and only in runs where
  nothing is dropped or skipped.
* The header timers in the ahb, bridge and align runs, which carry no
  extracted packets.
* Scan chains, and in test mode everything behind a clock gate. The gates
  are open there, so those registers take no defined value, and neither
  register contents nor the audio stream is judged in the mode. The resets
  run checks only that the video paths and the expansion bus run on with
  ``rst_video_n`` low, that a line strobe in the first cycle of the mode
  reaches the port timers, and that reads of the hub ID and STATUS
  registers end OKAY with their values, first with ``rst_video_n`` low and
  then with ``ahb_hresetn`` low as well. These reads failed on a scratch
  copy of the RTL in which ``sdi_reset_cross`` leaves out its
  ``test_mode`` term. The reads with ``ahb_hresetn`` low failed alone, not
  ending within 300 ``clk_ahb`` cycles, on a copy in which only the
  crossing of ``ahb_hresetn`` into ``clk_video`` lost the term.
* Counters past 2047 for ten of the fourteen port counter kinds. RX_DROP_AUD,
  RX_DROP_META and CHECKSUM pass it in the ready run and TX_DELETED in the
  pair run. CRC_Y, CRC_C, LINE, RX_CUT and OFFSET_MOVES count at most once
  or twice a line, and TX_CUT once in three lines, so each would need
  about 2,000 lines. RX_AUD, RX_META, TX_INSERTED and TX_DROPPED stay below
  2048 as well.
* The fit at the DC word for a C packet into a full audio FIFO with a Y
  packet to the metadata FIFO. The ready run probes only the mirrored case.
* The data of ``aud_data`` after a video reset. It is a datapath register
  without reset and means nothing while ``aud_valid`` is low (interface
  specification, section 13).
* The HOUSE hub register beyond a window of eight cycles around the port
  timers, since the hub's own restart cycle is not specified.
* The sharing of the link between a port's two FIFOs as an order. It is
  seen only through the pair run's backlog of about 400 words, which fits
  when each FIFO holds about half of it. A merger that left a quarter more
  backlog would overflow there without any fault in the link node, and one
  that left a third less would no longer show a link node that starves
  the metadata FIFO.
* STATUS bit 7 at an insertion FIFO count of 256, and at counts other
  than 0 and the powers of two up to 128.
* House timer line counts above about 1035, so bit 11 of the line count
  is never set. The hd1080p50 run reaches line 1024 only through strobes
  four cycles apart, which no video format has.

7 Surviving mutants
===================

The sign-off draws mutants from the top's RTL and, for the partition, from
the RTL of ``sdi_port`` alone, which every port instance then carries. Three
mutants of the two draws survive the bench, and each is argued below. In
the top's draw, the line strobe at the start of test mode, the credits of a
cut span, the counters past 2047 and the probe at the FIFO boundary catch
the other former survivors. In the partition's draw, the house line count
past 1024, the FIFO levels and frame strobe drops with insert off, the
transmit priority pass and the split backlog catch the five former
survivors in the house timer, the insertion queue, the insertion FIFO
status, the transmit filter and the link node.

.. table:: Surviving mutants

   ============================= ================================================
   Mutant                        Reason it survives
   ============================= ================================================
   ``sdi_anc_parse``, the DC     ``in_packet`` is then always high, so
   term of ``in_packet`` stuck   ``anc_cut`` also pulses for a TRS outside a
   at 1                          packet. The extractor acts on ``anc_cut`` only
                                 while a span is filling, which lasts from the
                                 cycle after the DC lookup to two cycles after
                                 CS. A TRS outside a packet comes at least one
                                 cycle after CS, so its delayed cut finds the
                                 span closed, and the next span opens only at a
                                 DC word that follows three ADF words. The
                                 mutant is equivalent.
   ``sdi_merge``, ``~reset_n``   The beat gate then stays shut in reset.
   stuck at 0 in the beat gate   ``aud_last`` still resets through its
                                 asynchronous reset, which every reset in the
                                 bench reaches as a falling edge. The opening
                                 matters only in a simulation that starts with
                                 the internal reset already low, before any
                                 output is judged.
   ``sdi_fifo``, ``rd_valid`` of The link node reads ``aud_rd_valid`` only in
   the audio FIFO stuck at 1     ``arrive``, and uses ``arrive`` only together
   (partition draw)              with ``tag2_h0`` or ``tag2_send``. Each tag is
                                 set two cycles after a read enable of either
                                 FIFO, which sets that FIFO's ``rd_valid`` in
                                 the same cycle, and the partition reset clears
                                 the tags and both ``rd_valid`` flags together.
                                 ``arrive`` is therefore high wherever it is
                                 used, and ``arrive_data`` does not depend on
                                 ``aud_rd_valid``. The mutant is equivalent.
   ============================= ================================================

8 Keep-out bench
================

Release 1.1 adds the switching-line keep-out and the ``SWITCH`` port
register (interface specification, sections 5.1 and 12). Their bench
checks are part of the bench above, and sections 8.1 to 8.4 describe them.
Sections 9 and 10 describe the runs of the two hub repairs of the same
release.

8.1 Keep-out checks
-------------------

The transmit monitor decodes the number of each line from LN0 and LN1 of
the Y stream on ``io_tx``, which pass unchanged from ``xp_tx``, and decides
the line from that number and the port's ``SWITCH`` image. A line is kept
out when its number is one more than an enabled switching line, with the
sum taken wider than the line number, so nothing wraps to line 1. Any
insertion on a kept-out line fails the run, and the rule that a head packet
queued for 400 cycles must take a free space that holds it is suspended
there. The monitor also records the line and space of every inserted
packet, which each phase of ``switch_line`` compares with its expectation.

Every ``SWITCH`` write goes through one task, which updates the image when
the write completes. A line decided while the write is in flight, or within
16 cycles after it completes, is left open, and either value may decide it.
The bench top decodes the line numbers on ``xp_tx`` as well, and the phases
use them to time their stimulus.

8.2 Run switch_line
-------------------

``switch_line`` runs the phases below on all four ports, and after each one
the insertion FIFOs are drained and the counters compared with the model.
The transmit stream repeats a frame of ten lines, numbered from 1 unless a
phase says otherwise, and a filled line carries a Y and a C packet that
leave 6 words of HANC in each stream. Each packet is queued in a filled
line.

.. table:: Phases of switch_line

   ===================== ================================================== ==================================
   Phase                 Stimulus                                           Expected
   ===================== ================================================== ==================================
   Audio at line 8       400-word lines with a 100-word HANC, lines 1 to 7  Line 9 HANC
                         filled. One C audio data packet (DID E7h, DC 24)
                         queued in line 4
   Reset value           600-word lines with VANC in lines 8 to 10 of the   Lines 9 and 571, HANC and VANC
                         frame. Ports 0 and 1 numbered from 1, ports 2 and
                         3 from 563. Ports 0 and 2 take a C HANC packet and
                         a Y VANC packet behind it, ports 1 and 3 a Y HANC
                         packet and a C VANC packet
   Both enables off      The same, with ``SWITCH`` 0239_0007h and the       Lines 8 and 570, HANC and VANC
                         model's keep-out off
   Switching line 1125   Line A 1125 on ports 0 and 1, line B 1125 on       Line 1 HANC
                         ports 2 and 3, the other line off. Lines numbered
                         from 1119, with 1119 to 1125 filled
   Jump from 6 to 8      Ports 0 and 1 carry 1 to 6, then 8. Lines 1 to 6   Line 9 HANC
                         filled
   Jump from 7 to 100    Ports 2 and 3 carry 1 to 7, then 100. Lines 1 to   Line 100 HANC
                         7 filled
   SWITCH in mid-line    Two long packets open every VANC, and one Y VANC   Line 8 VANC on ports 0 and 1, line 10 VANC on ports 2 and 3
                         packet is queued. From word 140 of line 8, ports
                         0 and 1 go from line B alone to the reset
                         value and ports 2 and 3 from the reset value to
                         line A 8 (the four writes took 79 cycles)
   Line 9 full           1080p 60 (2200-word lines, 268-word HANC), lines 1  Line 10 HANC
                         to 7 filled. Line 9 carries four audio control
                         and four audio data packets in C, which leave 72
                         words. One 100-word C packet (DC 93) queued
   Frame strobe          Frame strobes every three lines, in the middle of  Dropped on ports 0 and 1 (TX_DROPPED 1, no insertion), line 9 HANC on ports 2 and 3 (TX_DROPPED 0)
                         lines 2, 5 and 8 of ports 0 and 1, so the packet
                         queued in line 3 meets its second strobe in the
                         kept-out line 8. Ports 2 and 3 are numbered from
                         4, so their line 8 holds the first strobe
   ===================== ================================================== ==================================

8.3 Register checks
-------------------

The ahb run reads the port ID word of every port as 5D10_0810h + p, and that
of port 1 also after a write to it, and checks the revision field of every
port on its own. It then reads ``SWITCH`` of every port as 8239_8007h,
writes FFFF_FFFFh and reads 87FF_87FFh, writes the reserved bits alone and
reads 0, and writes four random values and reads each back without its
reserved bits. Each port's last value is read again once every port has been
written, so that a write that reached another port would fail, and the reset
value is restored. Word 004h takes the place of 003h as the unlisted port
word that reads 0 and ignores writes.

The resets run writes 0464_8003h (line A 3 enabled, line B 1124 off) to port
2 before the AHB reset alone and reads it back unchanged after it. After the
video reset the same register reads 8239_8007h.

8.4 Release 1.0 behaviour
-------------------------

With both enables off, release 1.1 must give release 1.0's output. The
second pass of the reset-value phase writes both enables off and switches
the model's keep-out off, so the transmit monitor holds every transmitted
word to the release 1.0 rules (TRS and line words unchanged, CRC words,
deletion, and each inserted packet word by word as the next queued packet at
the end of its space's chain). The phase then expects each packet in line 8
or 570, where release 1.0 places it. The release 1.0 runs keep their checks
with the reset value in force, the workload apart, so any line 8 or 570 that
they carry is judged as kept out. The resets run carries insertions into
line 8, as its failure on the release 1.0 RTL shows (section 8.7).

The workload run has an eight-line frame, so the reset value would keep out
one line in eight instead of two in 1125, and ports 0 and 1 could no longer
place its load. It therefore writes switching lines 1124 and 562 to every
port, both enabled. The comparison then runs on every line and matches none,
and the run still gives ``FIGURE port_gbps`` 2.97.

8.5 Failing run on release 1.0
------------------------------

The first bench patch of ``eco/`` alone, applied to a copy of release 1.0,
makes run ``switch_line`` fail on every port. The run printed, for port 0 and the
same for ports 1 to 3::

   ERROR [12082] port 0: audio packet C DID e7 SDID 01 DC 24 went out in line 8 HANC, expected line 9 HANC (line 8 follows switching line 7)

and ended with ``4 errors`` and ``BENCH FAIL``. On release 1.1 the
packet goes out in line 9 and the run passes.

The bench of release 1.1 on the release 1.0 RTL was also built and run
(runs switch_line, ahb and resets). Each check below failed there.

.. table:: Release 1.1 checks seen to fail on the release 1.0 RTL

   =================================== =============================================
   Check                               Failure on the release 1.0 RTL
   =================================== =============================================
   Insertion on a kept-out line        Packets inserted in lines 8 and 570 in
                                       switch_line, and in line 8 in resets
   Line of each inserted packet        Phases audio at line 8, reset value, jump
                                       from 6 to 8, SWITCH in mid-line (ports 2 and
                                       3) and line 9 full, each with the packet in
                                       line 8 or 570
   Port ID word and revision           5D10_0800h + p read, revision 0
   ``SWITCH`` reset and writable bits  0 read in place of 8239_8007h and 87FF_87FFh
   ``SWITCH`` across both resets       0 read in place of 0464_8003h and 8239_8007h
   =================================== =============================================

The run stopped at its error limit in the frame strobe phase, after the
monitor had failed the insertion into line 8 on ports 2 and 3, so the drop
check of ports 0 and 1 was not reached there.

8.6 Keep-out not checked
------------------------

The following is not checked by the keep-out's bench, or only weakly.

* The keep-out under load. The workload run moves both switching lines past
  its frame, so no line of it is kept out.
* The exact outcome of a ``SWITCH`` write near a line's decision. The bench
  leaves open every line decided from the start of the write until 16
  cycles after it completes, which is slightly looser than section 14 of the
  interface specification. The mid-line phase decides neither line 8 nor
  line 9 inside that window, so the edges of the window are not probed.
* A design that wraps the switching line or judges a line by a counted
  number. The phases for switching line 1125 and for the jump from 7 to 100
  expect the packet where a design without any keep-out places it, so they
  pass on the release 1.0 RTL and have not been seen to fail.
* The number of kept-out lines. The monitor counts them, but no run prints
  or checks the count.
* The keep-out logic under mutation, beyond the one mutant of the draw.
* Line 570 only in lines numbered from 563 in a ten-line frame, never in a
  whole 1125-line frame.

9 Scheduler strobes
===================

Release 1.1 holds line strobes that arrive during a scheduler pass in a
queue of four, and counts the destinations of a strobe that finds the queue
full in ``SCHED_SKIPPED`` (interface specification, section 8, and design
review finding D2). Run ``sched_burst`` tests this. It stands in a bench of
its own together with the reset crossing run of section 10, because both
runs watch and set signals inside the hub, which the top-level bench may
not do.

9.1 Hub bench
-------------

The hub bench ``coua_sdi_hub_tb`` (``tb/coua_sdi_hub_tb.sv``) instantiates
the top-level bench as ``bench`` with its parameter ``OWN_RUNS`` cleared.
The top-level bench then builds the design, the sources, the monitors and
the checks of sections 1 to 3, and starts no run of its own. The hub bench
calls its tasks and places house strobes at chosen cycles through its
strobe generator.

The probes inside the hub are kept in ``tb/coua_sdi_hub_probes.svh``, which
is compiled only with ``HUB_PROBES`` defined. They hold a monitor of the
insert words on the hub's down links (``dn_hub_west`` and ``dn_hub_east``)
and the capture model of section 10.2. The link monitor takes each insert
packet in the order the hub sends it. Where a run sets ``link_check``, the
first word of the packet must be the first library word of a schedule
entry, every word must equal the library image at its place, and the
packet must have the entry's length.

The top's sign-off configuration lists the hub bench as an extra bench
without ``HUB_PROBES``, since the mutant check builds every bench on a
flattened netlist that keeps no internal names. There both runs keep every
check that is made at the pins and through the registers, and they count
for coverage and mutants but not for the bench check, the gate-level
simulations or a release. ``BENCH=hub tb/run.sh`` builds the hub bench with
its probes and runs both runs.

9.2 Run sched_burst
-------------------

The run uses 256-word lines with quiet video. The insert enable of every
port stays clear, so no insertion credit returns, and each port can take
256 words in all. Entry 0 sends an 11-word Y packet (DID 70h, DC 30) to all
four ports on every line. The phases are listed below. Checks marked as
probes run only with ``HUB_PROBES``.

.. table:: Phases of sched_burst

   ==================== ================================================ ==========================================
   Phase                Stimulus                                         Expected
   ==================== ================================================ ==========================================
   Five strobes         Five strobes 64 cycles apart, the first with the SCHED_SENT 20 and SCHED_SKIPPED 0. Five
                        frame strobe                                     packets to each port on the links (probes)
   Pass length          One strobe, then two strobes two cycles apart,   One packet to each port for each matching
                        then entry 0 moved to line 1 and a frame strobe  pass. Passes of 109 cycles with entry 0
                        with a strobe two cycles behind it               matching and 49 cycles with no entry
                                                                         matching (probes)
   Sixteen strobes      Sixteen strobes 64 cycles apart, with entry 1    SCHED_SENT plus SCHED_SKIPPED 66, and
                        (11-word C packet) due on line 9 alone at ports  SCHED_SENT at least 20. As many packets
                        0 and 2                                          on the links as SCHED_SENT (probes)
   Enable cleared       Six strobes 64 cycles apart, the enable cleared  No count after the clear, none after the
                        10 cycles after the sixth and set again about    enable is set, and four destinations
                        2,500 cycles later, then one strobe              counted for the one strobe
   Queue full           Both resets, then entry 1 on line 3 at ports 0   SCHED_SENT 22 and SCHED_SKIPPED 40, the
                        and 2, entries 2 to 14 on line 6 (32             strobes of lines 5 and 6 being dropped.
                        destinations), entry 15 disabled on line 5, and  Six packets to ports 0 and 2 and five to
                        seven strobes two cycles apart from a frame      ports 1 and 3 (probes)
                        strobe
   Four strobes waiting Five strobes two cycles apart, and a write that  SCHED_SENT 4 and SCHED_SKIPPED 0, no
                        clears the enable issued 14 cycles after the     change when the enable is set again, and
                        first strobe, which lands while entry 0 of the   SCHED_SENT 8 after one more strobe
                        first pass is sent
   ==================== ================================================ ==========================================

On the repaired RTL the run passes. It prints 15 cycles from
``house_line`` to the first insert word and 45 cycles from port 0's first
word to port 3's. For the sixteen strobes it reads SCHED_SENT 54 and
SCHED_SKIPPED 12, since the strobes of lines 10, 13 and 15 find the queue
full.

On the RTL before the repair the run printed the lines below, with four
packets instead of five to each port on the links, and ended with 6 errors
and BENCH FAIL. The queue full phase, written with the repair, read
SCHED_SENT 40 and SCHED_SKIPPED 0 there::

   ERROR [3993] five strobes 64 cycles apart: SCHED_SENT 16 and SCHED_SKIPPED 0, expected 20 and 0
   ERROR [10582] sixteen strobes 64 cycles apart: SCHED_SENT 40 and SCHED_SKIPPED 0, 66 destinations were due

9.3 Not checked
---------------

The following is not checked by ``sched_burst``.

* The delay from a strobe to the start of its pass, which the
  specification does not give, and the cycle added to a pass when the
  bridge takes the library first.
* The cycle that an odd ``START`` adds to each destination sent, since
  every entry of the run starts at an even word.
* A strobe dropped while its table changes in the two cycles after it.
* The end of a running pass after its current entry when later entries
  match. In the phases that clear the enable, only entry 0 matches.
* SCHED_SKIPPED at saturation with an amount larger than one.
* The exact SCHED_SENT and SCHED_SKIPPED for the sixteen strobes, which
  depend on the delay from a strobe to its pass. The run checks their sum
  and a lower bound.
* In the sign-off, the packets on the links and the pass lengths, which
  need the probes.

10 Reset crossings
==================

Release 1.1 takes each reset into the other clock's half of the bridge
through two stages that sample it as data on both edges
(``sdi_reset_cross``), and gives the acknowledge a third stage into
``clk_ahb`` (interface specification, section 13, and design review finding
D3). Run ``reset_capture`` of the hub bench tests this.

10.1 Run reset_capture
----------------------

After the bring-up every library word is written with a random value. Entry
0 sends a 40-word region 3 Y packet (DC 117) from word 520 to port 3 on
every line, which port 3 drops, returning its credits. Entry 1 is due at
ports 0 and 1 on every line with 300 words, more than any port's credits,
so it is skipped twice on every line. The run measures the length of each
kind of transfer from its acceptance to its end, and then asserts each
reset alone in every cycle of it, 0.05 ns ahead of an edge of the other
clock. ``ahb_hresetn`` is held low for 8 ``clk_video`` periods and released
at the next falling edge of ``clk_ahb``, with two trials in each
``clk_video`` cycle. ``rst_video_n`` is held low for 16 ``clk_video``
periods, with one trial in each ``clk_ahb`` cycle. The transfers are listed
below with the lengths measured on the repaired RTL.

.. table:: Transfers of reset_capture

   ============================================= ========= =======
   Transfer                                      clk_video clk_ahb
   ============================================= ========= =======
   Hub register write (SCHED 15 B)               13        9
   SCHED_SKIPPED clear                           13        9
   Hub register read (SCHED 15 B)                14        10
   Library write                                 13        9
   Library read                                  14        10
   Port 1 write and read on the west link        17        12
   (filter entry 6)
   Port 2 write and read on the east link        17        12
   (filter entry 6)
   Library write or read beside a scheduler      13        9
   fetch, 12 or 13 cycles after a strobe
   ============================================= ========= =======

Each trial checks the rules below. A failed trial is followed by both
resets and a new set-up, and the sweep stops at 30 errors so that its tally
is printed.

* Every later transfer ends within 300 ``clk_ahb`` cycles.
* The transfer that meets an AHB reset ends OKAY or is lost with the bus,
  never with ERROR, and the transfer that meets a video reset ends with
  OKAY or ERROR. A read that ends OKAY returns the value held before it.
* After a write that ended OKAY its target reads the new value, and after
  any other end the old or the new one. After a video reset the hub and
  port registers read 0.
* A later write of the same kind takes effect, and the hub register, both
  port registers and the library word of the trial read what they hold. A
  library word that no transfer wrote, and every word that a randomized
  capture may have written, read unchanged.
* One strobe later SCHED_SENT and SCHED_SKIPPED read the counts due, one
  packet and two skipped destinations for each strobe.
* Errors of the top-level bench's own checks during the trial count
  against it, and the link monitor (probes) checks every packet to port 3.

At the end of the sweep all 1024 library words are read back.

10.2 Capture model
------------------

In the zero-delay simulation a signal changes only at an edge of its own
clock, unless a reset of the other clock clears its source at once. The
model watches ``port_valid``, ``reg_valid``, ``lib_valid`` and the library
grant into ``clk_video``, and ``access_done`` into ``clk_ahb``. When one of
them changes between two edges of the clock that reads it, each flop
behind it that its own reset does not clear takes, 1 ps after the next
edge, either the input of before the change or the one after it, each bit
on its own draw. These are the request flags of the links, the library read
pipeline and the pins of both SRAM banks, the scheduler's fetch counters,
hub register writes and counter clears, and the AHB slave's wait state,
``hreadyout`` and read data gate. A word that the drawn SRAM pins write is
recorded and read back in the trial.

The model also draws the first stage of each synchronizer that a reset pin
reaches between two of its edges. These are the first stages of both
``sdi_reset_cross`` instances, and of the request and acknowledge toggle
synchronizers when a reset pin has cleared the toggle. Such a stage keeps
the new input or takes the old one, so each reset reaches its half of the
bridge two or three cycles after the pin, and a cleared toggle arrives a
cycle before or after the reset beside it.

On the repaired RTL none of the watched signals changes between edges, and
the run passes with the lines below::

   capture sweep: 430 trials, 0 of them failed
   capture sweep: 0 captures randomized with 0 flip-flops drawn
   capture sweep: 994 first synchronizer stages drawn, 506 of them took the input before the change

On the RTL before the repair, with the bridge outputs drawn but no
synchronizer stage, 5 of 397 trials failed and 30 captures were randomized
with 120 flip-flops drawn. The three AHB reset trials that failed printed
the lines below. Two video reset trials, in cycle 4 of a hub register write
and cycle 7 of a port 1 write, left the slave not ready or not OKAY with no
transfer on the bus::

   ERROR [29820] AHB reset at cycle 2 of a library write (draw 0): a word that a randomized capture may have written: library word 177 read OKAY 3f1d32b0, expected OKAY 0a7ca255
   ERROR [41434] AHB reset at cycle 2 of a port 1 write on the west link (draw 1): read of 5418: hreadyout still low after 300 clk_ahb cycles
   ERROR [64055] AHB reset at cycle 2 of a port 2 read on the east link (draw 0): write of 6418: hreadyout still low after 300 clk_ahb cycles

The synchronizer draws were seen to matter on a scratch copy of the
repaired RTL in which ``access_done`` is taken from the second acknowledge
stage. The run failed there with the line below, and passed on the same
copy with every draw keeping the new input::

   ERROR [105640] video reset at cycle 0 of a library access beside a scheduler fetch (draw 0): after a write that ended OKAY, 1c54 reads 27a19bc7 (before 27a19bc7, written d85e6438)

10.3 Not checked
----------------

The following is not checked by ``reset_capture``.

* Both resets together, and a reset at any other distance from an edge of
  the other clock than 0.05 ns.
* Transfers to the far ports 0 and 3, whose responses take longest on the
  links. The sweep uses ports 1 and 2 alone.
* A metastable value other than the old or the new input, and the release
  of ``rst_video_n`` into its own clock, which the model does not draw.
* Toggles that change in normal operation. Only those that a reset pin
  clears are drawn.
* In the sign-off, the capture model, the synchronizer draws and the link
  monitor, which need the probes. There the sweep checks only the outcomes
  of the transfers on the RTL as it is.

10.4 Sign-off with the hub bench
--------------------------------

The top's configuration was run as ``signoff run signoff/coua_sdi.toml
--only lock,design,bench,mutants,coverage`` on the repaired RTL, with the
hub bench as its extra bench. The results are given below. The lock check
found no locked copies beside the checkout, so it compared nothing.

.. table:: Top configuration with the hub bench

   ============ ======= ========================================================
   Check        Result  Figures
   ============ ======= ========================================================
   lock         N/A     No locked copies beside the checkout
   design       PASS    14 of 14, 12 runs, nothing reaches inside ``dut``
   bench        PASS    16 of 16, all 12 runs BENCH PASS, ``port_gbps`` 2.97
   coverage     PASS    Lines 99.544% (1529 of 1536), branches 98.925% (552 of
                        558). The top-level bench alone reaches 99.2% and 98.4%
   mutants      PASS    29 of 30 over all modules, 19 of 20 in control logic
   ============ ======= ========================================================

The two survivors are those of section 7, in ``sdi_anc_parse`` line 85 and
``sdi_merge`` line 175. No mutant of this draw lies in the queue, the drop
count or ``sdi_reset_cross``, so seeds 2 and 3 were drawn as well. Both pass
the bars (26 and 27 of 30, 17 and 18 of 20). The hub bench alone catches
three of their mutants. A bit of a drop count adder in ``sdi_scheduler``
fails the sixteen strobes, ``SCHED_SENT`` without its reset fails the queue
full phase, and the bank select of the scheduler's library reads fails
``reset_capture``. A survivor of seed 2 lay in the new logic,
the ``test_mode`` term of ``sdi_reset_cross`` stuck at 0, since no run then
judged a register access in test mode. The resets run now reads the hub ID
and STATUS registers in test mode with ``rst_video_n`` low, then with both
resets low (section 6). The
reads failed on a scratch copy of the RTL with that term left out, and the
seed 2 draw, run again, has the resets run catch the mutant, for 27 of 30
over all modules and 17 of 20 in control logic. Seed 3 leaves bit 9 of
entry 13's length and the port wait of the bridge's issue, which needs a
far-port response still on its link after an AHB reset.


11 Link edges and undriven bits
===============================

Two benches outside the sign-off check what the top-level bench can't see
of the link node. The partition link bench drives ``sdi_port`` at its own
link ports, and the top-level bench runs a second time from an all-ones
start. CI runs both, each with the broken copies that it must fail
(project checks, sections 18 and 19).

11.1 Partition link bench
-------------------------

``tests/cases/sdi_port_link_tb.sv`` holds four copies of ``sdi_port``, one
for each value of the ``port_id`` strap. Each copy stands alone. The bench
drives every link input, both edges and both directions, with a new random
bundle in every cycle. The down bundle on a copy's hub-facing edge (east
for ports 0 and 1, west for ports 2 and 3) has each valid bit high in
about a third of the cycles, every port field random, an extract credit
count of 1 to 3 (interface specification, section 9), rare line and frame
strobes, and the reset sideband high for the first 20 cycles and again for
8 cycles after cycle 1500. Every other link input is random in every bit,
with the up valid bits high in about one cycle in twenty. The stream,
crosspoint, expansion bus and feedthrough inputs are random as well.

The checks below are made at every falling edge of a 3000-cycle run, from
the simulator's random state.

.. table:: Checks of the partition link bench

   ============================= ==================================================
   Check                         Rule
   ============================= ==================================================
   Unused link outputs           Every link output that the copy's number leaves
                                 unused is low in every cycle, reset or not
                                 (section 16): ``lk_w_up_o`` of ports 0 and 1,
                                 ``lk_e_up_o`` of ports 2 and 3, both down outputs
                                 of ports 0 and 3, ``lk_e_dn_o`` of port 1 and
                                 ``lk_w_dn_o`` of port 2
   Forwarded fields              The down output of a near port toward its far
                                 neighbour (``lk_w_dn_o`` of port 1, ``lk_e_dn_o``
                                 of port 2) carries every field but the valid bits
                                 of the bundle that it took from the hub one edge
                                 before, sideband bits included
   Forwarded valid bits          From the fourth cycle without reset sideband on,
                                 each valid bit of that output is the hub's valid
                                 bit for any port but the copy's own
   Valid bits in reset           From the third cycle of reset sideband on, the
                                 valid bits of that output are low
   ============================= ==================================================

A run fails when a check judged nothing or no credit count of 2 or 3 went
to a far port. ``scripts/port_link_sim.sh rtl`` runs the bench with
``FILTER_ENTRIES`` 8, the size of this build, and 32, the largest that the
specification allows, from seeds 1 and 2 each. On the RTL all four runs
pass and print, for seed 1::

   unused outputs judged 30000 times, forwarded fields 5998, valid bits 5930, valid bits in reset 50
   far credit returns of 2 or 3: 534 at port 1, 500 at port 2
   PORT LINK PASS

``scripts/port_link_sim.sh broken`` builds four run-time copies of the RTL,
each with one line of ``rtl/sdi_link_node.sv`` changed, and requires each to
fail on the check that the fault breaks. The first two are the two faults
of section 11.3.

.. table:: Partition link bench on broken copies

   ===== =================================== ===============================================
   Line  Fault                               First failure printed (seed 1)
   ===== =================================== ===============================================
   191   An unused ``lk_w_dn_o`` driven to   ``FAIL cycle 1: unused output u_port0 lk_w_dn_o
         all ones (``'1`` in place of        is 3ffffffffffffffffffffff, not low``, and the
         ``'0``)                             same for ``u_port2`` and ``u_port3``
   185   Only bit 0 of ``ecr_count``         ``FAIL cycle 2: u_port1 lk_w_dn_o fields ...
         forwarded (``DN_ECR_COUNT+:1``)     (differing bits 04000000000000000000000)``,
                                             bit 86, and the same for ``u_port2 lk_e_dn_o``
   117   Own insert words forwarded (the     ``FAIL cycle 26: u_port2 lk_e_dn_o valid bits
         ``~dn_ins_own`` term left out)      00000000000000000000001, expected
                                             00000000000000000000000``
   114   ``ecr_far_q`` keeping its value in  ``FAIL cycle 3: u_port1 lk_w_dn_o valid bits
         reset                               00400000000000000000000 in reset``
   ===== =================================== ===============================================

11.2 Top-level bench from an all-ones start
-------------------------------------------

``scripts/bench_ones.sh rtl`` builds the top-level bench through
``tb/run.sh`` without compiler optimization and runs every line of
``tb/plusargs.txt`` with ``+verilator+rand+reset+1``, so every variable of
the design and of the bench holds ones before the first edge.
``tb/run.sh`` itself starts each run from a random state with seed 1. A bit
that nothing drives kept its start value in these Verilator runs: in the
partition link bench on the copy with the count fault of section 11.3, bit
86 of ``u_port1``'s forwarded bundle read 0 from seed 1 and 1 from seed 2.
A run from all ones gives such a bit the value 1 in every copy. On the RTL
all 12 runs pass.

``scripts/bench_ones.sh broken`` runs the workload run from the same start
on a run-time copy of the RTL that forwards only bit 0 of ``ecr_count``
(section 11.3). The run failed with ``ERROR [6275] port 3 lost 2 packets
ahead of Y DID e6 SDID 01 DC 24 line 6``, the same for port 0, and packets
that match no expected packet on the audio stream. Built with
optimization and started from all ones, the same copy failed 9 of the 12
runs (all but bridge, align and ahb). From the random start of seed 1
every run passed.

11.3 The two faults of the link node
------------------------------------

The first two broken copies of section 11.1 carry the faults below, each
one line of ``rtl/sdi_link_node.sv``.

* Line 191, ``lk_w_dn_o`` of a port that forwards nothing west driven to
  all ones. It shows only at the ports of ``sdi_port``, and the partition
  link bench fails on it in its first cycle. No output of ``coua_sdi`` can
  show it. The fault reaches ``lk_w_dn_o`` of ports 0, 2 and 3. That of
  ports 0 and 2 is left open in ``rtl/coua_sdi.sv``, and that of port 3
  drives ``lk_e_dn_i`` of port 2, whose link node takes its down bundle from
  its west edge alone, since ``port_id[1]`` is set. Nothing else in the
  partition reads ``lk_e_dn_i``.
* Line 185, only bit 0 of the credit count forwarded to the far port. Bit
  86 of the forwarded bundle then has no driver. The partition link bench
  fails on it at the ports of ``sdi_port``, where the hub's count of 2 or 3
  reaches the far port as 0 or 1. At the ports of ``coua_sdi`` the hub
  returns one credit at a time (``ecr_count`` is tied to 1 in
  ``rtl/sdi_hub.sv``), so bit 86 is 0 in the design without the fault, and
  the fault shows only where the undriven bit takes the value 1. The far
  ports 0 and 3 then gain three credits for each one returned, overrun
  their 16-word reassembly buffers at the hub and lose packets. The
  top-level bench from an all-ones start fails on it in this way. A bench
  that starts from zeros, or from a random state in which the bit comes up
  0, passes.

11.4 Not checked
----------------

The following is not checked by the two benches.

* The up direction of a near node at the partition's ports: the far
  words that it takes from its far neighbour, its interleaving of them
  with its own words, and the responses and insertion credits that it
  passes on. The partition link bench drives random up bundles only so
  that the unused up outputs carry traffic. The top-level bench covers the
  up direction through the pins of ``coua_sdi``.
* The partition's own use of its link traffic: the register requests,
  insert words and credits addressed to the copy, the reset and strobes
  that it takes from the sideband, and its stream, expansion bus and
  feedthrough outputs. The partition link bench drives those inputs but
  judges no output but the link outputs.
* ``FILTER_ENTRIES`` other than 8 and 32 in the partition link bench.
* Undriven bits elsewhere than in the link node's forwarded bundle, except
  as far as a run from all ones shows them. A four-state simulation with
  extraction traffic, which would give such a bit X from either start, is
  not run: the four-state reset simulation (project checks, section 2)
  carries no packets.
