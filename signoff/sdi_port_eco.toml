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
  "u_regs.switch_after_a*",
  "u_regs.switch_after_b*",
  "u_regs.switch_enable_a*",
  "u_regs.switch_enable_b*",
  "u_regs.switch_line_a*",
  "u_regs.switch_line_b*",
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
  "_21243_",
  "_21244_",
  "_21338_",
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
  "_22818_",
  "_22819_",
  "_22825_",
  "_22826_",
  "_22827_",
  "_22828_",
  "_22829_",
  "_22830_",
  "_27247_",
  "_27248_",
  "_27249_",
  "_27251_",
  "_27252_",
  "_27257_",
  "_27258_",
  "_27274_",
  "_27275_",
  "_27276_",
  "_27303_",
  "_27304_",
  "_27306_",
  "_27307_",
  "_27309_",
  "_27310_",
  "_27311_",
  "_27318_",
  "_27319_",
  "_27333_",
  "_27334_",
  "_27335_",
  "_27361_",
  "_27362_",
  "_27375_",
  "_27379_",
  "_27380_",
  "_27384_",
  "_27385_",
  "_27386_",
  "_27387_",
  "_27388_",
  "_27405_",
  "_27406_",
  "_27408_",
  "_27410_",
  "_27414_",
  "_27415_",
  "_27416_",
  "_27417_",
  "_27418_",
  "_27445_",
  "_27446_",
  "_27447_",
  "_27463_",
  "_27467_",
  "_27468_",
  "_27474_",
  "_27475_",
  "_27476_",
  "_27477_",
  "_27478_",
  "_27512_",
  "_27513_",
  "_27542_",
  "_27543_",
  "_27559_",
  "_27562_",
  "_27563_",
  "_27565_",
  "_27566_",
  "_27567_",
  "_27568_",
  "_27569_",
  "_27570_",
  "_27600_",
  "_27601_",
  "_27744_",
  "_27749_",
  "_27750_",
  "_27751_",
  "_27752_",
  "_27753_",
  "_27770_",
  "_27771_",
  "_27773_",
  "_27775_",
  "_27780_",
  "_27781_",
  "_27782_",
  "_27783_",
  "_27784_",
  "_27814_",
  "_27815_",
  "_27828_",
  "_27829_",
  "_27834_",
  "_27851_",
  "_27852_",
  "_27853_",
  "_27854_",
  "_27855_",
  "_27884_",
  "_27885_",
  "_27886_",
  "_27898_",
  "_27899_",
  "_27904_",
  "_27905_",
  "_27907_",
  "_27908_",
  "_27911_",
  "_27914_",
  "_27915_",
  "_27916_",
  "_27917_",
  "_27918_",
  "_27919_",
  "_27931_",
  "_27932_",
  "_27937_",
  "_27938_",
  "_27940_",
  "_27941_",
  "_27944_",
  "_27947_",
  "_27948_",
  "_27949_",
  "_27950_",
  "_27951_",
  "_27952_",
  "_27964_",
  "_27965_",
  "_27968_",
  "_27973_",
  "_27976_",
  "_27979_",
  "_27980_",
  "_27981_",
  "_27982_",
  "_27983_",
  "_27984_",
  "_27989_",
  "_27990_",
  "_27992_",
  "_27994_",
  "_27999_",
  "_28000_",
  "_28001_",
  "_28006_",
  "_28018_",
  "_28019_",
  "_28020_",
  "_28021_",
  "_28033_",
  "_28034_",
  "_28039_",
  "_28040_",
  "_28042_",
  "_28043_",
  "_28051_",
  "_28053_",
  "_28054_",
  "_28055_",
  "_28056_",
  "_28068_",
  "_28069_",
  "_28081_",
  "_28084_",
  "_28085_",
  "_28086_",
  "_28089_",
  "_28090_",
  "_28091_",
  "_28092_",
  "_29426_",
  "_29524_",
  "_29525_",
  "_30736_",
  "_30737_",
  "_31213_",
  "_31214_",
  "_31272_",
  "place7285",
  "place7286",
  "place7287",
  "place7292",
  "place7333",
  "place7335",
  "place7336",
  "place7337",
  "place7414",
  "place7446",
  "place7447",
  "place7448",
  "place7486",
  "place7495",
  "place7497",
  "place7498",
  "place7500",
  "place7501",
  "place7502",
  "place7503",
  "place8329",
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
