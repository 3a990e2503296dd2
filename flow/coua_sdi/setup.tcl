# ============================================================================
# setup.tcl  Design, views, corners and parasitics of the subsystem top
# ============================================================================

# ---- Names and paths -------------------------------------------------------
set design     coua_sdi
set build_dir  build/coua_sdi
set port_views build/sdi_port/abstract
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
if {[info exists ::env(PORT_VIEWS)]} {
  set port_views $::env(PORT_VIEWS)
}

set macros    {RM_IHPSG13_1P_256x64_c2_bm_bist}
set port_cell sdi_port
set corners   {slow fast}
set sdc_file  constraints/coua_sdi.func.sdc

source flow/lib/kit.tcl
source flow/lib/report.tcl

# ---- Corners ---------------------------------------------------------------
# Setup is repaired at the slow corner while the fast one is loaded for hold.
# The partitions come as hardened blocks with a timing view per corner.
read_kit_liberty $corners $macros
foreach corner $corners {
  set port_lib $port_views/${port_cell}_$corner.lib
  if {[file exists $port_lib]} {
    read_liberty -corner $corner $port_lib
  } else {
    puts "WARNING: no $port_lib, so paths through the partitions are not timed"
  }
}

# ---- Design ----------------------------------------------------------------
# A stage starts from the netlist or from the database that the one before it
# saved, named by stage_input.
if {[file extension $stage_input] eq ".v"} {
  read_kit_lef $macros
  read_lef $port_views/$port_cell.lef
  read_verilog $build_dir/$stage_input
  link_design $design
} else {
  read_db $build_dir/$stage_input
}

# ---- Parasitics ------------------------------------------------------------
set_kit_rc

# ---- Cells -----------------------------------------------------------------
# Clock gates stay where the RTL put them, and dfrbp_2 has no scan twin.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
