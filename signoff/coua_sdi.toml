# ============================================================================
# coua_sdi.toml  Sign-off configuration of the subsystem top
# ============================================================================

include = "signoff/coua_sdi.limits.toml"
design  = "designs/coua_sdi.json"

[files]
synth = "build/coua_sdi/1_synth.v"
odb   = "build/coua_sdi/7_fix.odb"
gds   = "build/coua_sdi/7_fix.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "sdi_port"
lef  = "build/sdi_port/abstract/sdi_port.lef"
gds  = "build/sdi_port/6_final.gds"
lib  = { slow = "build/sdi_port/abstract/sdi_port_slow.lib", typical = "build/sdi_port/abstract/sdi_port_typ.lib", fast = "build/sdi_port/abstract/sdi_port_fast.lib" }

# ---- Ports -----------------------------------------------------------------
# Drivers and loads for every port; the locked budgets tighten the delays.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ---- Supply feed -------------------------------------------------------------
# The top is fed only at the south edge, where the I/O ring's supply
# connections are: the south end of every TopMetal1 strap that starts there.
# The points are printed by scripts/supply_points.tcl from the top's database.
[power]
sources.VDD = [
  ["TopMetal1",     6.32, 8.93],
  ["TopMetal1",    58.72, 8.93],
  ["TopMetal1",   159.52, 8.93],
  ["TopMetal1",   260.32, 8.93],
  ["TopMetal1",   361.12, 8.93],
  ["TopMetal1",   461.92, 8.93],
  ["TopMetal1",   562.72, 8.93],
  ["TopMetal1",   663.52, 8.93],
  ["TopMetal1",   764.32, 8.93],
  ["TopMetal1",   865.12, 8.93],
  ["TopMetal1",   965.92, 8.93],
  ["TopMetal1",  1036.44, 8.93],
  ["TopMetal1",  1089.28, 8.93],
  ["TopMetal1",  1190.08, 8.93],
  ["TopMetal1",  1290.88, 8.93],
  ["TopMetal1",  1391.68, 8.93],
  ["TopMetal1",  1492.48, 8.93],
  ["TopMetal1",  1593.28, 8.93],
  ["TopMetal1",  1694.08, 8.93],
  ["TopMetal1",  1794.88, 8.93],
  ["TopMetal1",  1895.68, 8.93],
  ["TopMetal1",  1996.48, 8.93],
  ["TopMetal1",  2068.42, 8.93],
  ["TopMetal1",  2144.02, 8.93],
  ["TopMetal1",  2219.62, 8.93],
  ["TopMetal1",  2295.22, 8.93],
  ["TopMetal1",  2370.82, 8.93],
  ["TopMetal1",  2446.42, 8.93],
  ["TopMetal1",  2522.02, 8.93],
  ["TopMetal1",  2597.62, 8.93],
  ["TopMetal1",  2673.22, 8.93],
  ["TopMetal1",  2748.82, 8.93],
  ["TopMetal1",  2824.42, 8.93],
  ["TopMetal1",  2900.02, 8.93],
  ["TopMetal1",  2975.62, 8.93],
  ["TopMetal1",  3059.68, 8.93],
  ["TopMetal1",  3160.48, 8.93],
  ["TopMetal1",  3261.28, 8.93],
  ["TopMetal1",  3362.08, 8.93],
  ["TopMetal1",  3462.88, 8.93],
  ["TopMetal1",  3563.68, 8.93],
  ["TopMetal1",  3664.48, 8.93],
  ["TopMetal1",  3765.28, 8.93],
  ["TopMetal1",  3866.08, 8.93],
  ["TopMetal1",  3966.88, 8.93],
  ["TopMetal1",  4037.40, 8.93],
  ["TopMetal1",  4090.24, 8.93],
  ["TopMetal1",  4191.04, 8.93],
  ["TopMetal1",  4291.84, 8.93],
  ["TopMetal1",  4392.64, 8.93],
  ["TopMetal1",  4493.44, 8.93],
  ["TopMetal1",  4594.24, 8.93],
  ["TopMetal1",  4695.04, 8.93],
  ["TopMetal1",  4795.84, 8.93],
  ["TopMetal1",  4896.64, 8.93],
  ["TopMetal1",  4997.44, 8.93],
  ["TopMetal1",  5067.72, 8.93]
]
sources.VSS = [
  ["TopMetal1",    14.32, 5.15],
  ["TopMetal1",    33.52, 5.15],
  ["TopMetal1",   134.32, 5.15],
  ["TopMetal1",   235.12, 5.15],
  ["TopMetal1",   335.92, 5.15],
  ["TopMetal1",   436.72, 5.15],
  ["TopMetal1",   537.52, 5.15],
  ["TopMetal1",   638.32, 5.15],
  ["TopMetal1",   739.12, 5.15],
  ["TopMetal1",   839.92, 5.15],
  ["TopMetal1",   940.72, 5.15],
  ["TopMetal1",  1044.44, 5.15],
  ["TopMetal1",  1064.08, 5.15],
  ["TopMetal1",  1164.88, 5.15],
  ["TopMetal1",  1265.68, 5.15],
  ["TopMetal1",  1366.48, 5.15],
  ["TopMetal1",  1467.28, 5.15],
  ["TopMetal1",  1568.08, 5.15],
  ["TopMetal1",  1668.88, 5.15],
  ["TopMetal1",  1769.68, 5.15],
  ["TopMetal1",  1870.48, 5.15],
  ["TopMetal1",  1971.28, 5.15],
  ["TopMetal1",  2106.22, 5.15],
  ["TopMetal1",  2181.82, 5.15],
  ["TopMetal1",  2257.42, 5.15],
  ["TopMetal1",  2333.02, 5.15],
  ["TopMetal1",  2408.62, 5.15],
  ["TopMetal1",  2484.22, 5.15],
  ["TopMetal1",  2559.82, 5.15],
  ["TopMetal1",  2635.42, 5.15],
  ["TopMetal1",  2711.02, 5.15],
  ["TopMetal1",  2786.62, 5.15],
  ["TopMetal1",  2862.22, 5.15],
  ["TopMetal1",  2937.82, 5.15],
  ["TopMetal1",  3013.42, 5.15],
  ["TopMetal1",  3034.48, 5.15],
  ["TopMetal1",  3135.28, 5.15],
  ["TopMetal1",  3236.08, 5.15],
  ["TopMetal1",  3336.88, 5.15],
  ["TopMetal1",  3437.68, 5.15],
  ["TopMetal1",  3538.48, 5.15],
  ["TopMetal1",  3639.28, 5.15],
  ["TopMetal1",  3740.08, 5.15],
  ["TopMetal1",  3840.88, 5.15],
  ["TopMetal1",  3941.68, 5.15],
  ["TopMetal1",  4045.40, 5.15],
  ["TopMetal1",  4065.04, 5.15],
  ["TopMetal1",  4165.84, 5.15],
  ["TopMetal1",  4266.64, 5.15],
  ["TopMetal1",  4367.44, 5.15],
  ["TopMetal1",  4468.24, 5.15],
  ["TopMetal1",  4569.04, 5.15],
  ["TopMetal1",  4669.84, 5.15],
  ["TopMetal1",  4770.64, 5.15],
  ["TopMetal1",  4871.44, 5.15],
  ["TopMetal1",  4972.24, 5.15],
  ["TopMetal1",  5075.72, 5.15]
]

# ---- Hub bench -------------------------------------------------------------
# The scheduler and reset crossing runs stand in a bench of their own around
# the top-level one. Its probes inside the hub (HUB_PROBES) stay out here,
# since the mutant check builds every bench on a flattened netlist that keeps
# no internal names. tb/run.sh runs the bench with them.
[[extra_bench]]
top      = "coua_sdi_hub_tb"
files    = [
  "model/sdi_model_pkg.sv",
  "model/sdi_line_builder.sv",
  "tb/sdi_scoreboard_pkg.sv",
  "tb/sdi_ahb_master.sv",
  "tb/sdi_source.sv",
  "tb/sdi_tx_monitor.sv",
  "tb/sdi_audio_monitor.sv",
  "tb/coua_sdi_tb.sv",
  "tb/coua_sdi_hub_tb.sv"
]
plusargs = ["+test=sched_burst", "+test=reset_capture"]

# ---- Crossings -------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_video_n"]
modes  = ["func"]
reason = "asynchronous video reset: a reset synchronizer into clk_video, and two stages into clk_ahb that sample it as data, so that the AHB half of the bridge enters and leaves reset at clk_ahb edges"

# ahb_hresetn is released synchronously to clk_ahb, as AHB-Lite's HRESETn
# is, and the SDC times it against clk_ahb like every AHB input. It crosses
# only into clk_video, through two stages that sample it as data.
[[crossing]]
scheme = "reset"
from   = ["ahb_hresetn"]
to     = ["u_hub.u_ahb_reset_video.*"]
modes  = ["func"]
reason = "AHB reset sampled by two stages in clk_video, so that the video half of the bridge enters and leaves reset at clk_video edges and its outputs never change between them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hub.u_bridge.request_toggle", "u_hub.u_bridge.ack_toggle"]
reason = "bridge request and acknowledge toggles, one access in flight"

[[crossing]]
scheme = "qualified"
from   = ["u_hub.u_bridge.request_*", "u_hub.u_bridge.ack_rdata*"]
reason = "bridge bundles held stable while their toggle crosses"

# ---- Modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/coua_sdi.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/coua_sdi.shift.sdc"]

# ---- Scan ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ports are tied until then"
