# ============================================================================
# sdi_port.toml  Sign-off configuration of the port partition
# ============================================================================

include = "signoff/sdi_port.limits.toml"
design  = "designs/sdi_port.json"

[files]
synth = "build/sdi_port/1_synth.v"
odb   = "build/sdi_port/6_final.odb"
gds   = "build/sdi_port/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---- Modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sdi_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdi_port.shift.sdc"]

# ---- Partition budgets, one set for all four contexts ---------------------
[[timing.port]]
name      = ["xb_*", "lk_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["io_*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["xp_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---- Scan ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ports are tied until then"
