.. ==========================================================================
.. interface.rst  Coua-SDI ports, registers and stream formats
.. ==========================================================================

=====================================
Coua-SDI Interface Specification
=====================================

1 Design
========

Coua-SDI receives four 3G-SDI Level A streams from the I/O ring, extracts
filtered ancillary packets into an audio stream, passes the aligned video on
to the crosspoint, and on transmit deletes filtered packets, inserts packets
from a packet library and rebuilds line CRCs before scrambling. It is built
from four identical port partitions (``sdi_port``, instances ``u_port0`` to
``u_port3`` from west to east) and the hub (``u_hub``) in the top
``coua_sdi``.

All logic except the AHB-Lite slave and its half of the clock-domain bridge
runs on ``clk_video`` (148.5 MHz, period 6.734 ns). Port numbers run 0 to 3
from west to east.

2 Top-level ports
=================

The top-level ports of ``coua_sdi`` are listed below. Directions are seen
from the subsystem.

.. table:: Top-level ports

   ========================= ===== ======= ============ ==================================================
   Port                      Dir   Width   Clock        Function
   ========================= ===== ======= ============ ==================================================
   ``clk_video``             in    1                    Video core clock, 148.5 MHz
   ``clk_ahb``               in    1                    AHB-Lite clock, 100 MHz, asynchronous to video
   ``rst_video_n``           in    1       async        Video reset, active low
   ``ahb_hresetn``           in    1       ``clk_ahb``  AHB HRESETn, released synchronously to ``clk_ahb``
   ``io_rx{p}_data``         in    20      video        Port p receive stream from the I/O ring, bit 0 first
   ``io_tx{p}_data``         out   20      video        Port p transmit stream to the I/O ring, bit 0 first
   ``xp_rx{p}_data``         out   20      video        Port p aligned receive video to the crosspoint
   ``xp_tx{p}_data``         in    20      video        Port p aligned transmit video from the crosspoint
   ``xb_in``                 in    168     video        Crosspoint expansion bus, west
   ``xb_out``                out   168     video        Expansion bus, east, four cycles after ``xb_in``
   ``aud_data``              out   64      video        Audio stream beat
   ``aud_valid``             out   1       video        Beat valid
   ``aud_last``              out   1       video        Last beat of a packet
   ``aud_ready``             in    1       video        Beat accepted when high with ``aud_valid``
   ``house_line``            in    1       video        House line strobe, one cycle high
   ``house_frame``           in    1       video        House frame strobe, high with ``house_line``
   ``ahb_hsel`` ...          in            ``clk_ahb``  AHB-Lite slave inputs (below)
   ``ahb_hrdata``            out   32      ``clk_ahb``  Read data
   ``ahb_hreadyout``         out   1       ``clk_ahb``  Transfer done
   ``ahb_hresp``             out   1       ``clk_ahb``  0 OKAY, 1 ERROR
   ``scan_en``               in    1       shift        Scan shift enable
   ``test_mode``             in    1       static       Test mode: resets inactive, clock gates open
   ``scan_in``               in    20      shift        Scan chain inputs
   ``scan_out``              out   20      shift        Scan chain outputs
   ========================= ===== ======= ============ ==================================================

The AHB-Lite inputs are ``ahb_hsel``, ``ahb_haddr[15:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready`` and
``ahb_hwdata[31:0]``. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock``
are accepted and have no effect.

Port p owns the scan chains on ``scan_in[4p+3:4p]`` and
``scan_out[4p+3:4p]``. Bits 18 to 16 of both carry the hub's ``clk_video``
chains and bit 19 its ``clk_ahb`` chain.
Scan outputs are low until the chains are stitched.

3 Video stream format
=====================

3.1 Word order
--------------

A stream carries two 10-bit data streams, Y (data stream one) and C (data
stream two), one word of each per cycle. An aligned 20-bit word is
``{Y, C}``: bits 19 to 10 hold Y and bits 9 to 0 hold C. On the serial
ports ``io_rx{p}_data`` and ``io_tx{p}_data`` bit 0 is first in time, so an
aligned word in serial order is C bit 0 to bit 9 followed by Y bit 0 to
bit 9.

3.2 Channel coding
------------------

The serial stream is scrambled by the self-synchronizing polynomial
x^9 + x^4 + 1 and then NRZI coded (x + 1), across word boundaries in serial
order. With d the data bit, s the scrambled bit and t the line bit:

* s[n] = d[n] XOR s[n-4] XOR s[n-9]
* t[n] = s[n] XOR t[n-1]

The receiver needs no initial state. After reset, the transmitter starts
with s and t at zero.

3.3 Timing reference sequences and line words
---------------------------------------------

Each stream carries its own TRS (``3FF 000 000 XYZ``). The XYZ word has
bit 9 set, F in bit 8, V in bit 7, H in bit 6 (1 for EAV, 0 for SAV), the
protection bits P3 to P0 in bits 5 to 2, and bits 1 and 0 clear, with
P3 = V^H, P2 = F^H, P1 = F^V and P0 = F^V^H. Y and C carry their TRS in the
same cycles. The four words after EAV in each stream are LN0, LN1, CR0 and
CR1.

* LN0 = {~L6, L6..L0, 0, 0} and LN1 = {1, 0, 0, 0, L10..L7, 0, 0}, with L
  the 11-bit line number.
* CRC-18, polynomial x^18 + x^5 + x^4 + 1, initial value zero, computed per
  stream over 10-bit words, bit 0 first, from the first word after SAV to
  LN1 inclusive. CR0 = {~C8, C8..C0} and CR1 = {~C17, C17..C9}.

The line length and the EAV to SAV distance are taken from the TRS
positions. No format is built in, so the design accepts any line from 64 to
4095 words per stream with a blanking interval of at least 16 words. The
bench uses shortened lines for speed.

3.4 Ancillary packets
---------------------

A packet in one stream is ``000 3FF 3FF DID SDID DC UDW... CS``. DID, SDID
(or DBN) and DC carry an 8-bit value with even parity in bit 8 and bit 9 as
the inverse of bit 8. CS is the 9-bit sum of bits 8 to 0 of DID through the
last UDW, with bit 9 the inverse of bit 8. A packet holds DC + 7 words.
Packets in the horizontal ancillary space (HANC, EAV+8 to SAV) and in the
active region of vertical blanking lines (VANC, V = 1) are parsed. Packets
stand back to back from the start of a space, and the first word that is not
an ADF ends the packets of that space.

A packet with DID 80h or above is type 1, and its second word is a data
block number. Audio data packets (DID E7h to E4h) are type 1. A deleted
packet has DID 180h (80h with its parity bits) and a recomputed checksum.

4 Receive path
==============

The receive path decodes NRZI, descrambles, and searches the 20 bit offsets
for the serial pattern of ``3FF 3FF 000 000 000 000`` (the interleaved
start of a TRS). After reset the offset is 0 and unlocked. The first TRS
found locks its offset. A locked aligner moves to another offset only after
TRS has been found at that same new offset twice in a row with none at the
locked one in between, and counts each move. Output words are always the
descrambled stream shifted by the current offset.

The line checker decodes each TRS, compares each line number with the
previous one plus one (a line number of 1 is always accepted), and checks
CRC of Y and of C. Each miss increments its counter (section 12).

The ancillary parser walks HANC and VANC of both streams, checks each
packet's checksum and passes DID, SDID, DC, the line number and every word
to the filter and the extractor.

4.1 Filter
----------

The filter table has ``FILTER_ENTRIES`` entries (8 in this build). Entry i
matches a packet in stream S when it is enabled for S, its DID equals the
packet's DID, and either the packet is type 1 or
``((SDID XOR entry.SDID) AND entry.MASK) == 0``. Mask bits of 1 compare. The
lowest matching entry decides. Its action bits give extraction to the audio
FIFO (``EXT_AUD``), extraction to the metadata FIFO (``EXT_META``) and
deletion on transmit (``DEL``). With both extraction bits set, the packet
goes to the audio FIFO only. The same table and rule serve receive and
transmit.

4.2 Receive FIFO format
-----------------------

An extracted packet occupies a span of ``2 + ceil((DC + 1) / 3)`` FIFO words
of 32 bits. Two header words come first, then data words that hold UDW0 to
UDW(DC-1) followed by CS, three 10-bit words each. The words are laid out
as below.

.. table:: Receive FIFO and audio stream packet words

   ========== ========= ======================================================
   Word       Bits      Content
   ========== ========= ======================================================
   Header 0   31        Bad: the packet was cut short by a TRS (data invalid)
   Header 0   30        Checksum error
   Header 0   29:28     Source port
   Header 0   27        Stream, 1 for Y and 0 for C
   Header 0   26:16     Line number from LN0 and LN1 of the packet's line
   Header 0   15:8      DID, bits 7 to 0
   Header 0   7:0       DC, bits 7 to 0
   Header 1   31:24     SDID or DBN, bits 7 to 0
   Header 1   23:12     House timer word count (section 6)
   Header 1   11:0      House timer line count (section 6)
   Data k     31        Last word of the packet
   Data k     30        0
   Data k     29:0      Words 3k+2, 3k+1 and 3k (bits 29:20, 19:10, 9:0);
                        unused positions of the last word are zero
   ========== ========= ======================================================

The extractor reserves the whole span at the packet's DC word. When the FIFO
has fewer free words than the span, the whole packet is dropped and
``RX_DROP_AUD`` or ``RX_DROP_META`` counts it. Data words are written as
they fill, and both header words are written last, after CS or after a TRS
cuts the packet short. A span is complete when its header words are
written, and the link node reads only complete spans, in the order in which
they were reserved. A span marked bad is discarded whole by the link node
and counted in ``RX_CUT``, and the packets behind it follow normally.
When both FIFOs of a port hold a complete span, the link node takes them in
turn, one packet from each, so neither FIFO waits for the other to empty.

5 Transmit path
===============

The transmit path registers ``xp_tx{p}_data``, keeps a look-ahead window of
three words per stream, and tracks TRS, line words and packets in each
stream. A packet that the filter marks ``DEL`` gets DID 180h and a new
checksum, and is counted in ``TX_DELETED``. Inserted packets are never
marked deleted.

Queued packets from the insertion FIFO go into free ancillary space. Free
space in HANC starts at the first word after EAV+8 that does not start an
ADF, and in VANC at the first such word after SAV, and ends at the next SAV
(HANC) or EAV (VANC) that the previous line's TRS spacing predicts.
Insertion can start at the EAV that ends the second of two consecutive
lines, each counted from EAV to EAV, with the same EAV-to-EAV and
EAV-to-SAV spacing, and stops on any change. A head packet is inserted into
the first free space of its permitted region (header bits 30:29) that holds
all DC + 7 of its words, in the stream that its header names, on a line
that is not kept out (section 5.1). A queued packet is offered only once all
its words are in the insertion FIFO. The replace stage never overwrites a
TRS. An inserted packet that a TRS arrives in early is cut there and counted
in ``TX_CUT``. A head packet is dropped and counted in ``TX_DROPPED`` when
it is longer than the space that its region offers on an empty line, or
when a second house frame strobe arrives while it waits at the head, so that
it cannot block the packets behind it. When the strobe
that drops a head packet finds the next packet already queued behind it,
that strobe counts as the next packet's first. Packets that never fit
therefore leave at one a frame, and each has waited one whole frame at the
head. The ceil(DC / 3) data words of a dropped packet are read out at one a
cycle, so the packet behind it can be offered ceil(DC / 3) + 5 cycles after
the drop at the earliest.

Both line CRCs of every line are recomputed over the transmitted words. The
scrambler and NRZI encoder follow, then the output register.

Each queued packet is held in the insertion FIFO in the words below.

.. table:: Insertion FIFO packet words

   ========== ========= ======================================================
   Word       Bits      Content
   ========== ========= ======================================================
   Header     31        Stream, 1 for Y and 0 for C
   Header     30:29     Region: 0 HANC, 1 VANC, 2 either, 3 never (dropped)
   Header     28:24     0
   Header     23:16     DID, bits 7 to 0
   Header     15:8      SDID or DBN, bits 7 to 0
   Header     7:0       DC
   Data k     31        Last word of the packet
   Data k     30        0
   Data k     29:0      UDW 3k+2, 3k+1 and 3k, each 10 bits as transmitted
   ========== ========= ======================================================

A packet is ``1 + ceil(DC / 3)`` words. The inserter adds ADF, the parity
bits of DID, SDID and DC, and CS.

5.1 Switching-line keep-out
---------------------------

Audio data packets are kept out of the HANC of the line that follows the
vertical interval switching point, so that a switch made on the switching
line cannot cut one (SMPTE ST 299-1, 24-Bit Digital Audio Format for
SMPTE 292 Bit-Serial Interface, section 6, with the switching lines of
SMPTE RP 168, Definition of Vertical Interval Switching Point for
Synchronous Video Switching, section 6). In 1125-line formats the switching
line is 7, and 569 in the second field of an interlaced format. Embedders
leave the line after it (8, and 570) free of audio and place the audio
control packets two lines after it (9, and 571). From release 1.1
(revision 1 in the port ID register) the inserter keeps such a line free of
every packet that it inserts.

No packet is inserted, in HANC or VANC and in either stream, on a line
whose own line number is one more than an enabled switching line of the
``SWITCH`` register (section 12). The line number is read from LN0 and LN1
of that line in the Y stream as they arrive on ``xp_tx{p}_data`` (L6 to L0
from LN0 bits 8:2, L10 to L7 from LN1 bits 5:2, the other bits ignored), and
one decision serves both streams. A line runs from its EAV to the next
EAV, so its decision covers the HANC after its EAV and the active region
after its SAV.

The line number is compared with the switching line plus one, without
wrapping. A switching line of 1125 keeps out only a line that carries 1126,
which no 1125-line format has, and never line 1. A switching line of 2047
keeps out no line. A line whose number jumps is judged by the number
that it carries. With switching line 7, a line that carries 8 after line 6
is kept out, and a line that carries 100 after line 7 is not.

The decision of a line is taken as soon as LN1 is in the transmit path's
input register, from its LN words and the ``SWITCH`` value that the port
registers held one cycle earlier (the inserter reads each switching line
plus one and its enable from registers that follow ``SWITCH`` by one
``clk_video`` cycle), and is registered by EAV+4, four words ahead of the
first HANC offer. It
holds until the next line's decision. A write to ``SWITCH`` in
mid-line therefore acts from the next line's decision, and the line in
progress keeps its own (section 14 gives the outcome at the pins).

A head packet that would have fitted a kept-out line goes into the first
later space of its region that holds it, and the packets behind it wait with
it. Only the frame-strobe drop rule bounds that wait, so the packet can leave
more than one line later than in release 1.0. Line 9 carries the audio
control packets and often has the least room, so a packet that fits line 8
can miss line 9 as well.

Deletion marking, checksums, both line CRCs, the drop rules and every
latency of section 6 are those of release 1.0, and a kept-out line is
treated as any other in each of them. In release 1.0 (revision 0) the
inserter had no keep-out, and a packet queued late in the switching line, or
one that waited through it, could go into the HANC of the line after it.

6 Fixed latencies
=================

Latency is counted in ``clk_video`` cycles at the subsystem's pins. A value
on an input in cycle 0 is on the output in cycle N, so one register gives a
latency of one. For the video paths the input word is the one that holds the
last bit of an aligned word, so the latency does not depend on the bit
offset. Every latency below is identical in every port.

.. table:: Fixed latencies

   ================================== ======= ===========================================
   Path                               Cycles  Stages
   ================================== ======= ===========================================
   ``io_rx{p}_data`` to ``xp_rx{p}``  5       input register, NRZI and descramble, TRS
                                              search, barrel shift, output register
   ``xp_tx{p}_data`` to ``io_tx{p}``  9       input register, three-word window (3),
                                              decide, replace, CRC, scramble and NRZI,
                                              output register
   ``xb_in`` to ``xb_out``            4       one station in each partition
   ``house_*`` to every port's strobe 4       hub capture (1), hub link register (2),
                                              near capture (3), far capture or near
                                              delay (4)
   ================================== ======= ===========================================

The house timer of every port restarts from the strobe registers of cycle 4,
so after ``house_line`` is high in cycle 0 each timer holds word count 0 in
cycle 5 and n - 5 in cycle n. In the port timers and in the scheduler
(section 8) alike, the frame strobe sets the line count to 0 and each later
line strobe adds one. The house timer value in a packet header is
the one that the timer holds in the cycle in which the packet's first ADF
word is on ``xp_rx{p}_data``. A packet whose ADF leaves every port in the
same cycle therefore carries the same timer value from every port.

7 Audio stream
==============

The hub sends one packet at a time, in packet-level round robin over the
ports (0, 1, 2, 3), as beats of two words. ``aud_data[31:0]`` holds word 2k
and ``aud_data[63:32]`` word 2k+1 of the packet, with zero in the upper half
of an odd last beat. ``aud_last`` marks the last beat. A beat is accepted in
a cycle where ``aud_valid`` and ``aud_ready`` are both high. ``aud_valid``
falls in the cycle after an accepted beat, and the next beat follows one
cycle later at the earliest, so the stream carries at most one beat every
two cycles. The merger starts a packet before all of it has arrived, since
a packet can be longer than its reassembly buffer, and ``aud_valid`` stays
low within a packet while its next words are still on the link.
``aud_valid``, ``aud_data`` and ``aud_last`` never change while a beat
waits for ``aud_ready``.

The merger chooses the next port in the cycle after the previous packet's
last word leaves its reassembly buffer (section 9), which can be long before
its last beat is offered, and takes the first port in round-robin order
after the port last served that has any word at the hub. With ``aud_ready``
high and the next packet's words at the hub, its first beat is offered
three cycles after the previous packet's last beat is accepted. It is
offered two cycles after it, as within a packet, when that last beat holds
one word that left the reassembly buffer in the cycle after the word before
it.

8 Packet library and schedule
=============================

The packet library holds 512 words of 64 bits in two single-port banks, and
bit 8 of the 64-bit word address selects the bank. The AHB sees it as 1024
words of 32 bits, and the scheduler reads it as insertion FIFO words, the
lower half of a 64-bit word first. The schedule table has 16 entries
(section 11). On every house line strobe the scheduler advances its line
count (section 6), and for each enabled entry whose line matches, or that is
marked for every line, sends the packet of ``LENGTH`` 32-bit words from
``START`` to each port in its mask, in port order. A destination port that
lacks credits for the whole packet is skipped and counted in
``SCHED_SKIPPED``, and never waited for.

A pass over the table takes 49 ``clk_video`` cycles, 4 more for each
matching entry and ``LENGTH`` + 3 more for each destination sent
(``LENGTH`` + 4 from an odd ``START`` when ``LENGTH`` is 2 or more), and
one more for each cycle in which the bridge takes the library first
(section 14). A pass that sends one 11-word packet from an even ``START`` to
four ports therefore takes 109 cycles, longer than a line of 64 words. A
strobe that arrives during a pass waits in a queue of four strobes with the
line count that it was given, and the passes run in strobe order. A strobe
that finds four strobes waiting is dropped, and every destination that it
makes due, counted from the schedule table of the two cycles after it, is
added to ``SCHED_SKIPPED`` at once. Clearing the scheduler enable empties
the queue without counting, and ends a running pass after its current
entry.

9 Hub link
==========

Each partition has a link on its west edge (``lk_w_*``) and its east edge
(``lk_e_*``) of identical width. Ports 0 and 1 face the hub on their east
edge and ports 2 and 3 on their west edge (``port_id[1]``). Each edge has an
up bundle (toward the hub) and a down bundle (away from the hub), each in
both directions, so that every instance has the same pins. Only the
bundles on the proper side are used. Every field is registered at every hop
and has its own wires, so that no kind of traffic can block another. The
fields of both bundles are listed below.

.. table:: Up bundle (72 bits, toward the hub)

   ========= ============== ====================================================
   Bits      Field          Function
   ========= ============== ====================================================
   0         ``ext_valid``  Extract word valid
   32:1      ``ext_data``   Extract word (section 4.2)
   33        ``ext_last``   Last word of a packet
   35:34     ``ext_port``   Source port
   36        ``rsp_valid``  Register response
   68:37     ``rsp_data``   Read data, zero for a write
   69        ``icr_valid``  One insertion FIFO word freed
   71:70     ``icr_port``   Port whose FIFO freed it
   ========= ============== ====================================================

.. table:: Down bundle (90 bits, away from the hub)

   ========= ============== ====================================================
   Bits      Field          Function
   ========= ============== ====================================================
   0         ``ins_valid``  Insert word valid
   32:1      ``ins_data``   Insertion FIFO word
   33        ``ins_last``   Last word of a packet
   35:34     ``ins_port``   Destination port
   36        ``req_valid``  Register request
   37        ``req_write``  1 write, 0 read
   39:38     ``req_port``   Destination port
   49:40     ``req_addr``   Register word address
   81:50     ``req_data``   Write data
   82        ``ecr_valid``  Extract credits returned
   84:83     ``ecr_port``   Port that gets them
   86:85     ``ecr_count``  Credits returned, 1 to 3
   87        ``sb_line``    House line strobe
   88        ``sb_frame``   House frame strobe
   89        ``sb_reset``   Video reset, active high
   ========= ============== ====================================================

Every extract word that enters the link holds a credit at the hub, which
keeps a reassembly buffer of 16 words for each port. Each port starts with
16 extract credits after reset. A near node interleaves its own and its far
neighbour's extract words word by word, queues far words in a buffer of 16
words, and gives the whole link to one port while the other has no words.
Each insertion FIFO holds 256 words, and the hub starts with 256 insertion
credits for each port. A near node counts the insertion credits of each
port separately, so a return of its own and one from the far port in the
same cycle are both delivered, one after the other. One register request is
in flight at a time.

10 AHB-Lite slave
=================

The slave accepts 32-bit transfers (``ahb_hsize`` = 2) with NONSEQ or SEQ in
``ahb_htrans``. Every accepted transfer is passed through the clock-domain
bridge, and ``ahb_hreadyout`` stays low until its response returns. A
transfer of another size, to an unmapped address, or to a video-domain
address while the video side is in reset, ends with the two-cycle ERROR
response and has no effect. IDLE and BUSY transfers get a zero-wait OKAY.
The address map is given below.

.. table:: AHB address map

   ================= ========================================================
   Address           Contents
   ================= ========================================================
   0000h to 0FFFh    Hub registers (section 11)
   1000h to 1FFFh    Packet library, 1024 words of 32 bits
   4000h to 7FFFh    Port registers, port = haddr[13:12], word = haddr[11:2]
   other             ERROR response
   ================= ========================================================

11 Hub registers
================

Hub registers are listed below by byte offset. Unlisted offsets below
1000h, and bits that a register does not list, read zero and ignore writes.

.. table:: Hub registers

   ============ ====== =========================================================
   Offset       Access Content
   ============ ====== =========================================================
   000h         RO     ID: 5D1C_0001h
   004h         RW     CONTROL: bit 0 merge enable, bit 1 scheduler enable
   008h         RO     STATUS: bit 0 video side out of reset
   00Ch         RC     SCHED_SKIPPED: destinations skipped for lack of credits
                       or dropped with their strobe (section 8)
   010h         RC     SCHED_SENT: packets sent, one for each destination port
   014h         RO     HOUSE: bits 23:12 word count, bits 11:0 line count
   100h + 8n    RW     SCHED n A: bit 31 enable, bit 30 every line,
                       bits 19:16 port mask, bits 11:0 line
   104h + 8n    RW     SCHED n B: bits 25:16 length in 32-bit words (1 to 512),
                       bits 9:0 start 32-bit word address
   ============ ====== =========================================================

RC counters saturate at FFFF_FFFFh, are cleared by any write and are not
changed by a read. With merge enable clear the hub finishes the packet that
it is sending and starts no other, so later packets wait in the reassembly
buffers and the port FIFOs.

12 Port registers
=================

Port registers are listed below by word address (``req_addr``). Unlisted
addresses read zero and ignore writes, and so do the bits that a register
does not list.

.. table:: Port registers

   ============ ====== =========================================================
   Word         Access Content
   ============ ====== =========================================================
   000h         RO     ID: bits 31:16 5D10h, bits 15:8 ``FILTER_ENTRIES``,
                       bits 7:4 revision (0 in release 1.0, 1 in release 1.1),
                       bits 1:0 port number
   001h         RW     CONTROL: bit 0 extract enable, bit 1 delete enable,
                       bit 2 insert enable
   002h         RO     STATUS: bit 0 aligned, bits 5:1 offset (the bit of
                       ``io_rx{p}_data``, counted from bit 0, at which an
                       aligned word starts), bit 6 transmit spacing locked,
                       bit 7 insertion FIFO empty (no word left that the
                       inserter has not read)
   003h         RW     SWITCH: bits 10:0 switching line A, bit 15 enable A,
                       bits 26:16 switching line B, bit 31 enable B.
                       Reset 8239_8007h (lines 7 and 569, both enabled)
   010h         RC     CRC_Y: Y CRC errors
   011h         RC     CRC_C: C CRC errors
   012h         RC     LINE: line number errors, counted once in each stream
                       whose line number is wrong
   013h         RC     CHECKSUM: receive checksum errors of every parsed
                       packet, filtered or not
   014h         RC     RX_AUD: packets written to the audio FIFO
   015h         RC     RX_META: packets written to the metadata FIFO
   016h         RC     RX_DROP_AUD: packets dropped, audio FIFO full
   017h         RC     RX_DROP_META: packets dropped, metadata FIFO full
   018h         RC     RX_CUT: received packets cut short by a TRS
   019h         RC     OFFSET_MOVES: moves of a locked aligner, not counting
                       the first lock
   01Ah         RC     TX_DELETED: packets marked deleted
   01Bh         RC     TX_INSERTED: packets inserted
   01Ch         RC     TX_DROPPED: queued packets dropped
   01Dh         RC     TX_CUT: inserted packets cut by an early TRS, also
                       counted in TX_INSERTED
   100h + i     RW     FILTER i: bits 7:0 DID, 15:8 SDID, 23:16 MASK,
                       bit 24 EXT_AUD, 25 EXT_META, 26 DEL, 28 match Y,
                       29 match C
   ============ ====== =========================================================

In this build word 000h of port p reads 5D10_0810h + p, with eight filter
entries and revision 1. Both switching lines are enabled at reset because
the inserter cannot tell a one-field from a two-field format, and keeping
line 570 free in a progressive format costs one line in 1125 of HANC room.

The RC counters behave as those of the hub (section 11). Clearing extract
enable acts at the next DC word, and a packet whose span is reserved is
finished. Clearing insert enable stops new insertions, a packet being
inserted is finished, and the drop rules still act on the head packet
(section 5).

13 Clocks and resets
====================

``rst_video_n`` is asynchronous and active low, and must stay low for at
least 16 ``clk_video`` cycles and 4 ``clk_ahb`` cycles. ``ahb_hresetn`` must
stay low for at least 4 ``clk_ahb`` cycles and 8 ``clk_video`` cycles.
These cover the two-stage synchronizers into either clock and the three
link hops.

A video reset alone clears every video-domain control register (``SWITCH``
returns to its reset value), drives ``io_tx``, ``xp_rx``, ``aud_valid`` and
``aud_last`` low, and reaches all four partitions so that they leave reset in the same cycle. The AHB
slave stays out of reset. Every AHB access to a video-domain address (hub
registers, library or ports) that meets a video reset ends with ERROR. An
access meets the reset when the reset reaches the AHB half of the bridge
while the access waits for its acknowledge. An access whose acknowledge
left the video half before ``rst_video_n`` fell can still end with OKAY,
and the reset then clears what it wrote. It
has no effect on registers, which the reset clears, but a library write may
already have reached its SRAM, which keeps its contents. Every FIFO is
empty after the reset.

The video half of the bridge leaves reset with the hub, at the second
``clk_video`` edge after ``rst_video_n`` rises, and the link sideband
releases all four partitions at the fifth edge. The hub holds every port
request for four cycles after it leaves reset, so a request enters a link at
the seventh edge at the earliest and cannot reach a far port before the
sideband has released it. The first access after the reset therefore
reaches every port.

An AHB reset alone clears the AHB slave and both halves of the bridge, and
leaves the video paths running. ``ahb_hresetn`` may fall at any phase of
either clock. An access that the video half issues before the reset reaches
it may still take effect, and only its response is dropped. A counter that
such an access clears is either cleared or left as it was. A register response that is still on a link when the video half
leaves reset is dropped too, since a port access waits until its link has
no request outstanding. A transfer in the first cycle after either reset
ends is served normally.

Each reset reaches the other clock's half of the bridge through two stages
of that clock, which sample it as data on both edges. A half therefore
enters and leaves reset at an edge of its own clock, two or three cycles of
that clock after the pin changes, and none of its outputs changes between
two edges of the clock that reads it. The video half's acknowledge passes
three stages into ``clk_ahb``, one more than the video reset, so an
acknowledge toggle that the video reset clears never completes an access.

Data registers that are qualified by a valid bit (``aud_data``, the link
data fields, pipeline words) have no reset and mean nothing while their
valid bit is low. The expansion bus stations have no reset either.

Test mode holds every internal reset inactive and every clock gate open for
as long as ``test_mode`` is high. It is a static input, changed only while
the clocks are stopped or ``rst_video_n`` is low.

14 Ordering and collisions
==========================

The outcome of each case in which two requests meet on one address or
resource is given below.

.. table:: Requests that meet on one resource

   ============================== ===========================================
   Case                           Outcome
   ============================== ===========================================
   FIFO read and write, one word  Cannot occur, since a FIFO reads only
                                  words written in an earlier cycle
   Y and C packets to one FIFO,   Y is reserved first. Each fills its own
   same DC cycle                  span, and both arrive whole
   Library bank, bridge and       The bridge wins and the scheduler waits
   scheduler in one cycle         one cycle. An AHB write to a packet being
                                  sent may or may not reach that copy
   Register write from AHB and    The counter takes the clear, and the event
   counter event in one cycle     of that cycle is lost
   Two extract words on one link  Words alternate, and the order within a
                                  port is kept
   Schedule entries on one line   Entry order, then port order
   Line strobe during a pass      Waits in a queue of four. A strobe that
                                  finds four waiting is dropped, and its
                                  destinations count in ``SCHED_SKIPPED``
   AHB access during video reset  ERROR. A library write may have taken
                                  effect, and registers are cleared
   AHB reset during an access     The response is dropped, and the access
                                  may complete
   Acknowledge in the cycle in    ERROR, or OKAY with the access's own data
   which ``rst_video_n`` falls
   Write to ``SWITCH`` mid-line   A line whose EAV is on ``xp_tx{p}_data``
                                  after the write's transfer has completed
                                  uses the new value. A line whose SAV was
                                  on ``xp_tx{p}_data`` before the transfer
                                  began uses the old one. Either value can
                                  decide a line between the two
   ============================== ===========================================

15 Extraction load and aud_ready duty
=====================================

A filtered packet of DC words takes ``2 + ceil((DC + 1) / 3)`` FIFO words,
so the shortest packets (DC = 0, 7 stream words) give 3 FIFO words. Such a
packet leaves the hub as two beats, so with ``aud_ready`` held high the
audio stream carries 0.75 FIFO words per cycle for the four ports together.
With every port's HANC full of such packets in both streams, each port
writes ``6 * floor(H / 7)`` FIFO words during the H cycles of HANC and
drains about ``0.75 * H / 4`` of them, and the backlog must fit in the
256-word FIFO and drain within the line. The load of the two 1080p formats
is given below.

.. table:: Lossless extraction load, four genlocked ports, aud_ready high

   ============== ======= ====== ============== ============ ==================
   Format         Words   HANC   Written per    Lossless     Full HANC of
                  a line  words  port, full     limit per    DC = 0 packets
                                 HANC           port a line  on four ports
   ============== ======= ====== ============== ============ ==================
   1080p 59.94/60 2200    268    228            306          lossless
   1080p 50       2640    708    606            389          overflows
   ============== ======= ====== ============== ============ ==================

The lossless limit is the smaller of ``256 + 0.75 * H / 4`` and
``0.75 * L / 4`` FIFO words per port and line, with L the line length. At
1080p 50 a full HANC of the shortest packets on all four ports therefore
loses packets whatever the duty of ``aud_ready``, and the extractor drops
whole packets and counts them. With ``aud_ready`` high for a fraction d of
the cycles, both limits scale by d. VANC lines full of filtered packets
exceed these rates too. Audio of four groups per port (one DC = 24 packet
per group and line) needs 44 FIFO words a line per port, well within both
formats.

16 Partition ports
==================

The ports of ``sdi_port`` are listed below. The four instances are
identical, and the top ties ``port_id`` to the instance number.

.. table:: Partition ports

   ================== ===== ======= ======= ==============================================
   Port               Dir   Width   Edge    Function
   ================== ===== ======= ======= ==============================================
   ``clk_video``      in    1       south   Video clock
   ``port_id``        in    2       south   Strap, 0 to 3 from west to east
   ``scan_en``        in    1       south   Scan shift enable
   ``test_mode``      in    1       south   Test mode
   ``scan_in``        in    4       south   Scan chain inputs
   ``scan_out``       out   4       south   Scan chain outputs
   ``io_rx_data``     in    20      south   Receive stream, bit 0 first
   ``io_tx_data``     out   20      south   Transmit stream, bit 0 first
   ``xp_rx_data``     out   20      north   Aligned receive video
   ``xp_tx_data``     in    20      north   Aligned transmit video
   ``xb_in``          in    168     west    Expansion bus in
   ``xb_out``         out   168     east    Expansion bus out, one stage
   ``lk_w_up_i``      in    72      west    Up bundle from the west neighbour
   ``lk_w_up_o``      out   72      west    Up bundle to the west (ports 2 and 3)
   ``lk_w_dn_i``      in    90      west    Down bundle from the west (ports 2 and 3)
   ``lk_w_dn_o``      out   90      west    Down bundle to the west neighbour
   ``lk_e_up_i``      in    72      east    Up bundle from the east neighbour
   ``lk_e_up_o``      out   72      east    Up bundle to the east (ports 0 and 1)
   ``lk_e_dn_i``      in    90      east    Down bundle from the east (ports 0 and 1)
   ``lk_e_dn_o``      out   90      east    Down bundle to the east neighbour
   ``ft_w_i``         in    66      west    Feedthrough, west to east
   ``ft_e_o``         out   66      east    Feedthrough, west to east
   ``ft_e_i``         in    34      east    Feedthrough, east to west
   ``ft_w_o``         out   34      west    Feedthrough, east to west
   ================== ===== ======= ======= ==============================================

An unused link output is driven low. A feedthrough is buffered and holds no
register. In ports 0 and 1 the west-to-east feedthrough carries the AHB
inputs and house strobes and the east-to-west one the AHB outputs. In ports
2 and 3 the west-to-east feedthrough carries the audio stream and the
east-to-west one ``aud_ready``. The bits are assigned as below, where
``ft_*_w2e`` stands for ``ft_w_i`` and ``ft_e_o``, and ``ft_*_e2w`` for
``ft_e_i`` and ``ft_w_o``.

.. table:: Feedthrough bit assignment

   ============ ======== ===================== ==========================
   Feedthrough  Bits     Ports 0 and 1         Ports 2 and 3
   ============ ======== ===================== ==========================
   ``ft_*_w2e`` 31:0     ``ahb_hwdata``        ``aud_data[31:0]``
   ``ft_*_w2e`` 47:32    ``ahb_haddr``         ``aud_data[47:32]``
   ``ft_*_w2e`` 49:48    ``ahb_htrans``        ``aud_data[49:48]``
   ``ft_*_w2e`` 52:50    ``ahb_hsize``         ``aud_data[52:50]``
   ``ft_*_w2e`` 55:53    ``ahb_hburst``        ``aud_data[55:53]``
   ``ft_*_w2e`` 59:56    ``ahb_hprot``         ``aud_data[59:56]``
   ``ft_*_w2e`` 60       ``ahb_hsel``          ``aud_data[60]``
   ``ft_*_w2e`` 61       ``ahb_hwrite``        ``aud_data[61]``
   ``ft_*_w2e`` 62       ``ahb_hmastlock``     ``aud_data[62]``
   ``ft_*_w2e`` 63       ``ahb_hready``        ``aud_data[63]``
   ``ft_*_w2e`` 64       ``house_line``        ``aud_valid``
   ``ft_*_w2e`` 65       ``house_frame``       ``aud_last``
   ``ft_*_e2w`` 31:0     ``ahb_hrdata``        tied low
   ``ft_*_e2w`` 32       ``ahb_hreadyout``     ``aud_ready``
   ``ft_*_e2w`` 33       ``ahb_hresp``         tied low
   ============ ======== ===================== ==========================
