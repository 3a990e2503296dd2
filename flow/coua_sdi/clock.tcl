# ============================================================================
# clock.tcl  Clock trunk and trees of the top, and repair
# ============================================================================

set stage_input 3_place.odb
source flow/coua_sdi/setup.tcl

set flow_scan_free 1
read_sdc $sdc_file
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Settings --------------------------------------------------------------
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The router lays the trunk's runs on Metal3 (338 to 390 um a buffer), which
# has about a quarter more capacitance than the platform's clock wire, so
# clock wires are estimated with Metal3's figures.
set_wire_rc -clock -layer Metal3

# ---- Partitions off the video net ------------------------------------------
# The partitions get a trunk of their own below, so the tree builder sees the
# hub's sinks alone and never pads the hub's registers to a partition pin.
set video_net [[$block findBTerm clk_video] getNet]
set port_pins {}
foreach index {0 1 2 3} {
  set iterm [[$block findInst u_port$index] findITerm clk_video]
  if {[$iterm getNet] ne $video_net} {
    error "u_port$index/clk_video is not on the clk_video net"
  }
  $iterm disconnect
  lappend port_pins $iterm
}

# ---- Library SRAMs off the video net ---------------------------------------
# The tree builder gives the SRAMs a macro tree of delay buffers of its own.
# They are hung on the register tree's leaves after it instead.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm A_CLK]
    if {[$iterm getNet] eq $video_net} {
      $iterm disconnect
      lappend sram_pins $iterm
    }
  }
}

# ---- Hub trees -------------------------------------------------------------
# clk_video's hub tree and the clk_ahb tree, both inside the hub region.
# Liberty's fanout limit of 8 binds the tree, so leaves take 8 sinks at most.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets

# A small gated tree can end on one buffer with more sinks than the fanout
# limit, so such a buffer's sinks are split by position into groups of 8,
# each behind a buffer of its own.
set split_count 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  if {[llength $sinks] <= 8} continue
  set sinks [lsort -integer -index 0 $sinks]
  for {set first 0} {$first < [llength $sinks]} {incr first 8} {
    set group [lrange $sinks $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group] / double($dbu)}]
    incr split_count
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap sink $group {lindex $sink 2}] -location [list $x $y] \
      -buffer_name clk_split_$split_count -net_name clk_split_$split_count
  }
  puts "[[$driver getInst] getName]: [llength $sinks] sinks split into groups of 8"
}

# ---- Sinks on leaves -------------------------------------------------------
# The builder leaves a sink that it cannot cluster on a branch net, up to
# 265 um from the branch buffer. Each such register gets a leaf buffer of its
# own beside it, and each SRAM joins the nearest leaf with room.
set leaf_count 0
foreach iterm [branch_sinks] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  incr leaf_count
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_leaf_sink_$leaf_count -net_name clknet_leaf_sink_$leaf_count
}
puts "sinks taken off branch nets: $leaf_count"

foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getITermCount] > 8} continue
    set leaf [$driver getInst]
    if {![string match clkbuf_leaf_* [$leaf getName]] || [[$leaf findITerm A] getNet] eq "NULL"} continue
    if {[ungated_root [$leaf findITerm A]] ne "clk_video"} continue
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clk_video leaf with room for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "%s/A_CLK on %s, %.0f um from its buffer" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
set branch_count [llength [branch_sinks]]
puts "sinks on branch nets after the tree: $branch_count"
if {$branch_count > 0} {
  error "$branch_count clock sinks remain on branch nets"
}

# ---- Video trunk -----------------------------------------------------------
# One branch a partition runs in the south channel from a root buffer at the
# clk_video pin to a buffer under the partition's clock pin, with a buffer
# every 400 um at most. Each branch keeps a row of its own.
proc new_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set pin_box [lindex [[lindex [[$block findBTerm clk_video] getBPins] 0] getBoxes] 0]
set root_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set row_h   3.78
set spacing 400.0

set root [new_buffer clk_video_trunk_root sg13g2_buf_16 $root_x $row_h]
[$root findITerm A] connect $video_net
set trunk_net [new_net clk_video_trunk]
[$root findITerm X] connect $trunk_net

set branch_starts {}
foreach iterm $port_pins index {0 1 2 3} {
  set box    [$iterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set row_y  [expr {(2 + $index) * $row_h}]
  set stages [expr {max(1, int(ceil(abs($port_x - $root_x) / $spacing)))}]
  set previous $trunk_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$root_x + ($port_x - $root_x) * $stage / $stages}]
    set buffer [new_buffer clk_video_trunk_${index}_$stage sg13g2_buf_16 $x $row_y]
    [$buffer findITerm A] connect $previous
    if {$stage == 1} {
      lappend branch_starts [$buffer findITerm A]
    }
    set previous [new_net clk_video_trunk_${index}_$stage]
    [$buffer findITerm X] connect $previous
  }
  $iterm connect $previous
  puts [format "trunk to u_port%d: %d buffers over %.0f um" $index $stages [expr {abs($port_x - $root_x)}]]
}

# ---- Balance ---------------------------------------------------------------
# A partition's registers are clocked at its pin plus the insertion delay of
# its slow view. Delay buffers go at the start of each faster branch until
# the four partition pins meet the slowest, then in front of the earlier of
# the hub tree and the trunk until the skew below holds at the slow corner.
set view [open $port_views/${port_cell}_slow.lib]
set text [read $view]
close $view
set first [string first {pin("clk_video")} $text]
if {$first < 0} {
  error "no clk_video pin in $port_views/${port_cell}_slow.lib"
}
set last [string first {pin(} $text [expr {$first + 1}]]
set clock_pin [string range $text $first $last]
# The shortest tree path is the partition's early SRAM branch, which no top
# path meets, so the registers' insertion is the longest path, rise and fall.
set longest [string range $clock_pin [string first max_clock_tree_path $clock_pin] end]
set tree_paths [regexp -all -inline {values\("([0-9.]+)"\)} $longest]
if {[string first max_clock_tree_path $clock_pin] < 0 || [llength $tree_paths] != 4} {
  error "expected a max_clock_tree_path with rise and fall on clk_video in $port_views/${port_cell}_slow.lib"
}
lassign $tree_paths match rise match fall
set port_insertion [expr {($rise + $fall) / 2.0}]
puts [format "partition insertion delay %.3f ns (slow view, longest tree path)" $port_insertion]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# A pad stands beside its loads, so that its own wire is a stub. A pad at the
# pin would drive the branch's whole first run, which extraction reads well
# above the estimate for an sg13g2_buf_2.
set pad_count 0
proc pad {net loads x y} {
  global pad_count
  incr pad_count
  insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name clk_video_pad_$pad_count -net_name clk_video_pad_$pad_count
  estimate_parasitics -placement
}

# The trunk is legalized first, and the pins are measured again after each
# pad, since a pad moves its neighbours' arrivals too.
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

proc slowest_pin {} {
  set times {}
  foreach index {0 1 2 3} {
    lappend times [arrival u_port$index/clk_video]
  }
  return [tcl::mathfunc::max {*}$times]
}

set step 0.08
foreach pass {1 2} {
  foreach index {0 1 2 3} start $branch_starts {
    set load [get_pins [[$start getInst] getName]/A]
    set before [arrival u_port$index/clk_video]
    while {[slowest_pin] - [arrival u_port$index/clk_video] > $step / 2.0 && $pad_count < 40} {
      set last [arrival u_port$index/clk_video]
      lassign [[$start getInst] getLocation] start_x start_y
      pad [get_nets -of_objects $load] $load [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}]
      set step [expr {max(0.02, [arrival u_port$index/clk_video] - $last)}]
    }
    puts [format "pass %d: u_port%d clock pin at %.3f ns, was %.3f" $pass $index [arrival u_port$index/clk_video] $before]
  }
}

set trunk_load [get_pins clk_video_trunk_root/A]
set hub_roots {}
foreach pin [get_pins -of_objects [get_nets [$video_net getName]] -filter "direction == input"] {
  if {[get_full_name $pin] ne "clk_video_trunk_root/A"} {
    lappend hub_roots $pin
  }
}
# Partition registers are clocked about 0.2 ns after the hub's, which the
# top's inputs into a partition (xb_in, io_rx, xp_tx) need for setup. The
# skew is set on the view's longest tree path, about 0.1 ns above the mean.
# At 0.20 io_rx and two link outputs missed their budgets, and at 0.40 the
# outputs to top pins and the bridge's read data missed setup.
set port_skew 0.30
# The hub's pads stand at the middle of the roots that they drive.
set hub_x 0.0
set hub_y 0.0
foreach pin $hub_roots {
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  set hub_x [expr {$hub_x + $x / double([llength $hub_roots])}]
  set hub_y [expr {$hub_y + $y / double([llength $hub_roots])}]
}
puts [format "hub roots: %d, middle at (%.0f, %.0f) um" [llength $hub_roots] [expr {$hub_x / $dbu}] [expr {$hub_y / $dbu}]]
set port_time [expr {[arrival u_port0/clk_video] + $port_insertion - $port_skew}]
puts [format "before balance: hub registers %.3f ns, partition registers %.3f ns less the skew" [hub_mean] $port_time]
set step 0.08
while {abs($port_time - [hub_mean]) > $step / 2.0 && $pad_count < 80} {
  set last [expr {$port_time - [hub_mean]}]
  if {$last > 0} {
    pad [get_nets -of_objects [lindex $hub_roots 0]] $hub_roots [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu)}]
  } else {
    pad [get_nets -of_objects $trunk_load] $trunk_load $root_x [expr {6 * $row_h}]
  }
  set port_time [expr {[arrival u_port0/clk_video] + $port_insertion - $port_skew}]
  set step [expr {max(0.02, abs($last - ($port_time - [hub_mean])))}]
}
puts [format "after balance: hub registers %.3f ns, partition registers %.3f ns, %d delay buffers" \
  [hub_mean] [expr {$port_time + $port_skew}] $pad_count]

# The route stage balances again on global routes, from the same figures.
odb::dbBoolProperty_create $block clock_tree_built 1
odb::dbDoubleProperty_create $block partition_insertion $port_insertion
odb::dbDoubleProperty_create $block partition_skew $port_skew

set_placement_padding -global -left 1 -right 1
detailed_placement

# ---- Repair against the built trees ----------------------------------------
# The port budgets count from the trees' mean arrival, so the SDC is read
# again now that they exist.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03

# The trunk, its delay buffers and the repair buffers join the supplies.
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---- Save ------------------------------------------------------------------
write_db $build_dir/4_clock.odb
write_verilog $build_dir/4_clock.v

# ---- Congestion ------------------------------------------------------------
# As at placement, the overflow comes from a global route whose guides are
# not kept, and timing is reported on placement parasitics.
file mkdir $build_dir/reports
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/4_clock_congestion.rpt
estimate_parasitics -placement

report_stage 4_clock
foreach corner $corners {
  report_clock_latency -clocks clk_video -scenes $corner -include_internal_latency >> $build_dir/reports/4_clock.rpt
  report_clock_latency -clocks clk_ahb -scenes $corner >> $build_dir/reports/4_clock.rpt
}
foreach index {0 1 2 3} {
  puts [format "u_port%d clock pin at %.3f ns" $index [arrival u_port$index/clk_video]]
}
puts [format "hub registers at %.3f ns on average" [hub_mean]]
