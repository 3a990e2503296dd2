.. ==========================================================================
.. sdi_port-01-first-placement.rst  First full-size partition placement
.. ==========================================================================

==========================================
sdi_port run 01: first full-size placement
==========================================

1 Run
=====

The partition was synthesized from the complete RTL (``rtl/`` at ae2d52f),
floorplanned, given its grid and scan cells, and placed at 6.734 ns with
``make sdi_port-place sdi_port-check sdi_port-abstract``. Timing is the
flow's own, with estimated placement parasitics and ideal clocks, both
corners loaded, scan flops and clock gates in, 5% derates and 200 ps setup
uncertainty.

2 Size
======

The first synthesis was well above the plan's estimate, as the lines below
from ``synth_stat.txt`` show.

.. code-block:: text

   22658  6.5E+05 cells
       3 2.89E+05   RM_IHPSG13_2P_256x32_c2_bm_bist
    3906 1.91E+05   sg13g2_dfrbpq_1
    2258 1.64E+04   sg13g2_buf_1
   Chip area for module '\sdi_port': 649651.224900

The flops alone take 191,000 um2. Most of them sit in the register bank
(948), the link node (820) and the extractor (798). Scan adds 14.5 um2 to
each flop, and every flop without a reset needs a tie cell on IHP (2,345
tie-high cells at the floorplan). The planned 850 x 960 um core would have
run at about 75% of the space beside the SRAMs, so the outline was set from
the synthesis instead:

* cell area after scan, ties and repair, estimated 465,000 um2;
* core = 288,802 um2 of SRAM + 465,000 / 0.52 = 1,183,000 um2;
* width and height grow alike, to 1030 x 1160 um (core 1023 x 1149 um), so
  that four partitions, the 820 um hub and the channels still make a strip
  of 4.15:1 (5020 x 1210 um).

The table below compares the plan with this run.

=========================== ============ ==============
Figure                      Plan         Run 01
=========================== ============ ==============
Synthesized cells           17,000       22,658
Flops                       not given    3,906
Partition outline (um)      850 x 960    1030 x 1160
Placed cells                17,000       27,981
Placed cell area (um2)      273,000      460,366
Utilization                 52%          51.9%
=========================== ============ ==============

3 Results
=========

The placed figures are listed below. Hold is after the placement's own
repair at both corners.

================= ========== ==========
Figure            slow       fast
================= ========== ==========
Setup WNS (ns)    -0.022     +0.566
Setup TNS (ns)    -0.029     0
Hold WNS (ns)     +0.086     +0.043
================= ========== ==========

The worst setup paths run from the receive filters' match registers into
the extractor's span accounting (``g_rx_filter[1].u_filter.result_aud`` to
``u_extract.uncommitted[8]``, -0.02 ns). The SRAM read path
(``u_fifo_aud.u_sram.u_sram/B_DOUT[0]`` to its read data register) had
0.33 ns. The worst hold paths end on the SRAM data inputs, which need
0.40 ns of hold at the slow corner, and were repaired with 180 buffers.

4 Flow faults met on the way
============================

The flow was first run on a small netlist of the right ports, which showed
the following.

* ``execute_dft_plan`` made three chains where four were allowed
  (``Number of chains: 3``). Giving ``-max_length`` as a quarter of the
  scan flops made four of 977, 977, 977 and 976 flops.
* ``execute_dft_plan`` after ``estimate_parasitics`` stopped with
  ``EST-0104 inconsistent parasitics state``. Parasitics are now estimated
  only after stitching.
* Ports are buffered after stitching, so that the scan ports get buffers,
  and ``test_mode``, which ``buffer_ports`` skips under case analysis, gets
  one by ``insert_buffer``.
* The feedthrough bound read 1.66 ns after the tree when its port delays
  counted from ``clk_video``, since the input delay took the tree's latency.
  A virtual ``clk_ahb`` now anchors those port delays.

5 Global route
==============

A trial global route of this placement (not a stage of the flow yet)
reported a total overflow of 15,204, and nearly all of it lay over the SRAM
stack with zero capacity:

.. code-block:: text

   Metal5     Horizontal     292921        239036          18.40%
   Metal5          239036        109198           45.68%   10 / 10 / 8240
   Total           601729        318882           52.99%   16 / 24 / 15204

The global router takes a macro's area as blocked on the top routing layer
when the layer below it is blocked there, so Metal5, the one layer that the
SRAMs leave free, had no capacity over the stack. With TopMetal1 named as
the top layer and its capacity adjusted to zero, Metal5 over the stack came
back (338,704 resources in place of 292,921) and the overflow fell to
5,251. What remained were vertical routes over the SRAMs (Metal4 4,252),
from units that the placer had spread over both bands: the extractor had
489 flops south of the stack and 224 north of it, and the link node 398
south and 185 north. Run 02 follows this up.

6 Checks
========

``scripts/check_floorplan.tcl`` passed on this placement. To show that it
fails on a bad input, a copy of the database was given a metadata FIFO in
MX and one ``xb_out`` pin moved off its edge. The check then failed with 14
findings and exit code 1:

.. code-block:: text

   FAIL macro: u_fifo_meta.u_sram.u_sram is MX, planned R0
   FAIL keep-out: place8267 at (290.88, 434.7)
   FAIL pins: xb_out[7] on the inside edge, planned east
   FAIL pins: xb_in[7] and xb_out[7] are not at the same y on one layer
   check_floorplan: 14 failures

7 Not checked
=============

The clock tree, routing, extracted timing and IR drop were not run. The
read data registers were not yet held to the 30 um of their SRAM pins that
the floorplan asks for, and the check did not test it (run 02 adds both).
