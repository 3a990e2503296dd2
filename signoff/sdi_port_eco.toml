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
# ECO cells: except and reason are entered here once the ECO's cells are known.

# ---- ECO targets -----------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

# Recorded only until its bound is set with the except list.
[[goal]]
figure = "cells_added"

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
