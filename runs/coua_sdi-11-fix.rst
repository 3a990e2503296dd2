.. ==========================================================================
.. coua_sdi-11-fix.rst  Last ECO stage and sign-off of the top
.. ==========================================================================

============================================
coua_sdi run 11: last ECO stage and sign-off
============================================

1 Run
=====

Sign-off of run 10 failed only clocks (one clock pin of bank 0's read data
at 184.5 ps at the typical corner, at most 150 ps) and electrical (bit 37
of both library SRAMs' write data at 0.6085 ns at the slow corner, at most
0.5952 ns), and flat timing missed hold at the fast corner by 6 ps on the
hub's link into ``u_port2``. This run adds a scripted ECO stage on the final
database (``flow/coua_sdi/fix.tcl``, ``make coua_sdi-fix``), whose database
``7_fix.odb`` and GDS are the ones that sign-off, the views and the own
checks read. OpenROAD ran on 6 threads.

2 Causes and fixes
==================

One ``sg13g2_buf_4`` (``place4404``) drives bit 37 of both banks, 0.25 pF
of wire and pins. The driver of every net over its slew or capacitance
limit takes the next size up, which keeps its wires, so the net became an
``sg13g2_buf_8``.

The tree builder left eleven hub registers on branch nets, up to 265 um
from the branch buffer, among them bank 0's ``rd_data[28]`` in the pin
channel, whose branch buffer stands south of the lower bank. Each register
on a net that also feeds leaf buffers and lies over 120 um from the net's
driver moved to the nearest leaf with room::

   fix: u_hub.u_library.u_bank0.rd_data\[28\]$_DFFE_PP_ (150 um) moved from clknet_5_15_0_clk_video_regs to clknet_leaf_53_clk_video_regs

The partition views read hold on the hub's link registers into ``u_port2``
about 50 ps better than flat timing does. Each partition input that a hub
register drives, with a hold slack under 0.06 ns at the fast corner on the
views, got an ``sg13g2_buf_1`` at its pin (8 inputs, all ``u_port2``'s
``lk_w_dn_i``). Inputs from the top's ports were left alone, since
``xb_in`` already spends its budget.

The stage routed 40 nets again in 3.5 minutes, to 0 router and 0 antenna
violations.

3 Results
=========

The table compares sign-off of run 10 with sign-off of this run (``signoff
run signoff/coua_sdi.toml -j 8 --record``), and flat timing of both
(``make coua_sdi-flat``).

================================= ============= =============
Figure                            Run 10        Run 11
================================= ============= =============
Setup WNS, slow (ns)              +0.225        +0.231
Hold WNS, fast (ns)               +0.063        +0.065
Clock pin slew, typical (ps)      184.5         144.2
SRAM input slew, slow (ns)        0.6085        0.5142
Static drop VDD / VSS (%)         0.64 / 0.68   0.64 / 0.68
Flat hold, fast (ns)              -0.006        +0.024
Flat setup, slow (ns)             +0.045        +0.045
Placed cells (with diodes)        24,483        24,491
Verdict                           FAIL          PASS
================================= ============= =============

Sign-off passed every check::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS coua_sdi: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures are the top's row in ``runs/signoff.csv``. The partition's
whole run on its final GDS (run sdi_port-07) passed as well, so both levels
are signed off.

4 Open
======

* Flat timing still finds one budget miss: the outside time of
  ``u_port0``'s ``xb_in`` is 4.292 ns of the 4.0 ns that the partition was
  closed on, because ``u_port0``'s registers stand 0.14 to 0.24 ns before
  those of ``u_port1`` and ``u_port2``. The paths meet setup. The outer
  trunk branches were not balanced again on extracted wires.
* The flat run uses the flow's corner SPEFs, not sign-off's extraction.
