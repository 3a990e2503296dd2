# ============================================================================
# check_top_floorplan.tcl  Floorplan targets of the subsystem top
# ============================================================================

# The targets are judged on the placed top unless TOP_DB names another stage.

set db_file build/coua_sdi/3_place.odb
if {[info exists ::env(TOP_DB)]} {
  set db_file $::env(TOP_DB)
}
if {![file exists $db_file]} {
  puts "FAIL database: $db_file does not exist"
  exit 1
}
read_db $db_file

set block    [ord::get_db_block]
set failures 0

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc result {passed what} {
  if {$passed} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

# ---- Outline ---------------------------------------------------------------
set die   [$block getDieArea]
set die_w [microns [$die dx]]
set die_h [microns [$die dy]]
set aspect [expr {$die_w / $die_h}]
result [expr {$aspect >= 3.5 && $aspect <= 4.6}] \
  [format "outline %.2f x %.2f um, aspect %.2f (about 4:1)" $die_w $die_h $aspect]

# ---- Partitions ------------------------------------------------------------
set ports {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_port$index]
  if {$inst eq "NULL"} {
    result 0 "partition u_port$index exists"
    exit 1
  }
  lappend ports $inst
  set box [$inst getBBox]
  set west($index)  [microns [$box xMin]]
  set east($index)  [microns [$box xMax]]
  set south($index) [microns [$box yMin]]
  result [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "u_port$index fixed in R0 ([$inst getOrient], [$inst getPlacementStatus])"
}

result [expr {$east(0) < $west(1) && $east(1) < $west(2) && $east(2) < $west(3)}] \
  "partitions in order u_port0 to u_port3 from west to east"
result [expr {$south(0) == $south(1) && $south(1) == $south(2) && $south(2) == $south(3)}] \
  "partitions on one row"

foreach {name width} [list \
    "west margin"            [expr {$west(0) - [microns [$die xMin]]}] \
    "channel u_port0-u_port1" [expr {$west(1) - $east(0)}] \
    "channel u_port2-u_port3" [expr {$west(3) - $east(2)}] \
    "east margin"            [expr {[microns [$die xMax]] - $east(3)}] \
    "south channel"          [expr {$south(0) - [microns [$die yMin]]}]] {
  result [expr {$width > 0 && $width <= 30.0}] [format "%s %.2f um (at most 30)" $name $width]
}

# ---- Hub -------------------------------------------------------------------
set hub_west $east(1)
set hub_east $west(2)
set hub_cells 0
set hub_outside 0
foreach inst [$block getInsts] {
  if {![string match u_hub.* [$inst getName]]} continue
  incr hub_cells
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x < $hub_west || $x > $hub_east} {
    incr hub_outside
  }
}
result [expr {$hub_cells > 0 && $hub_outside == 0}] \
  "hub between u_port1 and u_port2 ($hub_cells cells, $hub_outside outside [format %.2f $hub_west] to [format %.2f $hub_east])"

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
result [expr {[llength $banks] == 2}] "two library SRAMs ([join $banks {, }])"
if {[llength $banks] == 2} {
  set lower [$block findInst [lindex $banks 0]]
  set upper [$block findInst [lindex $banks 1]]
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set channel [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  result [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"}] \
    "library SRAMs face each other (bank 0 [$lower getOrient], bank 1 [$upper getOrient])"
  result [expr {$channel >= 55.0 && $channel <= 65.0}] [format "SRAM pin channel %.2f um (60)" $channel]
  result [expr {[microns [$lower_box xMin]] >= $hub_west && [microns [$lower_box xMax]] <= $hub_east
                && [microns [$upper_box xMin]] >= $hub_west && [microns [$upper_box xMax]] <= $hub_east}] \
    "library SRAMs inside the hub region"

  # The expansion bus and the feedthroughs cross the hub below the SRAMs,
  # since over them only Metal5 is free.
  set crossing_top 0
  foreach iterm [[lindex $ports 1] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match xb_* $name] && ![string match ft_* $name]} continue
    set box [$iterm getBBox]
    if {[microns [$box xMax]] != $east(1)} continue
    set crossing_top [expr {max($crossing_top, [$box yMax])}]
  }
  result [expr {$crossing_top > 0 && [$lower_box yMin] >= $crossing_top}] \
    [format "library SRAMs above the crossing pins (lowest SRAM at y %.2f, pins up to y %.2f)" \
       [microns [$lower_box yMin]] [microns $crossing_top]]
  result [expr {[$upper_box yMax] <= [[[lindex $ports 1] getBBox] yMax]}] \
    [format "library SRAMs within the partitions' height (top at y %.2f)" [microns [$upper_box yMax]]]
}

# ---- Pins ------------------------------------------------------------------
# Expected edge of each top pin, and the partition or hub it stands in front of.
proc expected_side {name} {
  if {[regexp {^io_(rx|tx)([0-3])_} $name -> kind index]} { return [list S $index] }
  if {[regexp {^xp_(rx|tx)([0-3])_} $name -> kind index]} { return [list N $index] }
  if {[regexp {^scan_(in|out)\[([0-9]+)\]} $name -> kind bit]} {
    if {$bit < 16} { return [list S [expr {$bit / 4}]] }
    return [list S hub]
  }
  if {$name in {clk_video clk_ahb rst_video_n ahb_hresetn scan_en test_mode}} { return [list S hub] }
  if {[string match ahb_* $name] || [string match house_* $name] || [string match xb_in* $name]} { return [list W {}] }
  if {[string match xb_out* $name] || [string match aud_* $name]} { return [list E {}] }
  return {}
}

set signal_layers {Metal2 Metal3 Metal4 Metal5}
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ ""} [$bterm getName]]
  incr pin_count
  set expected [expected_side $name]
  if {$expected eq ""} {
    lappend pin_faults "$name has no expected edge"
    continue
  }
  lassign $expected side front
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend pin_faults "$name has [llength $bpins] shapes"
    continue
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$layer ni $signal_layers} {
    lappend pin_faults "$name on $layer"
  }
  set actual [expr {[$box yMin] == [$die yMin] ? "S" : [$box yMax] == [$die yMax] ? "N" :
                    [$box xMin] == [$die xMin] ? "W" : [$box xMax] == [$die xMax] ? "E" : "inside"}]
  if {$actual ne $side} {
    lappend pin_faults "$name on edge $actual, expected $side"
    continue
  }
  if {$front eq "hub"} {
    if {$x < $hub_west || $x > $hub_east} {
      lappend pin_faults [format "%s at x %.2f, not in front of the hub" $name $x]
    }
  } elseif {$front ne ""} {
    if {$x < $west($front) || $x > $east($front)} {
      lappend pin_faults [format "%s at x %.2f, not in front of u_port%s" $name $x $front]
    }
  }
}
result [expr {$pin_count > 0 && [llength $pin_faults] == 0}] \
  "$pin_count signal pins on their edges and layers[expr {[llength $pin_faults] ? ": [join [lrange $pin_faults 0 9] {; }]" : ""}]"

# ---- Straight connections --------------------------------------------------
# Each side pin of a partition that faces a neighbour or the die edge meets
# the neighbour's pin, or the top's pin, at the same height and on the same
# layer, with at most a buffer between.
proc side_end {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sdi_port"} { return {} }
  set ibox [$inst getBBox]
  set pbox [$iterm getBBox]
  set name [$inst getName]
  # The edges that face the hub meet its logic, not a pin.
  set west_edge [expr {[$pbox xMin] == [$ibox xMin] && $name ne "u_port2"}]
  set east_edge [expr {[$pbox xMax] == [$ibox xMax] && $name ne "u_port1"}]
  if {!$west_edge && !$east_edge} { return {} }
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] { set layer [[$box getTechLayer] getName] }
  }
  return [list [expr {([$pbox yMin] + [$pbox yMax]) / 2}] $layer]
}

# The partition pins that a net reaches directly or through one buffer
proc reached_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    set end [side_end $iterm]
    if {$end ne ""} {
      lappend ends $end
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf* [$master getName]]} continue
    foreach other [[$iterm getInst] getITerms] {
      if {$other eq $iterm || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
      set next [$other getNet]
      if {$next eq "NULL" || $next eq $net} continue
      foreach far [$next getITerms] {
        set end [side_end $far]
        if {$end ne ""} { lappend ends $end }
      }
    }
  }
  return $ends
}

set straight 0
set crooked {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set ends {}
  foreach iterm [$net getITerms] {
    set end [side_end $iterm]
    if {$end ne ""} { lappend ends $end }
  }
  foreach bterm [$net getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} continue
    set top_end [list [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
    set far_ends [reached_ends $net]
    if {[llength $far_ends] != 1} {
      lappend crooked "[$bterm getName] reaches [llength $far_ends] partition side pins"
      continue
    }
    set ends [list $top_end [lindex $far_ends 0]]
  }
  if {[llength $ends] != 2} continue
  lassign $ends first second
  if {[lindex $first 0] == [lindex $second 0] && [lindex $first 1] eq [lindex $second 1]} {
    incr straight
  } else {
    lappend crooked "[$net getName] ([microns [lindex $first 0]] [lindex $first 1], [microns [lindex $second 0]] [lindex $second 1])"
  }
}
result [expr {$straight > 0 && [llength $crooked] == 0}] \
  "$straight straight side connections[expr {[llength $crooked] ? ", [llength $crooked] crooked: [join [lrange $crooked 0 5] {; }]" : ""}]"

# ---- Routing layers --------------------------------------------------------
set routing [$block getMaxRoutingLayer]
if {$routing > 0} {
  set top_layer [[[ord::get_db_tech] findRoutingLayer $routing] getName]
  result [expr {$top_layer eq "Metal5"}] "signal routing up to $top_layer (Metal5)"
}

# Supply metal: followpins on Metal1, Metal5 only over the library SRAMs,
# TopMetal1 and TopMetal2.
set bank_boxes {}
foreach name $banks {
  lappend bank_boxes [[$block findInst $name] getBBox]
}
set stray {}
set tm2_shapes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result 0 "supply net $net_name exists"
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # Pads that the grid generator adds inside via stacks are no straps.
      if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} continue
      set layer [[$sbox getTechLayer] getName]
      switch -- $layer {
        Metal1 - TopMetal1 {}
        TopMetal2 {
          lappend tm2_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        Metal5 {
          set inside 0
          foreach box $bank_boxes {
            if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
                && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
              set inside 1
            }
          }
          if {!$inside} { lappend stray "$net_name Metal5 outside the SRAMs" }
        }
        default {
          lappend stray "$net_name on $layer"
        }
      }
    }
  }
}
set stray [lsort -unique $stray]
result [expr {[llength $stray] == 0}] "supply layers[expr {[llength $stray] ? ": [join $stray {; }]" : ""}]"

# ---- TopMetal2 spacing -----------------------------------------------------
# Lines wider than 5 um keep 5 um from a neighbour they run beside for over
# 50 um (TM2.bR), straps included.
set close {}
set count [llength $tm2_shapes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $tm2_shapes $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $tm2_shapes $j] bx0 by0 bx1 by1
    set wide [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0)) > [expr {5.0 * 1000}]}]
    if {!$wide} continue
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    if {($run_x > 50000 && $gap_y >= 0 && $gap_y < 5000) || ($run_y > 50000 && $gap_x >= 0 && $gap_x < 5000)} {
      lappend close [format "(%.2f %.2f)" [microns $ax0] [microns $ay0]]
    }
  }
}
result [expr {$count > 0 && [llength $close] == 0}] \
  "TopMetal2 wide-line spacing over $count lines[expr {[llength $close] ? ": [join [lrange $close 0 5] {, }]" : ""}]"

# ---- Supply feed -----------------------------------------------------------
# The top is fed only at its south edge.
set feed_limit [expr {[$die yMin] + 0.1 * [$die dy]}]
foreach net_name {VDD VSS} {
  set bterm [[$block findNet $net_name] get1stBTerm]
  set shapes 0
  set north 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr shapes
        if {[$box yMax] > $feed_limit} { incr north }
      }
    }
  }
  result [expr {$shapes > 0 && $north == 0}] "$net_name fed at the south edge only ($shapes pin shapes, $north further north)"
}

# ---- Verdict ---------------------------------------------------------------
if {$failures} {
  puts "check_top_floorplan: $failures failed"
  exit 1
}
puts "check_top_floorplan: all passed"
