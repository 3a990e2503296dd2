# ============================================================================
# fix.tcl  Last repairs on the top's final database
# ============================================================================

set stage_input 6_final.odb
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
read_corner_parasitics $build_dir/6_final $corners

start_changes

# ---- Library SRAM inputs ---------------------------------------------------
# One buffer drives bit 37 of both banks' write data, 0.25 pF, and the
# SRAMs' own limit of 0.595 ns at the slow corner was missed by 13 ps. The
# driver of every net over a limit takes the next size up, which keeps its
# wires.
set upsized 0
foreach driver [slew_drivers] {
  set pin    [sta::find_pin $driver]
  set inst   [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {[string match clk* [$inst getName]]} {
    continue
  }
  if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size] || $size >= 16} {
    error "fix: $driver ($master) cannot be upsized"
  }
  set next [dict get {1 2 2 4 4 8 8 16} $size]
  replace_cell [$pin instance] sg13g2_${kind}_$next
  puts "fix: $driver ($master) now sg13g2_${kind}_$next"
  incr upsized
}

# ---- Registers on a branch net ---------------------------------------------
# The tree builder left a register of bank 0's read data on a branch net,
# 140 um from its buffer and round the bank, at 184 ps of clock slew at the
# typical corner against 150 ps. A register on a net that also feeds leaf
# buffers and lies over 120 um from the net's driver moves to the nearest of
# those leaves with room, where its neighbours in the pin channel are.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || [llength $leaves] == 0} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
    if {$reach < 120} {
      continue
    }
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      set leaf_net [[$leaf findITerm X] getNet]
      if {[llength [$leaf_net getITerms]] > 8} {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "fix: no leaf with room for [[$iterm getInst] getName] on [$net getName]"
    }
    $iterm disconnect
    $iterm connect $best
    puts "fix: [[$iterm getInst] getName] ([format %.0f $reach] um) moved from [$net getName] to [$best getName]"
    incr moved
  }
}

# ---- Hold into the partitions ----------------------------------------------
# Flat timing read hold on the hub's link registers into u_port2 about
# 50 ps worse than the partition views, and 6 ps short. Every partition
# input that a hub register drives, with a hold slack under 0.06 ns at the
# fast corner on the views, gets an sg13g2_buf_1 in front of its pin. Inputs
# from the top's ports are left alone, since xb_in already spends its budget.
sta::redirect_string_begin
report_checks -path_delay min -scenes fast -group_path_count 2000 -format end \
  -to [get_pins -of_objects [get_cells -filter "ref_name == $port_cell" *] -filter "direction == input"]
set text [sta::redirect_string_end]
set delayed 0
foreach line [split $text "\n"] {
  if {![regexp {^\s*(u_port\d/\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> name slack]} {
    continue
  }
  if {$slack >= 0.06} {
    continue
  }
  set pin  [sta::find_pin $name]
  set from ""
  foreach other [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
    set from [get_full_name [get_cells -of_objects $other]]
  }
  if {![string match u_hub.* $from]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box  [[$inst getMaster] findMTerm [$pin port_name]]
  if {$box eq "NULL"} {
    error "fix: no pin $name"
  }
  set bbox [lindex [[lindex [$box getMPins] 0] getGeometry] 0]
  lassign [$inst getLocation] origin_x origin_y
  set x [ord::dbu_to_microns [expr {$origin_x + ([$bbox xMin] + [$bbox xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {$origin_y + ([$bbox yMin] + [$bbox yMax]) / 2}]]
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name hold_fix_$delayed -net_name hold_fix_${delayed}_net
  puts "fix: $name hold $slack ns, hold_fix_$delayed"
  incr delayed
}
puts "fix: $upsized upsized, $moved registers moved, $delayed hold buffers"

route_changes fix

# ---- Antennas and fill -----------------------------------------------------
set round 0
while {[check_antennas -report_file $build_dir/reports/7_antenna_$round.rpt] > 0 && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 5 -diode_only
  check_placement
  detailed_route -output_drc $build_dir/reports/7_antenna_${round}_drc.rpt
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $build_dir/reports/7_fix_antenna.rpt

# ---- Save ------------------------------------------------------------------
write_db $build_dir/7_fix.odb
write_def $build_dir/7_fix.def
write_verilog $build_dir/7_fix.v

# ---- Parasitics ------------------------------------------------------------
# One SPEF for each corner, capacitance scaled as sign-off extracts.
write_corner_parasitics $build_dir/7_fix {slow typ fast}
read_corner_parasitics $build_dir/7_fix $corners
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $build_dir/reports/7_fix.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $build_dir/reports/7_fix.rpt
report_check_types -max_slew -max_capacitance -violators >> $build_dir/reports/7_fix.rpt
report_worst_slack -max >> $build_dir/reports/7_fix.rpt
report_worst_slack -min >> $build_dir/reports/7_fix.rpt
