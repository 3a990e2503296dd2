# ============================================================================
# slew.tcl  Slew and clock leaf pass on the routed top
# ============================================================================

set stage_input 5_route.odb
source flow/coua_sdi/setup.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl

set flow_scan_free 1
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
file mkdir $build_dir/reports
read_corner_parasitics $build_dir/5_route $corners

start_changes

# ---- Slew pass -------------------------------------------------------------
# Each driver over its limit gets an sg13g2_buf_8 beside it, and a buffer or
# inverter takes the next size up, the port buffers aside, whose next size
# breaks hold on xb_in. The limits stand at 80% and 90% of the slow corner's
# for the wires routed anew.
set_max_transition 2.0 [current_design]
set_max_capacitance 0.27 [current_design]

# The SRAM inputs allow 0.595 ns, and rerouting can add to it, so the
# drivers of those over 0.50 ns join the list.
set drivers [slew_drivers]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= 0.50} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    lappend drivers [get_full_name $driver]
  }
}
set buffered 0
set upsized 0
foreach driver [lsort -unique $drivers] {
  set pin    [sta::find_pin $driver]
  set inst   [sta::sta_to_db_inst [$pin instance]]
  set net    [sta::sta_to_db_net [$pin net]]
  set master [[$inst getMaster] getName]
  if {[$net getSigType] eq "CLOCK"} continue
  if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} continue

  # A buffer for a partition or SRAM output would stand at the macro's
  # origin, so none is added.
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
    set next [dict get {1 4 2 4 4 8 8 16 16 16} $size]
    if {$next != $size} {
      replace_cell [$pin instance] sg13g2_${kind}_$next
      incr upsized
    }
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [$pin net]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_$buffered -net_name slew_${buffered}_net
  incr buffered
}
puts "slew pass: $buffered buffers, $upsized cells upsized"

# Clock leaves whose sinks see more than 0.18 ns of slew at the slow corner
# become sg13g2_buf_16, since the typical corner's limit of 0.15 ns lies near
# 0.20 ns there.
set leaves {}
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 0.18} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    lappend leaves [get_full_name [get_cells -of_objects $driver]]
  }
}
foreach leaf [lsort -unique $leaves] {
  set master [get_property [get_cells $leaf] ref_name]
  if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size] && $size < 16} {
    replace_cell [get_cells $leaf] sg13g2_buf_16
    puts "clock leaf $leaf: $master to sg13g2_buf_16"
  }
}

route_changes slew
write_db $build_dir/6_1_slew.odb
