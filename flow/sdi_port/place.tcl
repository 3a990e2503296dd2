# ============================================================================
# place.tcl  sdi_port placement, scan chains and timing repair
# ============================================================================

source flow/sdi_port/setup.tcl
load_stage $build_dir/2_floorplan.odb $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# ABC's buffers go, so that the placer and the resizer buffer for distance.
# The netlist has no clock tree yet.
remove_buffers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The unit regions shape this step only. The resizer stops inside
# timing-driven placement with regions (RSZ-2008), so placement is by wire
# length here, and the regions go before buffering and repair, which then
# work on the placement that they left.
global_placement -density 0.62 -pad_left 1 -pad_right 1
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chains take the partition's own scan ports. Their outputs are tied low
# until now, so each leaves its tie net first.
foreach port [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]] {
  set bterm [$block findBTerm $port]
  $bterm disconnect
}
# The chain length is set as well, since the planner otherwise made three
# chains out of four allowed.
set scan_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*" *]]
set_dft_config -max_chains 4 -clock_mixing no_mix \
  -max_length [expr {($scan_flops + 3) / 4}] \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern  "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_plan -verbose
execute_dft_plan

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer, the scan ports too, so this follows
# the stitching. test_mode is under case analysis, which buffer_ports skips.
buffer_ports -buffer_cell sg13g2_buf_2
insert_buffer -buffer_cell sg13g2_buf_2 -net test_mode \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, both loaded, then a
# legal placement of what repair added.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage 3_place
report_stage 3_place

source flow/lib/image.tcl
save_layout_image $build_dir/3_place.png 800
