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
acted. Both resets are applied at their minimum length: 16 ``clk_video``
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
                                line count from the last frame strobe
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
region, follows two lines of equal spacing and ends before the TRS that the
previous line predicts. A head packet queued for 400 cycles must take a
locked free space of its stream and region that holds it, unless the other
stream is inserting or ended an insertion within eight words, since the
insertion FIFO has one head. The audio monitor checks that ``aud_valid``
falls after every accepted beat and that a waiting beat holds. ``xp_rx``,
``io_tx`` and ``aud_valid`` must be low from the tenth cycle of a video
reset, unless ``test_mode`` is high. ``aud_last`` is a cleared register too,
so it must stay low from then until the first beat after the reset. AHB
ERROR responses must take two cycles, and with no transfer on the bus the
slave must be ready with OKAY.

At the end of each phase the counters are read and compared with the
model: RX_AUD, RX_META, RX_DROP_AUD, RX_DROP_META, RX_CUT, CHECKSUM, CRC_Y,
CRC_C, LINE, TX_INSERTED, TX_DELETED, TX_CUT, TX_DROPPED, SCHED_SENT and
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
                  meets a video reset. Test mode raised with a
                  line strobe while ``rst_video_n`` is low, with
                  the video checked there and the header timers
                  counting lines from that strobe after the mode
                  ends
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

* The house timer line count is 0 after a frame strobe and counts each
  line strobe after it. The scheduler's line count is read the same way.
* The house timer word count holds at FFFh when no strobe restarts it.
* LINE counts a wrong line number once in each stream, since each stream
  carries its own LN words.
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
  register access nor the audio stream is judged in the mode. The resets
  run checks only that the video paths and the expansion bus run on with
  ``rst_video_n`` low, and that a line strobe in the first cycle of the mode
  reaches the port timers.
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

8 Release 1.1 bench
===================

Release 1.1 adds the switching-line keep-out and the ``SWITCH`` port
register (interface specification, sections 5.1 and 12). Its bench is the
release 1.0 bench with the bench and model patches of ``eco/`` applied, and
it runs on the tree that the RTL patch has changed. The release 1.0 files
above stay as they are, so sections 1 to 7 describe the release 1.0 bench.

8.1 Patched tree
----------------

``make eco-source`` copies ``rtl/``, ``tb/``, ``model/``, ``designs/`` and
``tests/`` to ``build/eco/src`` and applies every patch of ``eco/`` there
with ``patch -p1``, in order of file name. A hunk that needs fuzz fails the
target, and ``build/eco/applied.txt`` is written only when every patch has
applied. The design copies in ``build/eco/designs`` name the patched tree,
and the configurations ``signoff/coua_sdi_eco.toml`` and
``signoff/sdi_port_eco.toml`` read them. The patches are listed below.

.. table:: Release 1.1 patches

   ==================================== ============== ==========================================
   Patch                                Files          Content
   ==================================== ============== ==========================================
   ``01-bench-switching-line.patch``    bench, designs Run ``switch_line`` with its first phase,
                                                       the line and space of every inserted packet
                                                       kept by the transmit monitor
   ``02-model-switching-line.patch``    model, bench   Port ID word with revision 1, ``SWITCH``
                                                       image, keep-out rule and its monitor check
   ``03-rtl-switching-line.patch``      RTL            ``SWITCH`` register, revision, keep-out
                                                       flag of the transmit timing
   ``04-bench-keep-out.patch``          bench          Further ``switch_line`` phases, register
                                                       checks, workload switching lines
   ==================================== ============== ==========================================

8.2 Keep-out checks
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

8.3 Run switch_line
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

8.4 Register checks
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

8.5 Release 1.0 behaviour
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

8.6 Sign-off of the bench
-------------------------

The top's ECO configuration was run as ``signoff run
signoff/coua_sdi_eco.toml --only lock,design,bench,mutants,coverage`` on the
patched tree. The inputs that its report lists match a fresh application of
the four patches to the checkout. Its results are given below.

.. table:: Release 1.1 top configuration, bench checks

   ============ ======= ========================================================
   Check        Result  Figures
   ============ ======= ========================================================
   lock         PASS    1 of 1
   design       PASS    14 of 14, 12 runs
   bench        PASS    16 of 16, all 12 runs BENCH PASS, ``port_gbps`` 2.97
   coverage     PASS    Lines 99.662% (1473 of 1478), branches 99.074% (535
                        of 540)
   mutants      PASS    29 of 30 over all modules, 19 of 20 in control logic
   ============ ======= ========================================================

Every point that the coverage report names as not reached lies in release
1.0 code (the ADF walk of ``sdi_anc_parse``, a branch of the bridge's video
state machine, counter saturation and the spacing mismatch of the transmit
timing), and one uncovered line is not named. Of the 50 drawn mutants, 47
were caught by a failing run, 1 hung the ahb run (the bridge's video half
never taking a new request), which counts as caught, and 2 survived. Both
survivors lie in release 1.0 code that the patches do not touch, and they
are argued below as in section 7.

.. table:: Surviving mutants of the release 1.1 top draw

   ============================= ================================================
   Mutant                        Reason it survives
   ============================= ================================================
   ``sdi_anc_parse`` line 85,    ``in_packet`` of ``u_port1`` is then always
   the DC term of ``in_packet``  high, so ``anc_cut`` also pulses for a TRS
   stuck at 1                    outside a packet. The extractor acts on the cut
                                 only while a span fills, from the cycle after
                                 the DC lookup to two cycles after CS, and a TRS
                                 outside a packet comes at least one cycle after
                                 CS. The delayed cut finds the span closed, and
                                 the next span opens only at a DC word that
                                 follows three ADF words. The mutant is
                                 equivalent.
   ``sdi_merge`` line 175, the   The beat gate stays shut in reset, and
   ``~reset_n`` term of the beat ``aud_last`` still clears through its
   gate enable stuck at 0        asynchronous reset, which every reset of the
                                 bench reaches as a falling edge. The open gate
                                 matters only in a simulation that starts with
                                 the internal reset already low, before any
                                 output is judged.
   ============================= ================================================

Only one of the 50 mutants fell in the new keep-out logic (bit 1 of
``line_low`` in ``u_port3`` inverted), and run format caught it. No other
seed was drawn, so the mutant check says little about the keep-out logic.

Both ECO sign-offs of trial 21 (``runs/release-1.1.rst``) drew mutants
again from the RTL of commit a8c8633, which gives the revision and the
``SWITCH`` word a response register of their own and sums each switching
line one cycle after the write. The top's draw caught 96.7% over all
modules and 95% in control logic, with the same two survivors as above.
The partition's draw caught 100% and 95% in control logic; its survivor,
``rd_valid`` of ``u_fifo_aud`` stuck at 1, is the equivalent mutant of
section 7.

8.7 Failing run on release 1.0
------------------------------

The first bench patch alone, applied to a copy of release 1.0, makes run
``switch_line`` fail on every port. The run printed, for port 0 and the
same for ports 1 to 3::

   ERROR [12082] port 0: audio packet C DID e7 SDID 01 DC 24 went out in line 8 HANC, expected line 9 HANC (line 8 follows switching line 7)

and ended with ``4 errors`` and ``BENCH FAIL``. On the patched design the
packet goes out in line 9 and the run passes.

All three bench patches on the release 1.0 RTL were also built and run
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

8.8 Not checked in release 1.1
------------------------------

The following is not checked by the release 1.1 bench, or only weakly.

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
