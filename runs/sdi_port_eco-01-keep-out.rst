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
the same release database, with OpenROAD on one thread for the patch and
its repair and on fourteen for routing and extraction.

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
patch (release cells and nets are held by dont_touch) on placement
estimates. ``flow/eco/sdi_port_route.tcl`` routes in detail, repairs
antennas with every placed cell locked and fills. Extraction, GDS and the
three timing views follow as in release 1.0.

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
   17      setup -0.730 ns (``rsp_data[4]``),       Best trial, described below.
           TNS -37.2 ns, hold +0.200 / +0.045 ns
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
