# ============================================================================
# eco_slew.tcl  sdi_port input slew setup round and long-wire buffers
# ============================================================================

source flow/sdi_port/setup.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/sdi_port/input_slew.tcl
source flow/sdi_port/drivers.tcl
set clock_tree_built 1

# This session reads the data inputs at the stated slew, so that its setup
# round closes the paths that the sign-off driver hides. The last round
# repairs with the sign-off driver.
write_input_slew_sdc $func_sdc $build_dir/6_2_slew.sdc
load_stage $build_dir/6_1_antenna.odb $build_dir/6_2_slew.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
read_corner_parasitics $build_dir/6_1_antenna $corners

# ---- Drivers over their limits ---------------------------------------------
# Single-size gates in the SRAM pin channel drive wires of up to 700 um, so
# each gets an sg13g2_buf_8 beside it, and a buffer or inverter takes the
# next size up. The limits stand at 80% and 90% of the slow corner's for the
# rerouted wires. The clock tree is left as built.
set_max_transition 2.0 [current_design]
set_max_capacitance 0.27 [current_design]
set drivers [slew_drivers]
puts "slew pass: [llength $drivers] drivers"

# ---- Buffers ---------------------------------------------------------------
set block [ord::get_db_block]
free_critical_wires 0.1
snapshot_design
remove_buffer_chains
start_changes 0

# Clock buffers that legalization put far east of their loads are moved back
# here, so that this stage's extraction carries the new clock wires into the
# timing round.
move_clock_buffers 300
move_branch_sinks

# Setup round at the stated input slew
repair_setup_routed -repair_tns 100

repair_drivers slew $drivers
route_changes 2_slew
check_antennas -report_file $build_dir/reports/6_2_slew_antenna.rpt
write_db $build_dir/6_2_slew.odb
