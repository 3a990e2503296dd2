# ============================================================================
# coua_sdi.toml  Sign-off configuration of the subsystem top
# ============================================================================

include = "signoff/coua_sdi.limits.toml"
design  = "designs/coua_sdi.json"

[files]
synth = "build/coua_sdi/1_synth.v"
odb   = "build/coua_sdi/6_final.odb"
gds   = "build/coua_sdi/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "sdi_port"
lef  = "build/sdi_port/abstract/sdi_port.lef"
gds  = "build/sdi_port/6_final.gds"
lib  = { slow = "build/sdi_port/abstract/sdi_port_slow.lib", typical = "build/sdi_port/abstract/sdi_port_typ.lib", fast = "build/sdi_port/abstract/sdi_port_fast.lib" }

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
