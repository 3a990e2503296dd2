# ============================================================================
# clock.tcl  Clock trees of the top and repair against them
# ============================================================================

set stage_input 3_place.odb
source flow/coua_sdi/setup.tcl

set flow_scan_free 1
read_sdc $sdc_file
set_dont_use $dont_use
set block [ord::get_db_block]

# ---- Settings --------------------------------------------------------------
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---- Trees -----------------------------------------------------------------
# The video tree starts at the pin in front of the hub, so its trunk runs west
# and east in the south channel to the partitions' clock pins, which sit at
# the middle of their south edges. Liberty's fanout limit of 8 binds the tree,
# so leaves take 8 sinks at most.
#
# The tree builder puts the partitions, SRAMs and clock gates on a macro tree
# of their own and pads the register tree to its latency. The partition's
# views must come from its clocked stage: an unclocked view's 10 pF clock pin
# made the macro tree so slow that the padding took 2,930 delay buffers and
# legalization failed.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets

odb::dbBoolProperty_create $block clock_tree_built 1

set_placement_padding -global -left 1 -right 1
detailed_placement

# ---- Repair against the built trees ----------------------------------------
# The port budgets count from the trees' mean arrival, so the SDC is read
# again now that they exist.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---- Save ------------------------------------------------------------------
write_db $build_dir/4_clock.odb
write_verilog $build_dir/4_clock.v
report_stage 4_clock
report_clock_skew >> $build_dir/reports/4_clock.rpt
