# ============================================================================
# place.tcl  sdi_port placement, scan chains and timing repair
# ============================================================================

source flow/sdi_port/setup.tcl
load_stage $build_dir/2_floorplan.odb $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# ---- Netlist clean-up ------------------------------------------------------
# ABC's buffers go, so that the placer and the resizer buffer for distance.
# The netlist has no clock tree yet.
remove_buffers

# ---- Read data registers ---------------------------------------------------
# The SRAM's clock to output leaves about 1 ns of the cycle, so each read
# data register stands just outside the keep-out at its output pin, with the
# gates that feed only its D input. The tie cell of each tied SRAM input
# stands at its pin as well. All are fixed through global placement and
# legalized after.
proc own_fanin {iterm depth} {
  set net [$iterm getNet]
  if {$depth == 0 || $net eq "NULL" || [llength [$net getITerms]] != 2} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[$other isOutputSignal] && ![[$inst getMaster] isBlock]
        && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[own_fanin $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set pin_side 6.0
set pinned {}
set cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*\.u_sram\.)rd_data\[(\d+)\]} $name -> prefix bit]
      && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set cells $prefix,$bit $inst
  }
}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set prefix [string range [$sram getName] 0 end-[string length u_sram]]
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {[regexp {^B_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]
        && [dict exists $cells $prefix,$bit]} {
      set flop [dict get $cells $prefix,$bit]
      set group [concat $flop [own_fanin [$flop findITerm D] 3]]
    } elseif {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 2} {
      set group {}
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          lappend group [$other getInst]
        }
      }
      if {![llength $group]} {
        continue
      }
    } else {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set outward [expr {abs($y - [$box yMax]) < abs($y - [$box yMin]) ? 1 : -1}]
    set height [[[lindex $group 0] getMaster] getHeight]
    set y [expr {$y + $outward * [ord::microns_to_dbu $pin_side] - ($outward < 0 ? $height : 0)}]
    foreach cell $group {
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      lappend pinned $cell
    }
  }
}
puts "cells set at SRAM pins: [llength $pinned]"

# ---- Global placement ------------------------------------------------------
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
foreach cell $pinned {
  $cell setPlacementStatus PLACED
}

# ---- Scan chains -----------------------------------------------------------
# The chains take the partition's own scan ports. Their outputs are tied low
# until now, so each leaves its tie net first.
foreach port [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]] {
  set bterm [$block findBTerm $port]
  $bterm disconnect
}
# The chain length is set as well, since the planner may make fewer chains.
set scan_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*" *]]
set_dft_config -max_chains 4 -clock_mixing no_mix \
  -max_length [expr {($scan_flops + 3) / 4}] \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern  "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_plan -verbose
execute_dft_plan

# ---- Chain ends ------------------------------------------------------------
# The planner can end a chain on a register without a reset, whose scan_out
# is then unknown in function mode until the first clock edge loads it. Such
# a chain gets the reset register nearest its end moved behind its last
# register. Lengths stay as planned, and no chain ends on a synchronizer's
# first stage.
proc reset_driven {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc chain_flops {block bit} {
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set flops {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set flop [$driver getInst]
    if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
      error "scan chain $bit passes [$flop getName], which is no scan flop"
    }
    set flops [linsert $flops 0 $flop]
    set net [[$flop findITerm SCD] getNet]
  }
  return $flops
}

proc usable_end {flop} {
  return [expr {[reset_driven $flop] && ![string match *sync_stage1* [$flop getName]]
                && [llength [[[$flop findITerm Q] getNet] getBTerms]] == 0}]
}

foreach bit {0 1 2 3} {
  set flops [chain_flops $block $bit]
  set last [lindex $flops end]
  if {[usable_end $last]} {
    puts [format "scan chain %d: %d flops, ends on %s" $bit [llength $flops] [$last getName]]
    continue
  }

  lassign [$last getLocation] last_x last_y
  set best -1
  set best_distance 1e18
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set flop [lindex $flops $index]
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
    if {$distance < $best_distance && [usable_end $flop]} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "scan chain $bit has no register with a reset to end on"
  }

  set moved [lindex $flops $best]
  [[lindex $flops [expr {$best + 1}]] findITerm SCD] connect [[$moved findITerm SCD] getNet]
  [$moved findITerm SCD] connect [[$last findITerm Q] getNet]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  $scan_out disconnect
  $scan_out connect [[$moved findITerm Q] getNet]
  puts [format "scan chain %d: %d flops, ends on %s in place of %s, moved %.1f um" \
    $bit [llength [chain_flops $block $bit]] [$moved getName] [$last getName] \
    [ord::dbu_to_microns $best_distance]]
}

# ---- Port buffers ----------------------------------------------------------
# Every port that switches gets a buffer, the scan ports too, so this follows
# the stitching. test_mode is under case analysis, which buffer_ports skips.
buffer_ports -buffer_cell sg13g2_buf_2
insert_buffer -buffer_cell sg13g2_buf_2 -net test_mode \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# xb_out's port buffers are sg13g2_buf_8, since they drive the next
# partition's xb_in across a channel with no room for repeaters, up to
# 0.27 pF of wire over that partition's SRAM stack.
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach port [lsort -dictionary [lmap port [get_ports {xb_out[*]}] {get_full_name $port}]] {
  set driver [[[$block findBTerm $port] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_2"} {
    error "$port is not driven by a port buffer"
  }
  [$driver getInst] swapMaster $strong
  incr upsized
}
puts "xb_out port buffers upsized to sg13g2_buf_8: $upsized"

# The west pins over the SRAM stack have no rows beside them, so their
# buffers would land above or below the stack and their nets would cross
# it upright. Each buffer goes to the column at its pin's height instead,
# and its net runs straight over the SRAMs on Metal5.
set stack_south 1e12
set stack_north 0
set stack_east  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set stack_south [expr {min($stack_south, [$box yMin])}]
    set stack_north [expr {max($stack_north, [$box yMax])}]
    set stack_east  [expr {max($stack_east, [$box xMax])}]
  }
}
set column_x [expr {$stack_east + [ord::microns_to_dbu 6.0]}]
set moved 0
foreach bterm [$block getBTerms] {
  lassign [$bterm getFirstPinLocation] found x y
  if {$x > [ord::microns_to_dbu 1.0] || $y < $stack_south || $y > $stack_north
      || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setLocation $column_x $y
    incr moved
  }
}
puts "port buffers moved to the column: $moved"

# Each feedthrough is a wire from pin to pin in the netlist. It gets one
# buffer in the column at its west pin's height, so that both halves run
# straight on Metal5.
set feedthroughs 0
foreach net [$block getNets] {
  set ports [$net getBTerms]
  if {[llength $ports] != 2 || [llength [$net getITerms]] != 0} {
    continue
  }
  set west_y 0
  foreach port $ports {
    lassign [$port getFirstPinLocation] found x y
    if {$x < [ord::microns_to_dbu 1.0]} {
      set west_y $y
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -location [list [ord::dbu_to_microns $column_x] [ord::dbu_to_microns $west_y]] \
    -buffer_name feedthrough -net_name feedthrough
  incr feedthroughs
}
puts "feedthrough buffers: $feedthroughs"

# ---- Electrical repair -----------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

# ---- Repeaters at the pin channel's mouth ----------------------------------
source flow/sdi_port/channel.tcl
repeat_at_mouth $block SIGNAL sg13g2_buf_4 mouth
global_connect
detailed_placement
estimate_parasitics -placement

# ---- Timing repair ---------------------------------------------------------
# Setup at the slow corner and hold at the fast one, both loaded, then a
# legal placement of what repair added.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# ---- Save ------------------------------------------------------------------
save_stage 3_place
report_stage 3_place

source flow/lib/image.tcl
save_layout_image $build_dir/3_place.png 560
