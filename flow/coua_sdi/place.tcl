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

set scan_enable [[$block findBTerm scan_en] getNet]
foreach {bit flops} $chains {
  # A chain must not end on a synchronizer's first stage.
  if {[string match *sync_stage1* [[lindex $flops end] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }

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
  puts [format "scan chain %d: %d flops, %s" $bit [llength $flops] [clock_port [lindex $flops 0]]]
}

# ---- Port buffers ----------------------------------------------------------
# Every switching top pin gets its own buffer beside it, also where the pin
# only faces a partition pin across the margin. test_mode is under case
# analysis, which buffer_ports skips.
buffer_ports -buffer_cell sg13g2_buf_2
insert_buffer -buffer_cell sg13g2_buf_2 -net test_mode \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# ---- Electrical repair -----------------------------------------------------
# test_mode is under case analysis, which repair leaves alone, so its tree to
# the clock gates and reset synchronizers is built with the pin free.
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
# Setup only, at the slow corner. With ideal clocks the timer takes the
# partitions' clock tree path off their output arcs but never adds it to
# their clock, so their outputs read about 1 ns early, and hold is left to
# the clock stage, which times the built trees.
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
