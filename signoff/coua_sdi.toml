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

# ---- Ports -----------------------------------------------------------------
# Drivers and loads for every port; the locked budgets tighten the delays.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ---- Crossings -------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_video_n"]
modes  = ["func"]
reason = "asynchronous video reset, synchronized in the hub into clk_video and into clk_ahb"

[[crossing]]
scheme = "reset"
from   = ["ahb_hresetn"]
modes  = ["func"]
reason = "AHB reset, released with clk_ahb, taken into clk_video by a reset synchronizer for the bridge"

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
