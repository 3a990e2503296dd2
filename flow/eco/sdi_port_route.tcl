# ============================================================================
# sdi_port_route.tcl  Functional ECO of the partition, detailed route
# ============================================================================

source flow/sdi_port/setup.tcl
source flow/lib/parasitics.tcl
set clock_tree_built 1
load_stage $build_dir/6_1_patch.odb $func_sdc
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# ---- Route -----------------------------------------------------------------
detailed_route -output_drc $build_dir/reports/6_patch_drc.rpt
write_db $build_dir/6_2_routed.odb
