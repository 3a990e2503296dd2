# ============================================================================
# extract.tcl  sdi_port extraction of a routed stage
# ============================================================================

source flow/sdi_port/setup.tcl
source flow/lib/parasitics.tcl
set stage $::env(STAGE)
set clock_tree_built 1
load_stage $build_dir/$stage.odb $func_sdc
set_propagated_clock [all_clocks]

write_corner_parasitics $build_dir/$stage {slow typ fast}
read_corner_parasitics $build_dir/$stage $corners
report_stage $stage
