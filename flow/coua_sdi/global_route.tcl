# ============================================================================
# global_route.tcl  Repair, partition diodes and global route of the top
# ============================================================================

set stage_input 4_clock.odb
source flow/coua_sdi/setup.tcl

# The port budgets count from the trees' mean arrival, which the SDC only
# takes once the tree is marked built.
set flow_scan_free 1
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# ---- Settings --------------------------------------------------------------
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---- Repair on global routes -----------------------------------------------
# Slew, setup and hold are repaired on the global routes, and every later
# change is routed incrementally, since a route from scratch takes other ways
# out of the SRAM pin channel.
global_route -allow_congestion
estimate_parasitics -global_routing

# ---- Clock balance on global routes ----------------------------------------
# The hub's tree reads about 0.2 ns slower on global routes than on
# placement's estimate, while the partitions' trunk barely moves. Delay
# buffers go in front of the trunk's root until the partitions' registers
# stand at the clock stage's skew after the hub's again.
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc hub_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_video -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_* [get_property $cell ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set port_insertion [[odb::dbDoubleProperty_find $block partition_insertion] getValue]
set port_skew [[odb::dbDoubleProperty_find $block partition_skew] getValue]
set trunk_root [$block findInst clk_video_trunk_root]
lassign [$trunk_root getLocation] root_x root_y
set pad_count 0
set late [expr {[hub_mean] + $port_skew - [arrival u_port0/clk_video] - $port_insertion}]
puts [format "on global routes the partitions' registers stand %.3f ns before their skew" $late]

# The legalizer must have seen the placement before insert_buffer places a
# buffer, or the buffer's legal position is computed on nothing (SIGFPE).
detailed_placement

# Each branch is first padded at its start, beside its first buffer, until
# its pin stands within 0.03 ns of the slowest, since the branches' long
# runs read differently on global routes than on placement's estimate.
proc slowest_pin {} {
  set times {}
  foreach index {0 1 2 3} {
    lappend times [arrival u_port$index/clk_video]
  }
  return [tcl::mathfunc::max {*}$times]
}

set branch_pads 0
foreach index {0 1 2 3} {
  set start [$block findInst clk_video_trunk_${index}_1]
  lassign [$start getLocation] start_x start_y
  set before [arrival u_port$index/clk_video]
  while {[slowest_pin] - [arrival u_port$index/clk_video] > 0.03 && $branch_pads < 16} {
    incr branch_pads
    global_route -start_incremental
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins clk_video_trunk_${index}_1/A] \
      -location [list [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}]] \
      -buffer_name clk_video_branch_pad_$branch_pads -net_name clk_video_branch_pad_$branch_pads
    global_connect
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }
  puts [format "u_port%d clock pin at %.3f ns on global routes, was %.3f" $index [arrival u_port$index/clk_video] $before]
}
puts "$branch_pads branch pads on global routes"
set late [expr {[hub_mean] + $port_skew - [arrival u_port0/clk_video] - $port_insertion}]

# Partitions that stand late after the branch pads take pads in front of
# the hub's roots instead, at their middle.
set video_net [[$block findBTerm clk_video] getNet]
set trunk_side [$block findInst clk_video_trunk_root]
while {[[$trunk_side findITerm A] getNet] ne $video_net} {
  set trunk_side [[[[$trunk_side findITerm A] getNet] getFirstOutput] getInst]
}
set hub_roots {}
foreach iterm [$video_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_side} {
    lappend hub_roots $iterm
  }
}
set hub_x [expr {round([tcl::mathop::+ {*}[lmap iterm $hub_roots {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $hub_roots]))}]
set hub_y [expr {round([tcl::mathop::+ {*}[lmap iterm $hub_roots {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $hub_roots]))}]
set hub_loads [lmap iterm $hub_roots {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

while {abs($late) > 0.04 && $pad_count < 12} {
  incr pad_count
  global_route -start_incremental
  if {$late > 0} {
    set loads [get_pins clk_video_trunk_root/A]
    set x $root_x
    set y $root_y
  } else {
    set loads $hub_loads
    set x $hub_x
    set y $hub_y
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_video_route_pad_$pad_count -net_name clk_video_route_pad_$pad_count
  global_connect
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set late [expr {[hub_mean] + $port_skew - [arrival u_port0/clk_video] - $port_insertion}]
}
puts [format "%d route pads, the partitions' registers %.3f ns before their skew" $pad_count $late]
foreach index {0 1 2 3} {
  puts [format "u_port%d clock pin at %.3f ns on global routes" $index [arrival u_port$index/clk_video]]
}
puts [format "hub registers at %.3f ns on average, %d sinks on branch nets" [hub_mean] [llength [branch_sinks]]]

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
global_connect
detailed_placement

# The placement stage kept the partition nets across the channels and
# margins from repair with dont_touch, which a diode cannot join, so the
# mark goes once the repair is done.
set port_master [[$block findInst u_port0] getMaster]
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [lsearch -exact [lmap iterm [$net getITerms] {[$iterm getInst] getMaster}] $port_master] >= 0} {
    $net setDoNotTouch 0
  }
}

# ---- Antenna diodes at the partitions --------------------------------------
# The partitions' abstract has no antenna figures, so every partition input
# that leads to a gate inside and every top gate that a partition drives gets
# a diode. They go in after the repair, which would otherwise put buffers
# between a diode and its pin.
source flow/coua_sdi/diodes.tcl
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  global block diode_master diode_count dbu
  incr diode_count
  set inst [odb::dbInst_create $block $diode_master partition_diode_$diode_count]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# A gate within a margin's or channel's width of the partition pin, such as
# a port buffer, gets its diode in front of the pin, where the margin has room.
proc pin_front {iterm port_box} {
  global dbu
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set gap 2.0
  if {[$box xMin] == [$port_box xMin]} {
    return [list [expr {$x - $gap - 1.44}] $y]
  } elseif {[$box xMax] == [$port_box xMax]} {
    return [list [expr {$x + $gap}] $y]
  } elseif {[$box yMin] == [$port_box yMin]} {
    return [list $x [expr {$y - $gap - 3.78}]]
  }
  return [list $x [expr {$y + $gap}]]
}

# The input diode goes on the pin's own net, so that a repeater in front of
# the pin leaves it there, and the repeater's input gets one of its own
# when a partition drives it. Diodes are never taken for gates, or a net
# across a channel would carry a second diode beside the first.
if {![info exists ::env(PORT_NETLIST)]} {
  error "PORT_NETLIST names no partition netlist"
}
set gated [gated_inputs $::env(PORT_NETLIST)]
set near 30.0
set kept_inputs 0
set kept_gates 0
set dropped_tied 0
set dropped_ungated 0
set dropped_diodes 0
set dropped_shared 0
foreach index {0 1 2 3} {
  set port [$block findInst u_port$index]
  set port_box [$port getBBox]
  foreach iterm [$port getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set front [pin_front $iterm $port_box]
    if {[$iterm isInputSignal]} {
      if {[tied $net]} {
        incr dropped_tied
      } elseif {[[$iterm getMTerm] getName] ni $gated} {
        incr dropped_ungated
      } else {
        add_diode $net {*}$front
        incr kept_inputs
      }
      continue
    }

    # One diode in front of the pin serves every gate near it.
    set fronted 0
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $port || ![$sink isInputSignal]} continue
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst getMaster] eq $diode_master} {
        incr dropped_diodes
        continue
      }
      lassign [$inst getLocation] sink_x sink_y
      set sink_x [expr {double($sink_x) / $dbu}]
      set sink_y [expr {double($sink_y) / $dbu}]
      lassign $front front_x front_y
      if {abs($sink_x - $front_x) + abs($sink_y - $front_y) >= $near} {
        add_diode $net $sink_x $sink_y
        incr kept_gates
      } elseif {$fronted} {
        incr dropped_shared
      } else {
        add_diode $net $front_x $front_y
        incr kept_gates
        set fronted 1
      }
    }
  }
}
puts "partition diodes: $diode_count ($kept_inputs at inputs, $kept_gates at driven gates)"
puts "partition diodes left out: $dropped_tied tied inputs, $dropped_ungated inputs without a gate,\
  $dropped_diodes diode loads, $dropped_shared gates sharing a pin's diode"

# Only the diodes may move, so that no hub register is pushed off its place.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getMaster] ne $diode_master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- Global route ----------------------------------------------------------
# The repaired cells and the diodes are routed, and no overflow may remain.
# The router writes its congestion report only when there is overflow, and a
# congested database is kept under another name for the congestion map.
set congestion_report $build_dir/reports/5_1_grt_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  write_db $build_dir/5_1_grt_congested.odb
  error "global route overflows, see $congestion_report"
}
estimate_parasitics -global_routing
report_stage 5_1_grt

# ---- Antennas on the global routes -----------------------------------------
# A margin of 30% on the ratio covers the detailed router's longer wires.
# The diodes are routed incrementally, so the guides that the database keeps
# stay complete.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only
check_placement
global_connect

write_db $build_dir/5_1_grt.odb
