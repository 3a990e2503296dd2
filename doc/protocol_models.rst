.. ==========================================================================
.. protocol_models.rst  Murphi models of the hub link and bridge
.. ==========================================================================

=====================================
Coua-SDI Protocol Models
=====================================

1 Design
========

Two parts of Coua-SDI depend on ordering and replay rules more than on
their datapath: the hub link, with end-to-end credits, word-by-word
interleaving of a near and a far port and packet reassembly in the hub, and
the clock-domain bridge between ``clk_ahb`` and ``clk_video``. Each is
checked by a Murphi model in ``model/murphi``, run with Rumur at the
smallest size at which requests collide.

``hub_link.m`` is a cycle-by-cycle model of one port pair (port 0 far,
port 1 near), the near node's arbiter and credit counters, and the hub
merger. It checks the extract channel or, with ``INSERT_CHANNEL``, the
insert channel and its credit return, because the two channels share no
state. ``bridge.m`` is a model of the bridge's messages in both clocks, with
both reset pins, their synchronizers, the sideband reset and the register
path to a far port. In both models a message that the receiving state does
not expect is an error.

Each model has constants that switch off one part of the design. A variant
built that way must fail with a named property, so ``make model`` shows
that every check can fail. A run with a cover that is never reached also
fails. The models are run outside CI by the command below, which builds
every verifier under ``build/model`` with ``-O2 -mcx16`` and two verifier
threads.

.. code-block:: sh

   make -f model/murphi/model.mk model

2 Hub link model
================

2.1 Contents
------------

The model contains the parts below. Every register of the link is a state
variable, and each rule firing is one ``clk_video`` cycle whose inputs are a
span that has become complete at each port and ``aud_ready``.

.. table:: Hub link model contents

   ======================= ===================================================
   Part                    Contents
   ======================= ===================================================
   Link node, each port    Credit counter, head span length, read slot,
                           SRAM data slot, ``lk_*_up_o`` register
   Near node               Far capture register, far buffer, alternation
                           flag, credit forwarding register
   Hub                     Reassembly buffer per port, ``ecr`` register,
                           merger state, beat register
   Insert channel          Hub insertion credits, ``ins`` registers, FIFO
                           counts, far return register, near return counters
   Checker                 Next expected word tag per port, open packet
   ======================= ===================================================

2.2 Size
--------

The model is cut to the sizes below. Two credits are the least at which a
two-word beat can form, and a three-word packet is the least that does not
fit in the reassembly buffer.

.. table:: Hub link model sizes

   ============================ ========= ===========
   Parameter                    Model     Design
   ============================ ========= ===========
   Extract credits per port     2         16
   Far buffer depth             2         16
   Reassembly buffer per port   2         16
   Packet length, FIFO words    2 and 3   3 to 88
   Word tags per port           4         none
   Insertion credits per port   2         256
   Ports                        2         4
   ============================ ========= ===========

2.3 Pipeline
------------

A link node issues an SRAM read in cycle t, so the word is valid in cycle
t + 2 and stands on ``lk_*_up_o`` in cycle t + 3. The credit counter is
decremented when a read is issued. The far node reads whenever it has a
complete span and a credit. The model checks two schemes for the near
node, selected by ``FREE_SLOTS``.

In the free-slot scheme, which the link node RTL uses, a far word passes a
capture register and then the far buffer. An output slot carries the own
word whose read was issued two cycles before, and otherwise the head of the
far buffer. While far words wait in the capture register or the buffer,
the near node reads its own FIFO at most every other cycle, so far words
get at least every other slot.

In the slot-grant scheme the near node grants a far word at read issue as
well and takes it from the far buffer in cycle t + 2, so both kinds reach
the output register in the order granted. The arbiter then counts far
slots already granted against the far buffer, and its grant follows the
table below.

.. table:: Near node grant in cycle t, slot-grant scheme

   ============== ============== ============ ==========
   Own word ready Far word ready Last grant   Grant
   ============== ============== ============ ==========
   yes            yes            far          own
   yes            yes            own          far
   yes            no             any          own
   no             yes            any          far
   no             no             any          none
   ============== ============== ============ ==========

An own word is ready when a complete span is at the head of the FIFO and
the credit counter is above zero. A far word is ready when the far buffer
holds more words than far slots already granted. In both schemes a word
from the link is written into a buffer first and is taken out one cycle
later at the earliest, because the specification states no bypass.

The merger follows the table below in every cycle. It serves one packet at
a time and starts a packet as soon as its first word is in the buffer.

.. table:: Merger actions

   ================ ================ ============================ =================================
   Beat register    Serving          Buffer of the served port    Action
   ================ ================ ============================ =================================
   full             any              any                          Accepted when ``aud_ready`` is
                                                                  high, and the packet ends after
                                                                  its last word
   empty            none             any                          Next port in round-robin order
                                                                  with a word is served, and its
                                                                  first beat is loaded at once
                                                                  when the rows below allow
   empty            port p           head word is last            One-word beat, one credit returned
   empty            port p           head word not last, two      Two-word beat, two credits
                                     words or more                returned
   empty            port p           one word, not last           Wait
   ================ ================ ============================ =================================

Credits are returned when words leave the reassembly buffer for the beat
register, in the ``ecr`` field of the next cycle. The near node takes its
own returns in the cycle after that and forwards the far port's returns one
cycle later. A return therefore never counts more than two words.

On the insert channel the near node keeps a count of freed insertion words
for each port and sends one return a cycle on ``icr``, alternating when both
counts are above zero. A return from the far port is counted in the cycle
in which it arrives.

2.4 Checks
----------

The properties below are checked in every reachable state or transition.

.. table:: Hub link properties

   =============================================== ============ ==============================================
   Property                                        Kind         Meaning
   =============================================== ============ ==============================================
   far port words held once and in order           invariant    Walking the beat, reassembly buffer, link
                                                                registers, far buffer and read pipeline finds
                                                                each word once, in tag order, ending at the
                                                                source, and words plus returns plus the credit
                                                                counter equal the credit limit
   near port words held once and in order          invariant    Same for the near port
   word out of order, lost or repeated             assertion    Checked on every accepted beat
   two packets interleaved on the audio stream     assertion    Checked on every accepted beat
   beat runs past the end of a packet              assertion    Checked on every accepted beat
   push into a full buffer, pop from an empty one  assertion    Far buffer and reassembly buffers
   far slot granted with an empty far buffer       assertion    Near node pipeline
   credit counter over its limit                   assertion    Extract credit return
   far link carries a near word                    assertion    Unexpected message
   near node forwarded its own credits             assertion    Unexpected message
   insertion FIFO overflow                         assertion    Insert channel
   insertion credit over its limit                 assertion    Insert channel
   far or near insertion credits conserved         invariant    Every insertion credit is in exactly one place
   link drains                                     liveness     From every state the extract channel can
                                                                return every credit, so no word is stuck
   insertion credits return                        liveness     Same for the insert channel
   deadlock                                        Rumur        No state in which every cycle leaves the
                                                                state unchanged
   =============================================== ============ ==============================================

The covers of the model show that the far buffer fills, that a packet
longer than the reassembly buffer is in flight, that either port's packet
is on the audio stream while the other port has no credits, that both
ports are on the link in turn, and that a far return meets a waiting near
return.

2.5 Left out
------------

The second link (ports 2 and 3) is the same as the first and is left out, so
the round robin runs over two ports. The metadata FIFO is a second source of
whole packets per port and is folded into the one source, so the model does
not check the choice between the two FIFOs. A span is read as one word after
another, so the link node's wait for the DC of header 0 and the credit it
refunds for a span marked bad are not modelled, and bad spans do not appear.
The merger moves words from the reassembly buffer straight into the beat
register, while the RTL passes them through a packer and returns one credit
for each word. The register request and response fields and the sideband are
in the bridge model. The beat protocol is modelled at the pins with
``aud_ready`` acting in the same cycle, so the skid buffer at the hub's east
edge is not modelled. Word data is reduced to a tag and the last flag.
Resets are left out. A video reset clears every link register, buffer and
credit counter, and the ports leave reset after the hub, so the words and
returns that ports send in the cycles before their own reset arrive at a hub
in reset and are dropped.

3 Bridge model
==============

3.1 Contents
------------

The model contains the AHB slave and the AHB half of the bridge on
``clk_ahb``, the video half, the hub's link request register, the near
node's forwarding registers and one far port on ``clk_video``, and the
three reset synchronizers listed below. The access bundle and the
acknowledge data have no reset and start undefined, and a video reset leaves
the acknowledge data as it is. The master starts a hub register, library or
far-port write whenever the slave is idle.

.. table:: Bridge model reset synchronizers

   ================ ================ =================== =========================
   Synchronizer     From             Into                Clears
   ================ ================ =================== =========================
   ``hub_sync``     ``rst_video_n``  ``clk_video``       Hub, video half, sideband
   ``video_in_ahb`` ``rst_video_n``  ``clk_ahb``         AHB half
   ``ahb_in_video`` ``ahb_hresetn``  ``clk_video``       Video half
   ================ ================ =================== =========================

``hub_sync`` is asserted at once and released by two stages. The other two
stand for ``sdi_reset_cross``. They sample their pin as data on assertion
and release, so a half enters and leaves the other clock's reset at an edge
of its own clock, two or three edges after the pin changes.
``ahb_hresetn`` clears the slave and the AHB half directly. In the hub RTL
the video half leaves reset with the hub, and port requests wait in the hub
until the sideband has released the partitions (section 5.4). The default
model instead keeps the video half in reset until the sideband has released
the far port (``BRIDGE_WAITS_FOR_PORTS``), and the run
``bridge_hub_release`` releases it with the hub, as the RTL does.

The acknowledge passes three ``clk_ahb`` stages before the edge detector,
one more than ``rst_video_n`` takes to reset the AHB half (section 5.7).
The video half takes a request into its dispatch register and issues it at
the next edge, as the RTL does (section 5.8). A hub register or library
access is executed and acknowledged at that edge, and a far-port request
enters the link there.

The slave decides on a flag that follows the output of ``video_in_ahb`` by
two ``clk_ahb`` stages and restarts as in reset after an AHB reset, as the
hub RTL does. A transfer waits in a check state until the flag shows the
video side ready, for at most two cycles before it ends with ERROR. A
waiting transfer ends with ERROR as soon as the flag shows a video reset,
and with OKAY on an edge of the synchronized acknowledge.

3.2 Clocks, resets and size
---------------------------

Between two ``clk_ahb`` edges there are one or two ``clk_video`` edges, which
covers every ratio from 1 to 2 and so the ratio of 1.485. Edges of the two
clocks that fall together are taken in either order, which covers both
outcomes of a first synchronizer stage. The first stage of ``video_in_ahb``
or ``ahb_in_video`` may also take the old level at the first edge after its
pin changes, while the stages of that clock that sample the other half's
toggles already see the reset's effect. The constraints bound the pin's
path to one video period, so the next edge takes the new level. Without
this case the runs ``bridge_two_ack_stages`` and ``bridge_direct_dispatch``
pass. The two samplers have no reset and start as in reset, which they
reach within two edges of the low pins at power-up.

Each reset pin is low for at least the specified minimum, counted in both
clocks, and a run holds power-up and two more pulses of either pin, in any
order and overlap. A register request
reaches the far port two cycles after it enters the hub's link register,
and its response reaches the video half two cycles later.

3.3 Checks
----------

The properties below are checked in every reachable transition.

.. table:: Bridge properties

   ======================================================= ==========================================
   Property                                                Meaning
   ======================================================= ==========================================
   access replayed                                         An access is executed twice
   access executed after its master was reset              An access issued before ``ahb_hresetn``
                                                           fell, and neither executed nor sent to
                                                           a port when the reset reaches the video
                                                           half, is executed
   request launched from reset values                      The video half starts on the unreset
                                                           bundle
   stale access sent to a port                             As above, on the link
   acknowledge that no access waits for                    Unexpected acknowledge at the AHB half
   response of another access                              OKAY with another access's response
   register response that no access waits for              Unexpected response at the video half
   register response of another access                     Response tag differs from the request
   register request sent into a partition in reset         The request would be lost
   access that met a video reset ends with OKAY            An access that waits when
                                                           ``rst_video_n`` reaches the AHB half
                                                           must end with ERROR
   ERROR response to a register write that took effect     Only a video reset that clears the
                                                           register after the write allows it
   bundle rewritten while the video side may sample it     Bundle stability
   bridge launched with an access in flight                One access in flight, unless the AHB
                                                           half is reset at that edge
   every transfer ends                                     Liveness, once the reset pulses are spent
   ======================================================= ==========================================

The covers show a far-port access on the link, a transfer that waits while
the video half is still in reset, an ERROR after the video side executed the
access, a request on its way to the far port during an AHB reset, and a
response dropped in an AHB reset. Two more show the races of sections 5.7
and 5.8: a cleared acknowledge one stage short of the edge detector while
the AHB half is still out of reset, and a stale request toggle pending in
the video half as the AHB reset arrives.

3.4 Left out
------------

Reads and writes are not told apart, because every access carries a tag and
gets a response. Hub register and library accesses take one cycle, the near
port and ports 2 and 3 are left out since the far port's path is the
longest, and AHB pipelining, bursts and wait states of other slaves are not
modelled. Metastability appears only as the order of edges that fall
together and as the late first stage of section 3.2. The bundle's path
delay, the collision of the bridge and the scheduler on a library bank and
the STATUS register are not modelled. The hub RTL also holds a far-port
request until the response of an earlier one has returned. The model leaves
this out and relies on the reset length of section 5.5 alone, which is the
stricter case. The hub's hold of port requests after a video reset
(section 5.4) is not modelled either.

4 Decisions
===========

The specification leaves the points below open. The models use these
choices, and the RTL should follow them.

.. table:: Decisions made in the models

   ================================================= ==========================================================
   Point                                             Choice and reason
   ================================================= ==========================================================
   When the merger starts a packet                   On its first word, because a packet can be longer than
                                                     the reassembly buffer (section 5.1)
   When extract credits return                       When words leave the reassembly buffer for the beat
                                                     register, so the beat register is outside the 16 words
   Near node slots                                   Free slots for far words, with own reads at most every
                                                     other cycle while far words wait, as the RTL does. The
                                                     slot-grant scheme also passes
   Credit counter update                             Decremented at read issue, so reads in flight hold
                                                     credits
   Bypasses                                          None. Link words pass through the far buffer and the
                                                     reassembly buffer
   ``ecr_count``                                     1 or 2, since the merger frees at most one beat per
                                                     return. The value 3 is never sent
   Two ``icr`` returns in one cycle                  Counted per port in the near node and sent one a cycle
                                                     (section 5.2)
   Reset into the other clock                        Two stages of that clock that sample the pin as data,
                                                     on assertion and release
   Acknowledge stages into ``clk_ahb``               Three, one more than the video reset takes to reach the
                                                     AHB half (section 5.7)
   Video half dispatch                               Through a dispatch register, as the RTL does, which
                                                     gives the AHB reset its margin (section 5.8)
   Access that meets a video reset                   One that waits in the slave when the reset reaches the
                                                     AHB half. An access whose acknowledge left the video
                                                     half before ``rst_video_n`` fell may end with OKAY, and
                                                     a register that it wrote is then cleared by the reset
   ERROR decision                                    Taken from a flag two ``clk_ahb`` stages behind the AHB
                                                     half's reset, restarting as in reset (section 5.6)
   Video half release                                With the hub, as in the run ``bridge_hub_release``. Port
                                                     requests wait in the hub until the sideband has released
                                                     the partitions (section 5.4)
   Response while the video half is in reset         Dropped
   Link request register                             Cleared by the video reset only, so a request already on
                                                     the link when ``ahb_hresetn`` falls still reaches its port
   ================================================= ==========================================================

5 Findings
==========

5.1 Merger deadlock on long packets
-----------------------------------

Section 7 of the interface specification has the next beat follow one cycle
after ``aud_valid`` falls, which a merger can only promise for a packet that
is whole in its reassembly buffer. A packet of DC 43 or more takes 17 FIFO
words or more (up to 88), and the buffer holds 16. The run
``hub_link_whole_packet`` finds a deadlock in these steps:

#. A 3-word span is complete at port 0 and at port 1.
#. Port 0 sends two words and port 1 sends two words, so both have no
   credits.
#. The hub holds two words of each packet, and neither packet is whole.
#. The merger waits for a whole packet and returns no credits, so nothing
   moves again.

One port alone deadlocks by the same steps with a single packet longer than
16 words. The proposed fix is the cut-through merger of section 2.3, with
the rule in section 7 changed to "the next beat follows one cycle later at
the earliest, and ``aud_valid`` stays low within a packet while its next
words are still on the link". The interface specification now states this.
The bench case extracts a packet of DC 255 on port 0 alone, then packets of
DC 60 on ports 0 and 1 together with ``aud_ready`` held high, and checks
every packet whole and in order.

5.2 Two insertion returns in one cycle
--------------------------------------

The up bundle has one ``icr`` field, and a near port's inserter can free a
word in the cycle in which the far port's return arrives. A near node that
forwards the far return and drops or delays its own without a count loses
credits. The run ``hub_link_single_return`` finds it in these steps:

#. The hub sends insertion words to port 0 and to port 1.
#. Port 0 frees a word, and its return reaches the near node.
#. Port 1 frees a word in that cycle.
#. The near node sends the far return only, and port 1's credit never
   returns.

The proposed fix is the per-port count of section 2.3, which section 9 of
the interface specification now states. The bench case schedules one
packet to ports 0 and 1 on every line for more than 256 words each, with
both inserting in the same cycles, and checks that ``SCHED_SKIPPED`` stays
zero and every packet is inserted.

5.3 ERROR after a library write took effect
-------------------------------------------

Sections 13 and 14 of the interface specification say that an access that
meets a video reset ends with ERROR and has no effect. Registers are cleared
by the reset, but the packet library keeps its contents. The run
``bridge_error_no_effect`` finds it in these steps:

#. After both resets, a library write is accepted and the request toggle
   flips.
#. Two ``clk_video`` edges later the video half takes the request into its
   dispatch register, and at the next edge it writes the library word and
   flips the acknowledge toggle.
#. ``rst_video_n`` falls before a ``clk_ahb`` stage has taken the
   acknowledge, and the video reset clears the toggle.
#. Two ``clk_ahb`` edges later the AHB half is in reset, and two edges
   after that the slave's flag shows the reset. The slave ends the
   transfer with ERROR, and the library holds the new word.

No bridge can tell these cases apart, so the proposed fix is in the text. An
access that meets a video reset ends with ERROR, and a library write may
have taken effect. The bench case writes a library word and drops
``rst_video_n`` in each ``clk_video`` cycle from the write's arrival to its
response, expects ERROR, and after the reset accepts either the old or the
new word on read-back. The interface specification now states that a library
write may survive the ERROR.

5.4 Far-port request lost after a video reset
---------------------------------------------

The far ports leave reset three cycles after the hub, through the
sideband. When the bridge's video half leaves reset with the hub and nothing
holds its port requests, a far-port request can enter the link as soon as
the slave's flag shows the video side ready. The model then holds with up
to six sideband registers, so its margin is three registers, one of them
the dispatch register, and it depends on the clock ratio and on every reset
register in a partition.
The run ``bridge_late_ports`` uses seven and finds these steps:

#. ``rst_video_n`` rises. Two ``clk_video`` edges later the hub leaves
   reset, and four ``clk_ahb`` edges later the slave's flag shows the video
   side ready.
#. A port register write is accepted in that cycle and passed on in the
   next, and the video half takes its request into the dispatch register
   two ``clk_video`` edges later.
#. At the next edge the video half puts the request into the hub's link
   register while the far port is still in reset.
#. The near node drops the request, and the transfer never ends.

In the hub RTL the video half leaves reset with the hub, two ``clk_video``
edges after ``rst_video_n`` rises, and the hub holds every port request for
four cycles after its release (``ports_ready``), a copy of the sideband
delay. A port request therefore enters the hub's link register at the
seventh edge at the earliest, two edges after the sideband has released the
partitions at the fifth, whatever the clock ratio. The models hold no port
request. The default model keeps the video half itself in reset until the
sideband has released the far port (``BRIDGE_WAITS_FOR_PORTS``), and the run
``bridge_extra_hop`` passes that way with seven registers. The run
``bridge_hub_release`` releases the video half with the hub, as the RTL
does, and passes with the RTL's three registers. The bench case writes
port 0 and port 3 registers in the first ``clk_ahb`` cycle in which a
video-domain access is accepted after ``rst_video_n`` rises, sweeps the
``clk_ahb`` phase over one ``clk_video`` period, and expects OKAY and the
written value on read-back. Section 13 of the interface specification gives
the release order.

5.5 AHB reset against the far-port round trip
---------------------------------------------

After ``ahb_hresetn`` falls, the video half must stay in reset until a
response already on the link has returned, or that response completes the
next access. The video half takes the reset two or three cycles after the
pin, and at that edge it can still put a request that was passed on before
the pin fell onto the link. With the model's round trip of four cycles, the
run ``bridge_short_ahb_reset`` (one ``clk_ahb`` cycle and four
``clk_video`` cycles low) fails with "register response that no access
waits for", and five ``clk_video`` cycles pass. On its own, the reset
would therefore need the round trip of a far-port register request to be
shorter than the length of ``ahb_hresetn`` in ``clk_video`` cycles, which
allows 7 cycles for the specified 8. The hub RTL also holds a port access
until its link has no request outstanding, as the interface specification
states, so a late response completes nothing and the RTL does not depend
on this bound.

Shorter pulses fail in other ways. At two ``clk_video`` cycles the AHB half
leaves reset before the late reset has cleared an acknowledge in the video
half, and at one the video half can miss the pulse. The bench case drops
``ahb_hresetn`` for the minimum length in each cycle of a port 0 read and
checks that the first read after the reset returns its own data.

5.6 Video reset flag after an AHB reset
---------------------------------------

The slave's copy of the video reset is cleared by ``ahb_hresetn``. If it
restarts as out of reset, a transfer in the first cycle after an AHB reset
is passed on while the video side is still in reset. The run
``bridge_flag_restart`` finds these steps:

#. Both resets are low. ``rst_video_n`` rises, then ``ahb_hresetn``
   rises, and a hub register write is accepted at the next ``clk_ahb``
   edge, at which the AHB half leaves reset.
#. At the next edge the slave passes the write on, because its flag still
   shows its restart value, and the AHB half flips the request toggle.
#. The flag then shows the reset that has just ended, and the slave ends
   the transfer with ERROR.
#. The video half leaves reset and sees the flipped toggle, so the write
   that ended with ERROR is still in flight when the next transfer is
   passed on.

The flag must restart as in reset, so that a transfer waits in the check
state until the flag has seen the video side. The hub RTL does so. The
bench case holds ``rst_video_n`` low, releases ``ahb_hresetn``, starts a hub
register write in the first ``clk_ahb`` cycle, releases ``rst_video_n`` in
each of the next four ``clk_ahb`` cycles in turn, and checks that the write
either ends with OKAY and reads back or ends with ERROR and leaves the
register at its reset value.

5.7 Acknowledge cleared by a video reset
----------------------------------------

A video reset clears the video half at once, so an acknowledge toggle at 1
returns to 0, and that change travels into ``clk_ahb`` like an
acknowledge. The AHB half must be reset before the change reaches the edge
detector. The first stage of ``video_in_ahb`` can take the old level at the
edge at which the acknowledge stages already take the cleared toggle, so
two acknowledge stages lose the race. The run ``bridge_two_ack_stages``
finds these steps:

#. After both resets, a hub register write is accepted. The video half
   executes it and flips the acknowledge toggle to 1, and the first
   ``clk_ahb`` stage takes it.
#. ``rst_video_n`` falls and clears the video half, so the toggle returns
   to 0.
#. At the next ``clk_ahb`` edge the first stage of ``video_in_ahb`` still
   takes the old level, while the acknowledge stages take the cleared
   toggle behind the 1.
#. At the next edge the write ends with OKAY, and ``video_in_ahb`` takes
   the reset.
#. At the next edge the cleared toggle reaches the edge detector while the
   AHB half is still out of reset, and no access waits for it.

The RTL's third stage (``ack_arrived``) fixes it, and the default model
passes. The cleared toggle then reaches the edge detector no earlier than
the edge at which the AHB half enters reset. Step 4 is the case in the
decisions of section 4, in which an access whose acknowledge was on its way
ends with OKAY after ``rst_video_n`` fell. A simulation without
metastability takes both levels at the same edge, so the model alone covers
this case.

5.8 Request toggle cleared by an AHB reset
------------------------------------------

``ahb_hresetn`` clears the AHB half at once, so a request toggle at 1
returns to 0, and the video half sees that change as a new request unless
its own reset arrives first. The first stage of ``ahb_in_video`` can lose
an edge in the same way as in section 5.7. The hub's video half takes a
request into a dispatch register and issues it one edge later, which gives
the reset that edge. The run ``bridge_direct_dispatch`` issues a request at
the edge that sees it and finds these steps:

#. A hub register write is passed on, and the first ``clk_video`` request
   stage takes the flipped toggle.
#. ``ahb_hresetn`` falls and clears the AHB half, so the toggle returns to
   0.
#. At the next ``clk_video`` edge the first stage of ``ahb_in_video`` still
   takes the old level, while the request stages take the cleared toggle
   behind the 1.
#. At the next edge the video half executes the write, which was passed on
   before the reset and may take effect, and ``ahb_in_video`` takes the
   reset.
#. At the next edge the video half sees the cleared toggle as a new request
   and executes the unchanged bundle again, before its reset arrives.

With the dispatch register the second request is taken into the register
at that edge and cleared by the reset before it issues, and the default
model passes. The video half must therefore keep its ``VIDEO_ISSUE`` state
between ``u_request_sync`` and the issue. As in section 5.7, the model
alone covers this case.

6 Runs
======

The runs below were made by the command in section 1 with Rumur 2025.02.02,
two verifier threads for runs that must pass and one for runs that must
fail.

.. table:: Model runs

   ============================ ================================== ==================== ========= =======
   Run                          Constants                          Outcome              States    Time, s
   ============================ ================================== ==================== ========= =======
   ``hub_link``                 none                               pass                 212,928   25.1
   ``hub_link_whole_packet``    ``CUT_THROUGH=false``              deadlock             1,035     0.0
   ``hub_link_slot_grant``      ``FREE_SLOTS=false``               pass                 254,080   27.5
   ``hub_link_ungranted_far``   ``FREE_SLOTS=false``               far slot granted     1,185     0.0
                                ``COUNT_GRANTED_FAR=false``        with an empty
                                                                   far buffer
   ``hub_link_insert``          ``INSERT_CHANNEL=true``            pass                 360       0.0
   ``hub_link_single_return``   ``INSERT_CHANNEL=true``            near insertion       77        0.0
                                ``MERGE_RETURNS=false``            credits conserved
   ``bridge``                   none                               pass                 1,395,880 16.0
   ``bridge_extra_hop``         ``SIDEBAND_HOPS=7``                pass                 2,226,232 21.5
   ``bridge_hub_release``       ``BRIDGE_WAITS_FOR_PORTS=false``   pass                 1,394,341 11.5
   ``bridge_late_ports``        ``BRIDGE_WAITS_FOR_PORTS=false``   request sent into    153,060   1.1
                                ``SIDEBAND_HOPS=7``                a partition in
                                                                   reset
   ``bridge_own_reset_only``    ``CROSS_RESET=false``              access executed      100,906   0.6
                                                                   after its master
                                                                   was reset
   ``bridge_error_no_effect``   ``ERROR_MAY_WRITE_LIBRARY=false``  ERROR response to    207,601   1.4
                                                                   a library write
                                                                   that took effect
   ``bridge_short_ahb_reset``   ``AHB_RESET_AHB=1``                register response    199,779   1.6
                                ``AHB_RESET_VIDEO=4``              that no access
                                                                   waits for
   ``bridge_flag_restart``      ``FLAG_RESTARTS_IN_RESET=false``   bridge launched      279,553   2.0
                                                                   with an access in
                                                                   flight
   ``bridge_two_ack_stages``    ``ACK_STAGES=2``                   acknowledge that     182,019   1.3
                                                                   no access waits
                                                                   for
   ``bridge_direct_dispatch``   ``DISPATCH_STAGE=false``           access replayed      100,899   0.7
   ============================ ================================== ==================== ========= =======

Compiling each verifier takes up to 12 s more, and the whole command took
3 min 24 s on two cores. The liveness checks of ``hub_link`` take most of
its time. A first build of ``hub_link`` with packets of one to three words
had reached about 3 million states after 346 s and was stopped, so packets
of one word were left out. The one-word beat is still reached as the end of
a three-word packet.
