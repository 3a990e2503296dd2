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

source flow/coua_sdi/port_hold.tcl
start_changes

# ---- Drivers over their limits --------------------------------------------
# The driver of every net over its slew or capacitance limit takes the next
# size up, which keeps its wires.
set upsized 0
foreach driver [slew_drivers] {
  set pin    [sta::find_pin $driver]
  set inst   [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {[string match clk* [$inst getName]]} {
    continue
  }

  # Port buffers stay at their size, since the next size up leaves the west
  # margin too congested to route.
  if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} {
    continue
  }

  # A partition output drives its neighbour's inputs across a channel
  # directly, so its slew is the partition's own.
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  # Any other gate, such as a register, gets an sg13g2_buf_8 beside it for
  # all its loads.
  if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
    lassign [$inst getLocation] x y
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slew_fix_$upsized -net_name slew_fix_${upsized}_net
    puts "fix: $driver ($master) drives its loads through slew_fix_$upsized"
    incr upsized
    continue
  }
  if {$size >= 16} {
    puts "fix: $driver ($master) cannot be upsized and stays over its limit"
    continue
  }
  set next [dict get {1 2 2 4 4 8 8 16} $size]
  replace_cell [$pin instance] sg13g2_${kind}_$next
  puts "fix: $driver ($master) now sg13g2_${kind}_$next"
  incr upsized
}

# ---- Library SRAM inputs ---------------------------------------------------
# The library SRAMs allow 0.38 ns of slew on their inputs at the fast
# corner, and a wire to both banks can miss that however strong its driver
# is, since its resistance sets the slew. Every SRAM pin over its limit at
# either corner gets an sg13g2_buf_4 beside it.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set sram_pins {}
foreach line [split $text "\n"] {
  if {![string match "*VIOLATED*" $line] || ![regexp {^\s*(\S+)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    lappend sram_pins $name
  }
}
set sram_index 0
foreach name [lsort -unique $sram_pins] {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] -location [port_pin_location $name] \
    -buffer_name sram_slew_$sram_index -net_name sram_slew_${sram_index}_net
  puts "fix: $name over its slew limit, sram_slew_$sram_index"
  incr sram_index
}

# ---- Clock leaves ----------------------------------------------------------
# Sign-off allows 150 ps of clock slew at the registers at the typical
# corner, which is about 0.19 ns at the slow one. A leaf buffer whose
# registers see over 0.17 ns there drives a long wire, so it moves to the
# centre of its loads. The partitions' clock pins are left alone, since
# moving their trunk pads changes the arrival that their budgets count
# from.
sta::worst_slack -max
set leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $port_cell} {
    continue
  }
  if {[get_property $pin slew_max_rise] <= 0.17} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  lappend leaves [get_full_name [get_cells -of_objects $driver]]
}
foreach name [lsort -unique $leaves] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![clock_buffer $inst]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
      incr loads
    }
  }
  if {$loads > 0} {
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    lappend moved_leaves $inst
    puts "fix: clock leaf $name moved to its $loads loads"
  }
}

# Only the moved buffers are legalized.
if {[info exists moved_leaves]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved_leaves $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ---- Partition clock arrivals ----------------------------------------------
# The views place a partition's registers at its clock pin plus the mean
# latency of the partition alone. Flat timing of the final netlists of both
# levels (flat_clock.tcl) reads them 7 to 33 ps earlier at the slow corner,
# differently in each instance, since the top's clock driver also drives
# the partition's own pin wire. The differences found on this stage's input
# correct the views for the rest of the stage.
proc flat_register_times {corner} {
  set file $::build_dir/6_final_clock_$corner.txt
  if {![file exists $file]} {
    error "fix: no $file"
  }
  set handle [open $file r]
  set times {}
  foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(u_port\d) registers \d+ early ([0-9.]+) late ([0-9.]+)$} $line -> instance early late]} {
      error "fix: unparsed line in $file: $line"
    }
    dict set times $instance [list $early $late]
  }
  close $handle
  if {[dict size $times] != 4} {
    error "fix: $file holds [dict size $times] partitions"
  }
  return $times
}

# The I/O and crosspoint inputs into the partitions meet their setup
# budgets at the slow corner and keep their hold budgets at the fast one
# only within about 25 ps of this lateness of the partitions' registers
# against the hub's mean. Trials at -0.078, -0.130 and -0.162 ns gave
# io_rx_data 2.909, 2.961 and 3.003 ns of its 3.0 ns and hold outside
# -0.010, +0.008 and +0.034 ns. Without expansion bus hold buffers,
# u_port0's xb_in took 3.942 and 3.994 ns of its 4.0 ns at the first two,
# so the target lies between the two bounds.
set port_lateness_target -0.125

sta::worst_slack -max
sta::worst_slack -min
lassign [register_latency slow] slow_early slow_late
lassign [register_latency fast] fast_early fast_late
set flat_slow [flat_register_times slow]
set flat_fast [flat_register_times fast]
foreach index {0 1 2 3} {
  set clock_pin [get_pins u_port$index/clk_video]
  set late_error [expr {[lindex [dict get $flat_slow u_port$index] 1] - ([get_property $clock_pin arrival_max_rise] + $slow_late)}]
  set early_error [expr {[lindex [dict get $flat_fast u_port$index] 0] - ([get_property $clock_pin arrival_min_rise] + $fast_early)}]
  set ::port_latency_error($index) [list $early_error $late_error]
  set ::port_register_offset($index) [expr {$slow_late + $late_error - $port_lateness_target}]
  puts [format "fix: u_port%d registers in flat timing %+.3f ns late (slow), %+.3f ns early (fast) against the views" \
    $index $late_error $early_error]
}

# ---- Clock trim ------------------------------------------------------------
# Pads of the timing round are measured on their own extraction now. The
# partitions are trimmed to within 8 ps, since the windows above are narrow.
puts [format "fix: partitions %.3f ns off the hub's mean plus skew before the trim" [port_lateness]]
trim_clock 0.008
puts "fix: [llength [branch_sinks]] clock sinks on branch nets"

# ---- Hold on the expansion bus inputs --------------------------------------
# The xb_in port nets were kept from hold repair until the clocks were
# trimmed. Flat timing reads hold at u_port0's xb_in pins about 0.05 ns
# worse than the views, so a pin with under 0.09 ns of hold slack on the
# views gets an sg13g2_buf_1 on its port net, ahead of the port buffer,
# which alone can drive the partition's pin wire.
sta::worst_slack -min
set bus_short {}
foreach pin [get_pins u_port0/xb_in*] {
  if {[get_property $pin slack_min] < 0.09} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lappend bus_short [get_full_name [get_cells -of_objects $driver]]
  }
}
set bus_index 0
foreach name $bus_short {
  set port_buffer [$block findInst $name]
  [[$port_buffer findITerm A] getNet] setDoNotTouch 0
  lassign [$port_buffer getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $name/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name bus_hold_$bus_index -net_name bus_hold_${bus_index}_net
  incr bus_index
}
puts "fix: [llength $bus_short] xb_in pins of u_port0 delayed for hold"

# ---- Setup and hold --------------------------------------------------------
# Routing the timing round's changes takes setup back from the bridge's read
# data, so both are repaired once more, without buffer removal. The nets into
# u_port0's xb_in pins are kept from hold repair. Their setup outside and
# their hold are set by the clock trim, and a hold buffer there would cost
# the setup that the budget has left, while the buffers crowd the west
# margin beside the port buffers (87 of them left 57 shorts in a trial).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
set bus_nets {}
foreach pin [get_pins u_port0/xb_in*] {
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend bus_nets $net
  }
}
repair_timing -hold -hold_margin 0.045
foreach net $bus_nets {
  $net setDoNotTouch 0
}
puts "fix: [llength $bus_nets] xb_in nets of u_port0 kept from hold repair"

# ---- Slow edges on near-critical paths -------------------------------------
# Routing this stage's changes can lengthen a long hub net by a fifth, and
# a single-strength gate with a slow edge then loses far more than the
# wire. Every such gate on a path within 0.5 ns of setup takes the next
# size, or an sg13g2_buf_4 beside it where the library has none.
set strengthened {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 3000 -endpoint_path_count 1 -slack_max 0.5] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
    if {[get_property $pin slew_max] < 0.8} continue
    lappend strengthened [get_full_name $pin]
  }
}
set sized 0
set buffered 0
foreach name [lsort -unique $strengthened] {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(sg13g2_\w+)_1$} $master -> base]} continue
  if {[llength [get_lib_cells -quiet */${base}_2]]} {
    replace_cell $cell ${base}_2
    puts "fix: [get_full_name $cell] ($master) now ${base}_2"
    incr sized
    continue
  }
  set inst [sta::sta_to_db_inst [sta::find_instance [get_full_name $cell]]]
  lassign [$inst getLocation] x y
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name edge_fix_$buffered -net_name edge_fix_${buffered}_net
  puts "fix: $name ($master) drives its loads through edge_fix_$buffered"
  incr buffered
}
puts "fix: $sized slow single-strength gates sized up, $buffered buffered"

# ---- Hold into the partitions ----------------------------------------------
# Every partition input driven by a hub register with under 0.06 ns of hold
# slack on the views gets an sg13g2_buf_1 at its pin, since flat timing reads
# that hold about 50 ps worse. Top port inputs are left alone because xb_in
# already spends its budget.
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

# ---- Diodes at buffered partition outputs ----------------------------------
# A partition output that now drives a buffer of the top, such as a budget
# buffer at the pin, gets a diode of its own beside the pin, since the one
# that stood there went on with the receiving partition's net.
proc diodes_at_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  foreach index {0 1 2 3} {
    foreach iterm [[$block findInst u_port$index] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      set gates 0
      set diodes 0
      foreach other [$net getITerms] {
        set cell [[$other getInst] getMaster]
        if {[$cell isBlock] || ![$other isInputSignal]} continue
        if {[$cell getName] eq "sg13g2_antennanp"} {
          incr diodes
        } else {
          incr gates
        }
      }
      if {$gates == 0 || $diodes > 0} continue
      lassign [$iterm getAvgXY] found x y
      set diode [odb::dbInst_create $block $master partition_diode_out_$added]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr added
    }
  }
  puts "fix: diodes added at partition outputs: $added"
}

# ---- Hold outside the partitions -------------------------------------------
# Each partition's budgets count from the mean clock arrival at its own
# registers, and the hub's link registers can take their clock after it at
# the fast corner, so link bits can reach a pin before the budget allows.
# Such a bit gets a delay cell at the pin in each round while its hold
# outside stays under 0.08 ns, the smallest that covers the shortfall among
# those that keep its setup outside 0.25 ns under its budget. Buffers
# alone took six rounds and 855 cells on the link outputs, whose routes in
# the channels then did not converge.
# The views read hold outside up to 0.074 ns better than flat timing
# (integration notes, section 4.5), so the target keeps that margin, and
# they read setup outside on the I/O and crosspoint inputs up to 0.1 ns
# better, so those bits, which the clock trim has placed, get no buffer.
set budget_delayed 0
for {set round 1} {$round <= 8} {incr round} {
  set added [delay_short_bits $round 0.08 0.25]
  incr budget_delayed $added
  if {$added == 0} break
}
puts "fix: $upsized upsized, $delayed hold buffers, $budget_delayed budget buffers"
diodes_to_pins
diodes_at_outputs

# With the keep-out's partition views the stage put 1,042 budget buffers at
# the pins, and their incremental global route overflowed in the channels
# (GRT-0232), so it may leave overflow for the detailed router to resolve.
route_changes fix 1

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
