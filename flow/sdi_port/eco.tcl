# ============================================================================
# eco.tcl  sdi_port timing round on extracted wires, and fill
# ============================================================================

source flow/sdi_port/setup.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/sdi_port/drivers.tcl
source flow/sdi_port/xb_hold.tcl
set clock_tree_built 1
load_stage $build_dir/6_2_slew.odb $build_dir/6_2_slew.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
read_corner_parasitics $build_dir/6_2_slew $corners

# ---- Timing round ----------------------------------------------------------
# No repair_design here, since it sizes new buffers on wire load models.
# repair_timing resizes and swaps pins on these paths. Setup is repaired at
# the stated input slew first, with a margin for the hold buffers that
# follow, and then with the sign-off driver, which hold repair uses too,
# with a smaller margin for the final extraction.
free_critical_wires 0.1
snapshot_design
remove_buffer_chains
start_changes 0
repair_setup_routed -setup_margin 0.03 -repair_tns 100
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [lsearch -all -inline -not [all_inputs] [get_ports clk_video]]
repair_setup_routed -setup_margin 0.02 -repair_tns 100
set drivers [path_drivers 0.3 0.05]
puts "path pass: [llength $drivers] drivers"
repair_drivers path $drivers
delay_bus_inputs 0.03 0.3
repair_timing -hold -hold_margin 0.03

# A net that the slew pass rerouted after it had read its drivers can stand
# over its limit here, so the drivers are read again after the timing round
# at the slew pass's margins.
set_max_transition 2.0 [current_design]
set_max_capacitance 0.27 [current_design]
set drivers [slew_drivers]
puts "load pass: [llength $drivers] drivers"
set touched [repair_drivers load $drivers]
puts "load pass: nets touched [llength $touched]: $touched"
route_changes final_timing

# ---- Antennas and fill -----------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -diode_only
check_placement
detailed_route -output_drc $build_dir/reports/6_final_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# The detailed route can break the rule again on a net that it rerouted, so
# the diodes and the route are repeated up to three times while any remains.
set pass 0
while {[check_antennas -report_file $build_dir/reports/6_final_antenna.rpt] > 0 && $pass < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -diode_only
  check_placement
  detailed_route -output_drc $build_dir/reports/6_final_drc.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  incr pass
}

# ---- Save ------------------------------------------------------------------
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
