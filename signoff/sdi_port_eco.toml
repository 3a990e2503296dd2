# ============================================================================
# sdi_port_eco.toml  Sign-off configuration of the partition ECO
# ============================================================================

include = "signoff/sdi_port.limits.toml"
design  = "build/eco/designs/sdi_port.json"

[files]
synth = "build/eco/sdi_port/1_synth.v"
odb   = "build/eco/sdi_port/6_final.odb"
gds   = "build/eco/sdi_port/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The hub's library SRAM is not in the partition; the bench, which tests the
# partition where it stands in the top, needs its model.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---- Modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sdi_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdi_port.shift.sdc"]

# ---- Partition budgets, one set for all four contexts ---------------------
# The loosest budget comes first and every named entry after it tightens it.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["xb_*", "lk_*", "xp_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---- Static inputs ---------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["port_id"]
reason = "strap tied at the top to the instance number; it never changes while the clock runs"

# ---- Drop analysis ---------------------------------------------------------
# The top lands on every other pair of the partition's TopMetal1 straps at
# their south ends only, so the partition is fed there and its own straps
# carry the current north (its share of the drop is 2.0%).
[power]
sources.VDD = [
  ["TopMetal1",   38.56, 2.0],
  ["TopMetal1",  139.36, 2.0],
  ["TopMetal1",  240.16, 2.0],
  ["TopMetal1",  340.96, 2.0],
  ["TopMetal1",  441.76, 2.0],
  ["TopMetal1",  542.56, 2.0],
  ["TopMetal1",  643.36, 2.0],
  ["TopMetal1",  744.16, 2.0],
  ["TopMetal1",  844.96, 2.0],
  ["TopMetal1",  945.76, 2.0]
]
sources.VSS = [
  ["TopMetal1",   13.36, 2.0],
  ["TopMetal1",  114.16, 2.0],
  ["TopMetal1",  214.96, 2.0],
  ["TopMetal1",  315.76, 2.0],
  ["TopMetal1",  416.56, 2.0],
  ["TopMetal1",  517.36, 2.0],
  ["TopMetal1",  618.16, 2.0],
  ["TopMetal1",  718.96, 2.0],
  ["TopMetal1",  819.76, 2.0],
  ["TopMetal1",  920.56, 2.0]
]

# ---- Scan ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ports are tied until then"

# ---- Frozen layout ---------------------------------------------------------
# The ECO is made on release 1.0's final partition database. A gate that the
# ECO removes counts against placement and a flop that it adds against
# clock_tree, so each one needs an except entry under the reason below.
[frozen]
start = "build/sdi_port/6_final.odb"
keep  = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# ---- Frozen exceptions, written by flow/eco/frozen_except.py
except = [
  "u_regs.rsp_added*",
  "u_regs.switch_after_a*",
  "u_regs.switch_after_b*",
  "u_regs.switch_enable_a*",
  "u_regs.switch_enable_b*",
  "u_regs.switch_line_a*",
  "u_regs.switch_line_b*",
  "u_regs.switch_on_a*",
  "u_regs.switch_on_b*",
  "u_tx_insert.u_timing.keep_out*",
  "u_tx_insert.u_timing.line_low*",
  "eco_clock_*",
  "_15983_",
  "_20688_",
  "_20768_",
  "_20773_",
  "_21226_",
  "_21231_",
  "_21232_",
  "_21233_",
  "_21236_",
  "_21237_",
  "_21238_",
  "_21239_",
  "_21240_",
  "_21241_",
  "_21242_",
  "_21243_",
  "_21244_",
  "_21339_",
  "_21340_",
  "_22786_",
  "_22787_",
  "_22793_",
  "_22798_",
  "_22799_",
  "_22805_",
  "_22811_",
  "_22812_",
  "_22814_",
  "_22815_",
  "_22816_",
  "_22817_",
  "_22818_",
  "_22819_",
  "_22820_",
  "_22822_",
  "_22823_",
  "_22824_",
  "_22825_",
  "_22826_",
  "_22827_",
  "_22828_",
  "_22829_",
  "_22830_",
  "_23292_",
  "_23293_",
  "_23294_",
  "_23296_",
  "_23297_",
  "_23298_",
  "_23299_",
  "_23300_",
  "_23302_",
  "_23303_",
  "_23304_",
  "_23305_",
  "_23306_",
  "_23307_",
  "_23309_",
  "_23316_",
  "_23317_",
  "_23318_",
  "_23319_",
  "_23320_",
  "_23321_",
  "_23322_",
  "_23323_",
  "_23325_",
  "_23326_",
  "_23328_",
  "_23329_",
  "_23331_",
  "_23332_",
  "_29426_",
  "_29524_",
  "_29525_",
  "_30737_",
  "_31272_",
  "_31681_",
  "place7285",
  "place7286",
  "place7287",
  "place7292",
  "place7333",
  "place7414",
  "place7486",
  "place7495",
  "place8802",
  "sdi_port",
  "sdi_port_1",
  "sdi_port_2",
  "sdi_port_3",
]
reason = "the ECO adds its new registers on free sinks of the clock tree's leaves or on new leaf buffers of its own, and removes the release gates that no longer drive a load"
# ---- End of frozen exceptions

# ---- ECO targets -----------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

# The patched synthesis holds 837 cells in the cones of the changed and
# new registers, new registers included (synthesized_cone_cells of
# build/eco/sdi_port/patch_report.json, written by flow/eco/patch.py). The
# ECO takes release nets where they carry the same logic, and adds what
# synthesis does not model: isolation buffers beside release drivers, new
# clock leaf buffers, the repairs' buffers and antenna diodes. Its added
# cells may exceed the synthesized count by half.
[[goal]]
figure = "cells_added"
max    = 1255

# Release 1.0's slack (setup +0.061 ns slow, hold +0.200 ns slow and
# +0.046 ns fast) may fall by at most 0.030 ns. A rerouted net beside the
# change moves a path by a few picoseconds, and the margin still leaves
# 0.016 ns of fast hold, above the 4 to 6 ps by which flat timing reads hold
# inside a partition worse than the partition's own run.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.0312

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min    = 0.1704

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.0156

# The top's tree is trimmed to release 1.0's partition latency (slow
# 1.8607 ns, fast 0.7834 ns), so the mean arrival stays within 2 ps of it.
[[goal]]
figure = "clock_arrival_clk_video_func_slow_1p08V_125C_ns"
min    = 1.8587
max    = 1.8627

[[goal]]
figure = "clock_arrival_clk_video_func_fast_1p32V_m40C_ns"
min    = 0.7814
max    = 0.7854
