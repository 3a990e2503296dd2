.. ==========================================================================
.. sdi_port_eco-01-keep-out.rst  Release 1.1 partition ECO, keep-out patch
.. ==========================================================================

===========================================================
sdi_port_eco run 01: switching-line keep-out as a functional ECO
===========================================================

1 Run
=====

Release 1.1 adds the switching-line keep-out (interface specification,
section 5.1), the ``SWITCH`` port register and the revision field to the
partition as a functional ECO of release 1.0's routed partition database
(run sdi_port-17). The RTL change is ``eco/03-rtl-switching-line.patch``.
``make eco-synth`` synthesizes the patched copy with release 1.0's own
script, and the ECO stage (``make eco-port``, ``flow/eco/``) patches the
routed database. The trials below ran in a working build folder, each from
the same release database, with OpenROAD on fourteen threads (trial 19 on
seven).

2 Method
========

No tool computes a functional patch, so ``flow/eco/patch.py`` derives it
from two netlists. It reads release 1.0's routed database and the patched
RTL's synthesis (``build/eco/sdi_port/1_synth.v``, release 1.0's own
synthesis script) and simulates both over 32,768 random patterns, with the
same random vector on every register output, SRAM output and input port of
the same name. A register pin has changed when its vectors differ or when
its new cone reads a new register. Each changed pin gets its cone from the
new netlist, and a net of that cone is taken from the release where a
release net carries the same vector. The new flops take free sinks of
``clk_video`` leaves and join the scan chains in five groups, each in front
of the kept flop nearest to it, so that no chain changes its ends. Gates
left without a load are removed.

``flow/eco/sdi_port.tcl`` applies the edits with the release cells locked,
legalises the new cells into free sites, and sizes and buffers only the
patch (release cells and nets are held by dont_touch) on placement and
global-route estimates. ``flow/eco/sdi_port_route.tcl`` routes in detail.
From trial 20, ``flow/eco/sdi_port_repair.tcl`` then repairs on the routed
patch's own extraction with the release cells held, and routes what it
changed; from trial 21 it runs twice. ``flow/eco/sdi_port_antenna.tcl``
repairs antennas with every placed cell locked and fills. Extraction, GDS
and the three timing views follow as in release 1.0.

3 Trials
========

Each trial changed the stage for a cause read from its reports. Slack is
the flow's own extraction at the slow corner unless the row says
otherwise.

.. table:: ECO trials

   ======= ======================================== ==========================================================
   Trial   Result                                   Cause and change
   ======= ======================================== ==========================================================
   1, 2    detailed route clean, then signal 11     The repair's diodes are named ``ANTENNA_`` and a count,
           in ``RepairAntennas::setDiodeLoc``       which met release diodes once four had been removed with
                                                    their dead nets. The release diodes carry another name
                                                    while the repair runs.
   3       setup -3.468 ns, TNS -1,398 ns           All 32 new flops' ``RESET_B`` had been joined to one
                                                    reset buffer (fanout 31), since a net taken once was taken
                                                    again without its load count. Sign-off's equivalence on
                                                    this layout failed on ``u_tx_insert.u_queue.frame_seen``,
                                                    whose change needs a dozen registers at once, which the
                                                    random patterns never met. Every pin whose new cone reads
                                                    a new register now counts as changed.
   5 to 7  estimate -1.29 ns (``rsp_data[23]``)     Setup repair strung 30 rebuffer cells on a select line
                                                    driven by a held release gate. Setup repair on placement
                                                    now only sizes and swaps.
   9, 10   estimate -0.221 ns (``counter_q[94]``,   Five new loads on the release ``nor3_1`` ``_18574_`` of
           release +0.230 ns on the same estimate)  the counter clear decode. A release net now feeds the
                                                    patch through one buffer beside its driver unless a flop
                                                    or a large buffer drives it.
   8, 11   ``DRT-1231`` after the diode repair      In the session of the detailed route, the second route
                                                    found no access point on diode pins near the new diodes.
                                                    The repair has a session of its own.
   11      setup -1.927 ns (``rsp_data[24]``),      A buffer on a release net had been averaged 1.2 mm toward
           -1.777 ns (``keep_out``)                 its loads, so an ``a21oi_1`` drove 0.231 pF. The 11-bit
                                                    increment of the switching line sat in the compare's
                                                    cycle. Buffers stay at their release driver, and the RTL
                                                    registers the sum.
   12      setup -1.316 ns (``after_a[10]``)        The registered sums had been pulled to far free clock
                                                    sinks, with 0.146 pF on their last stage. A new flop over
                                                    80 um from a free sink gets a new leaf buffer.
   13      setup -1.808 ns (``after_a[10]``),       The increment still ran between the ``SWITCH`` flops and
           -1.38 ns (``rsp_data[18]``)              the transmit timing. The RTL now keeps the sum beside the
                                                    switching line, written with it, and joins the new words
                                                    to release 1.0's read mux by an OR at its output.
   16      patch session stopped (RSZ-3006)         ``repair_design`` stopped on ``port_id[0]``, whose other
                                                    loads are held release buffers. Its stop is printed and
                                                    the repair goes on, and a port net feeds the patch through
                                                    a buffer like a small gate.
   17      setup -0.730 ns (``rsp_data[4]``),       The patch's repair on its global routes had read +0.55 ns
           TNS -37.2 ns, hold +0.200 / +0.045 ns    on the same paths. Sign-off of this layout is in
                                                    ``runs/release-1.1.rst``. The patch script then stopped
                                                    taking release nets for nearly constant functions.
   18      routed: setup -2.156 ns                  The routed wires were far longer than their net's half
           (``switch_after_b[10]``), TNS -59.5 ns   perimeter: a release net that gained one isolation buffer
                                                    grew from 511 to 1,372 um, and its global route guides
                                                    already held 1,548 um. The incremental global route had
                                                    the release's layer adjustments (0.65 on Metal2) and
                                                    little room beside the routed release nets. Read on the
                                                    patched database before detailed routing, the guides of
                                                    the nets to route were 2.09 times their half perimeter,
                                                    1.84 times with 0.30, 0.10, 0.05 and 0.05 on Metal2 to
                                                    Metal5 and 1.68 times with none. The lower adjustments
                                                    (``flow/eco/start.tcl``) are taken, since with none the
                                                    detailed route had 237 violations left after 75 minutes.
   19      routed: setup -1.075 ns, TNS -29.0 ns    Same patch as trial 18 with the lower adjustments, routed
           (``switch_after_b[3]``)                  on seven threads. The worst paths now were the write
                                                    enable of ``SWITCH`` (five ``buf_1`` in a row towards its
                                                    44 flops) and 1.37 ns of new gates behind release 1.0's
                                                    read mux before ``rsp_data``, where release 1.0 has two.
                                                    A repair on the routed patch's extraction
                                                    (``flow/eco/sdi_port_repair.tcl``) that only sized and
                                                    swapped pins read -0.70 ns; its buffering stopped on
                                                    RSZ-0074, since a routed net has no global route. With
                                                    the wires of every net on a path within 0.1 ns taken off
                                                    first, so that the incremental global route routes them,
                                                    the repair buffered too and read -0.61 ns on its own
                                                    estimate, every miss then on ``rsp_data``. The RTL now
                                                    registers the revision and the ``SWITCH`` word in a
                                                    response register of their own, joined to release
                                                    1.0's by an OR after both (the link node's response
                                                    register has 4.38 ns to spare in release 1.0).
   20      final: setup -0.627 ns, TNS -1.10 ns     ``rsp_data`` met. The repair round took the routed patch
           (``switch_after_a[10]``), hold +0.200 /  from -1.021 ns to an estimate of 0.00 ns; after its
           +0.045 ns                                detailed route the final extraction read -0.627 ns on one
                                                    endpoint, the 11-bit increment of the write data (a
                                                    ripple of 16 gates behind the request data's long wire),
                                                    then -0.10 ns on the transmit queue's ``frame_carry`` and
                                                    -0.08 ns on ``counter_q[94]``, release paths that the
                                                    patch loads. The RTL now sums each switching line from
                                                    its own register one cycle after the write, and the
                                                    stage runs two repair rounds.
   ======= ======================================== ==========================================================

4 Best trial
===========

Trial 17 is the stage as committed. The patched synthesis changes 46
register pins of release 1.0 and adds 56 registers. The patch added 975
cells (591 gates and 56 flops taken from the patched synthesis, 321
buffers on release nets and 7 new clock leaf buffers) and removed 236
release cells, 232 gates and 4 antenna diodes. The patched synthesis
holds 1,822 cells in the cones of the changed and new registers, so the
release logic that the patch reuses outweighs the buffers it adds. The new flops joined two chains, 48 in front of
``u_regs.filter_fields[136]`` and 8 in front of
``u_tx_insert.u_timing.sav_delay[2]``. The detailed route ended with no
violation, and the diode repair added 11 diodes. The flow's own extraction
of the final database gives (``reports/6_final.figures``)::

   setup_wns_slow           -0.730
   setup_tns_slow           -37.165
   hold_wns_slow            0.200
   hold_wns_fast            0.045
   cells                    27409
   cell_area_um2            463536
   utilization_pct          54.1

Release 1.0's final database reads setup +0.012 ns, hold +0.200 and
+0.045 ns, 26,614 cells and 453,654 um2 on the same extraction. The
worst endpoints are the read data register and the ``SWITCH`` flops::

   u_regs.rsp_data[4]$_SDFFCE_PP0P_/D       7.89    8.62   -0.73 (VIOLATED)
   u_regs.rsp_data[8]$_SDFFCE_PP0P_/D       7.97    8.69   -0.72 (VIOLATED)
   u_regs.switch_line_b[4]$_DFFE_PP1P_/D    8.08    8.68   -0.60 (VIOLATED)
   u_regs.rsp_data[31]$_SDFFCE_PP0P_/D      7.86    8.40   -0.54 (VIOLATED)

The patch's repair on its global routes read +0.55 ns on the same paths,
so the routed wires of the new nets are far longer than the global route
predicts. That gap was not explained in this run. Release 1.0 closed these
paths with timing-driven placement and repair of the whole partition, which
an ECO that locks every release cell cannot use.

5 Not done
==========

- Setup is not met, so the ECO is not signed off. The sign-off of both ECO
  configurations on trial 17 is recorded in ``runs/release-1.1.rst``.
- No clean ``make signoff`` has run release 1.1. The trials ran in a
  working build folder from release 1.0's final database of clean build
  10, which is bit for bit that of clean build 9.
- Next steps that the reports point to: read the detailed routes of the
  worst new nets against their global routes, place the new cells by a
  timing-driven global placement with the release cells fixed, and repair
  on the extraction after the detailed route.
