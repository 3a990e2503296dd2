# ============================================================================
# eco.tcl  Timing round, antennas and final database of the top
# ============================================================================

set stage_input 6_1_slew.odb
source flow/coua_sdi/setup.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl

set flow_scan_free 1
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set block [ord::get_db_block]
file mkdir $build_dir/reports

# ---- Timing round on extracted wires ---------------------------------------
# The slew pass's routes are read with the corner parasitics of their own
# extraction session. No repair_design here, since it sizes new buffers on
# wire load models, new nets having no extracted wires.
read_corner_parasitics $build_dir/6_1_slew $corners
report_checks -path_delay min -scenes slow -group_path_count 5 -format end > $build_dir/reports/6_eco_before.rpt
report_checks -path_delay min -scenes slow -group_path_count 2 >> $build_dir/reports/6_eco_before.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $build_dir/reports/6_eco_before.rpt

start_changes

# ---- Clock trim ------------------------------------------------------------
# Estimates on placement and on global routes left the far branches early
# once extracted, so the branches and the hub are trimmed here, ahead of the
# timing repair, which then sees the final clocks.
trim_clock

# Setup takes a margin of 0.1 ns for the rerouted nets, and hold 0.045 ns for
# the link into u_port2, which the views read optimistic. Buffer removal is
# skipped because it crashed repair_timing on a rebuilt database.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.045
diodes_to_pins
route_changes timing

# ---- Antennas on the detailed routes ---------------------------------------
# Nets that passed on the global routes can break the rule once routed in
# detail, and routing their diodes can break it on others, so repair and
# route are repeated up to three times.
set round 0
while {[check_antennas -report_file $build_dir/reports/6_antenna_$round.rpt] > 0 && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 5 -diode_only
  check_placement
  detailed_route -output_drc $build_dir/reports/6_antenna_${round}_drc.rpt
}

# ---- Fill ------------------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $build_dir/reports/6_final_antenna.rpt

# ---- Net names -------------------------------------------------------------
# A net that shares its name with an instance cannot stand in the Verilog
# netlist and the SPEF together, so it takes the suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed: $renamed"

# ---- Save ------------------------------------------------------------------
# The database and the DEF for the GDS are written before extraction, which
# drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ---- Parasitics ------------------------------------------------------------
# One SPEF for each corner, capacitance scaled as sign-off extracts.
write_corner_parasitics $build_dir/6_final {slow typ fast}
read_corner_parasitics $build_dir/6_final $corners
report_stage 6_final
