# ============================================================================
# clock.tcl  sdi_port clock tree and timing repair on it
# ============================================================================

source flow/sdi_port/setup.tcl
load_stage $build_dir/3_place.odb $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree as well, so leaves take 8 sinks
# at most.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]
odb::dbBoolProperty_create $block clock_tree_built 1

set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair against the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, so the SDC is read
# again now that the tree exists.
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage 4_clock
report_stage 4_clock
report_clock_skew >> $build_dir/reports/4_clock.rpt
