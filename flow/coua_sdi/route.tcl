# ============================================================================
# route.tcl  Antennas, fill and detailed routing of the top
# ============================================================================

set stage_input 5_1_grt.odb
source flow/coua_sdi/setup.tcl

set flow_scan_free 1
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
file mkdir $build_dir/reports

# ---- Fill and detailed route -----------------------------------------------
# Plain fill only, since the kit's decap cells break M1.b. Fill goes in
# before detailed routing, so that the router sees it.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/5_route_antenna.rpt

# ---- Save ------------------------------------------------------------------
# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/5_route.odb
write_verilog $build_dir/5_route.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_route
