# ============================================================================
# place.tcl  Timing-driven placement, scan chains and repair of the top
# ============================================================================

set stage_input 2_floorplan.odb
source flow/coua_sdi/setup.tcl

set flow_scan_free 1
read_sdc $sdc_file
set_dont_use $dont_use
set block [ord::get_db_block]

# ---- Settings --------------------------------------------------------------
# Signals stay on Metal1 to Metal5. Metal2 carries the cells' pin access, so
# it gets the largest adjustment.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---- Netlist clean-up ------------------------------------------------------
# ABC's buffers go, so that the placer and the resizer buffer for distance.
remove_buffers

# ---- Channel and margin nets -----------------------------------------------
# A net that joins partition pins, or a top pin and partition pins, across a
# 20-um channel or margin keeps its direct wire, since repeaters find no room
# there. Such nets are marked before global placement, whose own repair would
# buffer them, and the port buffers' nets again after buffer_ports.
set port_master [[$block findInst u_port0] getMaster]
set dbu [$block getDbUnitsPerMicron]
proc across_gap {net} {
  global port_master dbu
  if {[$net getBTermCount] > 1 || [$net getITermCount] < 1} {
    return 0
  }
  set xs {}
  set ys {}
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  set ports 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $port_master} {
      incr ports
    } elseif {![string match input* [$inst getName]] || ![$iterm isOutputSignal]} {
      return 0
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$ports == 0 || [llength $xs] < 2} {
    return 0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span < 60 * $dbu}]
}

set facing {}
foreach net [$block getNets] {
  if {[across_gap $net]} {
    $net setDoNotTouch 1
    lappend facing $net
  }
}
puts "nets across a channel or margin, left unbuffered: [llength $facing]"

# ---- Global placement ------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.62 \
  -pad_left 1 -pad_right 1

# ---- Scan chains -----------------------------------------------------------
# Three chains on clk_video (scan_in[16] to scan_in[18]) and one on clk_ahb
# (scan_in[19]), each ordered by location from the south edge, where its pins
# are. A chain never mixes clocks.
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The clock port behind a flop, through any clock gate
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set video_flops {}
set ahb_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  switch -- [clock_port $inst] {
    clk_video { lappend video_flops [list $x $y $inst] }
    clk_ahb   { lappend ahb_flops [list $x $y $inst] }
    default   { error "scan flop [$inst getName] has no clock port behind it" }
  }
}

# Video flops go to three chains by thirds from west to east. Each chain runs
# north in columns 60 um wide, up one column and down the next.
proc chain_order {flops} {
  set column 60000
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set index [expr {$x / $column}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
set video_flops [lsort -integer -index 0 $video_flops]
set third [expr {([llength $video_flops] + 2) / 3}]
set chains [list \
  16 [chain_order [lrange $video_flops 0 [expr {$third - 1}]]] \
  17 [chain_order [lrange $video_flops $third [expr {2 * $third - 1}]]] \
  18 [chain_order [lrange $video_flops [expr {2 * $third}] end]] \
  19 [chain_order $ahb_flops]]

# A flop on a real reset net, where RESET_B is neither tied nor open and
# the flop is no synchronizer stage
proc resets {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [string match *sync* [$inst getName]]} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return 1
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach {bit flops} $chains {
  # Each chain ends on its last flop with a reset, so that scan_out is known
  # from reset in function mode.
  set last [lindex $flops end]
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {[resets [lindex $flops $index]]} {
      set last [lindex $flops $index]
      break
    }
  }
  if {![resets $last]} {
    error "scan chain $bit has no flop with a reset to end on"
  }
  set flops [concat [lsearch -all -inline -exact -not $flops $last] [list $last]]

  set scan_in  [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$bit"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set previous [net_of [$flop findITerm Q]]
  }

  # The output leaves its tie cell for the chain's last flop.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [$tie_net getITermCount] == 1} {
    set tie [[$tie_net get1stITerm] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  $scan_out connect $previous
  puts [format "scan chain %d: %d flops, %s, ends on %s" $bit [llength $flops] [clock_port [lindex $flops 0]] [$last getName]]
}

# ---- Port buffers ----------------------------------------------------------
# Every switching top pin gets its own buffer beside it, also where the pin
# only faces a partition pin across the margin. test_mode is under case
# analysis, which buffer_ports skips.
foreach net $facing {
  if {[$net getBTermCount] > 0} {
    $net setDoNotTouch 0
  }
}
buffer_ports -buffer_cell sg13g2_buf_2
insert_buffer -buffer_cell sg13g2_buf_2 -net test_mode \
  -buffer_name test_mode_buffer -net_name test_mode_buffered
set margin 0
foreach net [$block getNets] {
  if {[$net getBTermCount] == 0 && [across_gap $net]} {
    $net setDoNotTouch 1
    incr margin
  }
}
puts "nets across a channel or margin after the port buffers, left unbuffered: $margin"

# The xb_in port buffers are sg13g2_buf_4, since u_port0's xb_in pins stand
# over its SRAM stack at the end of up to 0.27 pF of pin wire. With
# sg13g2_buf_8 the antenna repair does not converge in the west margin.
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set upsized 0
foreach bterm [$block getBTerms] {
  if {![string match {xb_in*} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_buf_2"} {
      $inst swapMaster $strong
      incr upsized
    }
  }
}
if {$upsized != [llength [get_ports xb_in*]]} {
  error "upsized $upsized xb_in port buffers of [llength [get_ports xb_in*]]"
}
puts "xb_in port buffers upsized to sg13g2_buf_4: $upsized"

# Hold repair before the clock trims would put a delay cell on each xb_in
# port net, which crowds the west margin and costs the bus 0.6 ns of its
# 0.3-ns route budget at the slow corner. The port nets stay untouched, and
# the last ECO stage judges hold there on the trimmed clocks.
foreach bterm [$block getBTerms] {
  if {[string match {xb_in*} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# ---- Electrical repair -----------------------------------------------------
# test_mode is under case analysis, which repair leaves alone, so its tree to
# the clock gates and reset synchronizers is built with the pin free. The
# views' input slew limit puts repeaters on the hub crossing and on the long
# lk_* and ft_* nets.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Flops without a reset have their RESET_B tied high. A tie cell serves up
# to eight neighbours, the fanout limit.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 4.0 -max_fanout 8 $library/$cell/$port
}

detailed_placement

# ---- Timing repair ---------------------------------------------------------
# Setup only, at the slow corner. Hold is left to the clock stage, since
# ideal clocks read the partitions' outputs about 1 ns early.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---- Save ------------------------------------------------------------------
write_db $build_dir/3_place.odb
write_verilog $build_dir/3_place.v

# ---- Congestion ------------------------------------------------------------
# A global route of the saved placement gives the overflow for the run record.
# Its guides are not kept, and timing is reported on placement parasitics.
file mkdir $build_dir/reports
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/3_place_congestion.rpt
estimate_parasitics -placement

report_stage 3_place
