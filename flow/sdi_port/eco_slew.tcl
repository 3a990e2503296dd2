# ============================================================================
# eco_slew.tcl  sdi_port input slew setup round and long-wire buffers
# ============================================================================

source flow/sdi_port/setup.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/sdi_port/input_slew.tcl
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

# ----------------------------------------------------------------------------
# Drivers over their limits
# ----------------------------------------------------------------------------
# Single-size gates in the SRAM pin channel drive wires of up to 700 um, so
# each gets an sg13g2_buf_8 beside it, and a buffer or inverter takes the
# next size up. The limits stand at 80% and 90% of the slow corner's for the
# rerouted wires. The clock tree is left as built.
set_max_transition 2.0 [current_design]
set_max_capacitance 0.27 [current_design]
set drivers [slew_drivers]
puts "slew pass: [llength $drivers] drivers"

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
start_changes

# Setup round at the stated input slew
repair_timing -setup -repair_tns 100

set index 0
set upsized 0
foreach driver $drivers {
  set pin    [sta::find_pin $driver]
  set inst   [sta::sta_to_db_inst [$pin instance]]
  set net    [sta::sta_to_db_net [$pin net]]
  set master [[$inst getMaster] getName]
  if {[$net getSigType] eq "CLOCK" || [string match clk* [$inst getName]]} {
    puts "slew pass: $driver on the clock tree, left as it is"
    continue
  }
  if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
    set next [dict get {1 4 2 4 4 8 8 16 16 16} $size]
    if {$next == $size} {
      puts "slew pass: $driver ($master) at its largest size"
      continue
    }
    replace_cell [$pin instance] sg13g2_${kind}_$next
    puts "slew pass: $driver ($master) now sg13g2_${kind}_$next"
    incr upsized
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [$pin net]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_$index -net_name slew_${index}_net
  puts "slew pass: $driver ($master) buffered by slew_$index"
  incr index
}
puts "slew pass: $index buffers, $upsized cells upsized"
route_changes 2_slew
check_antennas -report_file $build_dir/reports/6_2_slew_antenna.rpt
write_db $build_dir/6_2_slew.odb
