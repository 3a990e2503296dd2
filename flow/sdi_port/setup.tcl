# ============================================================================
# setup.tcl  Settings that every sdi_port stage shares
# ============================================================================

set design    sdi_port
set build_dir $::env(BUILD_DIR)
set func_sdc  constraints/sdi_port.func.sdc
set macros    {RM_IHPSG13_2P_256x32_c2_bm_bist}
set corners   {slow fast}

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl

# Cells that only the RTL may place, and cells with no use in signal repair
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
