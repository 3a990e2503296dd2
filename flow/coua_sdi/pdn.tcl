# ============================================================================
# pdn.tcl  Power grid of the top on TopMetal1 and TopMetal2
# ============================================================================

set stage_input 2_1_floorplan.odb
source flow/coua_sdi/setup.tcl

set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---- Supply nets -----------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Floorplan figures -----------------------------------------------------
set core   [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set die_w  [microns [[$block getDieArea] xMax]]

# West and east edges of each partition
set ports {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_port$index]
  lappend ports $inst
  set port_west($index) [microns [[$inst getBBox] xMin]]
  set port_east($index) [microns [[$inst getBBox] xMax]]
}
set port_bottom [microns [[[lindex $ports 0] getBBox] yMin]]

# The lowest ends of the partitions' TopMetal1 straps, where the top lands on
# them.
set strap_bottom 1e9
foreach mterm [[[lindex $ports 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        set strap_bottom [expr {min($strap_bottom, [microns [$box yMin]])}]
      }
    }
  }
}
if {$strap_bottom == 1e9} {
  error "the partition has no TopMetal1 supply pins"
}
set strap_bottom [expr {$strap_bottom + $port_bottom}]

# ---- Standard cell grid ----------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# TopMetal2 runs east to west from the south channel to the partitions' north
# edge, 4.8 um wide so that the 5-um spacing of wide TopMetal2 lines never
# applies. The pattern is set so that one pair lies in the south channel and
# the next lands on the south ends of the partitions' straps.
set tm2_width  4.8
set tm2_pitch  25.2
set tm2_offset [expr {$strap_bottom + 1.0 - $tm2_pitch / 2.0 - $core_y}]
set port_top   [microns [[[lindex $ports 0] getBBox] yMax]]
set tm2_count [expr {int(($port_top - $core_y - $tm2_offset - $tm2_pitch / 2.0 - $tm2_width) / $tm2_pitch) + 1}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -offset $tm2_offset -spacing [expr {$tm2_pitch / 2.0 - $tm2_width}] -number_of_straps $tm2_count

# The north channel gets a pair of its own for the TopMetal1 stubs there to
# reach. Its VDD line is centred 3 um above the partitions, clear of their
# strap ends, where a partial overlap would leave no room for a via.
set north_vdd [expr {$port_top + 3.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing 2.0 \
  -pitch [expr {2 * ($tm2_width + 2.0)}] -offset [expr {$north_vdd - $core_y}] -number_of_straps 1

# ---- TopMetal1 straps ------------------------------------------------------
# Offsets of add_pdn_stripe locate a strap's centre line.
set tm1_width 4.0

# The hub region gets VDD and VSS pairs on a 75.6-um pitch, centred on it.
set tm1_pitch 75.6
set hub_west  $port_east(1)
set hub_east  $port_west(2)
set count [expr {int(($hub_east - $hub_west - 2.0 * $tm1_width) / $tm1_pitch) + 1}]
set first [expr {($hub_west + $hub_east) / 2.0 - ($count - 1) * $tm1_pitch / 2.0 - $tm1_pitch / 4.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -spacing [expr {$tm1_pitch / 2.0 - $tm1_width}] \
  -offset [expr {$first - $core_x}] -number_of_straps $count

# Over a partition, TopMetal1 is the partition's own. The top's straps
# continue every other pair of the partition's straps, at the same place and
# net, and the keep-outs below cut them to stubs in the south and north
# channels. A pattern centred on the outline would leave outer straps with no
# partner of the other net.
set port_straps {}
foreach mterm [[[lindex $ports 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box yMax] - [$box yMin] < [[[lindex $ports 0] getMaster] getHeight] / 2} continue
      lappend port_straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $net]
    }
  }
}
set port_straps [lsort -unique -real -index 0 $port_straps]
if {[llength $port_straps] < 4} {
  error "the partition has fewer than four TopMetal1 supply straps"
}
foreach west_strap [lrange $port_straps 0 end-1] east_strap [lrange $port_straps 1 end] {
  if {[lindex $west_strap 1] eq [lindex $east_strap 1]} {
    error "the partition's straps do not alternate between VDD and VSS"
  }
}
set stub_count 0
foreach index {0 1 2 3} {
  set position 0
  foreach strap $port_straps {
    lassign $strap centre net
    if {$position % 4 < 2} {
      add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -nets $net \
        -pitch $tm1_pitch -offset [expr {$port_west($index) + $centre - $core_x}] -number_of_straps 1
      incr stub_count
    }
    incr position
  }
}
puts [format "partition straps: %d, top stubs over the partitions: %d" [llength $port_straps] $stub_count]

# The rows of the margins and of the channels between partitions hold the
# port buffers and antenna diodes. A pair centred in each leaves about 4 um
# to the partitions' outlines.
foreach {west east} [list $core_x $port_west(0) $port_east(0) $port_west(1) \
                       $port_east(2) $port_west(3) $port_east(3) [expr {$die_w - $core_x}]] {
  set centre [expr {($west + $east) / 2.0 - $tm1_width}]
  add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_width \
    -pitch [expr {4 * $tm1_width}] -offset [expr {$centre - $core_x}] -number_of_straps 1
}

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ---- Partitions ------------------------------------------------------------
# Their supply pins are TopMetal1 straps, joined from the top's TopMetal2.
define_pdn_grid -name partitions -macro -cells $port_cell -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ---- Library SRAMs ---------------------------------------------------------
# Their supply pins run on Metal4, parallel to TopMetal1, so Metal5 stripes
# over the two SRAMs alone join them to the straps. A stripe at the height of
# a Metal5 net that crosses the hub from u_port1 to u_port2 moves to the
# nearest free band or is left out, though the floorplan keeps the SRAMs
# above every such pin.
set west_port [lindex $ports 1]
set east_port [lindex $ports 2]
set west_edge [[$west_port getBBox] xMax]
set crossing_pins {}
foreach iterm [$west_port getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2} continue
  set box [$iterm getBBox]
  if {[$box xMax] != $west_edge} continue
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] { set layer [[$shape getTechLayer] getName] }
  }
  if {$layer ne "Metal5"} continue
  foreach other [$net getITerms] {
    if {[$other getInst] eq $east_port} {
      lappend crossing_pins [list [microns [$box yMin]] [microns [$box yMax]]]
      break
    }
  }
}
if {$crossing_pins eq ""} {
  error "no Metal5 net runs from u_port1 to u_port2"
}
set crossing_pins [lsort -real -index 0 $crossing_pins]

set stripe_width 1.6
set clearance    0.84
set free_bands {}
foreach lower [lrange $crossing_pins 0 end-1] upper [lrange $crossing_pins 1 end] {
  set bottom [expr {[lindex $lower 1] + $clearance}]
  set top    [expr {[lindex $upper 0] - $clearance}]
  if {$top - $bottom >= $stripe_width} {
    lappend free_bands [list $bottom $top]
  }
}
set crossing_bottom [lindex $crossing_pins 0 0]
set crossing_top    [lindex $crossing_pins end 1]

# Stripe heights over one SRAM, VDD and VSS in turn every 10 um where no pin
# crosses, and in the free bands where pins do.
proc bank_stripes {bottom top} {
  global free_bands crossing_bottom crossing_top stripe_width clearance
  set stripes {}
  set net VDD
  for {set y [expr {$bottom + 3.0}]} {$y + $stripe_width < $top - 1.0} {set y [expr {$y + 10.0}]} {
    set place $y
    if {$y + $stripe_width > $crossing_bottom - $clearance && $y < $crossing_top + $clearance} {
      set place ""
      foreach band $free_bands {
        lassign $band low high
        if {$high > $y - 5.0 && $low < $y + 5.0 && $low >= $bottom + 1.0 && $high <= $top - 1.0} {
          set place [expr {($low + $high - $stripe_width) / 2.0}]
          break
        }
      }
    }
    if {$place ne "" && ($stripes eq "" || $place > [lindex $stripes end 1] + $stripe_width + 2.0)} {
      lappend stripes [list $net $place]
      set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    }
  }
  return $stripes
}

# VDD! covers the bottom 38.8 um of each SRAM and VDDARRAY! starts 45.5 um
# up, and each needs a VDD stripe. For the mirrored bank they swap ends.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $macros 0]} {
    lappend banks [$inst getName]
  }
}
set bank_index 0
foreach name [lsort $banks] {
  set inst   [$block findInst $name]
  set box    [$inst getBBox]
  set bottom [microns [$box yMin]]
  set top    [microns [$box yMax]]
  set stripes [bank_stripes $bottom $top]
  if {[$inst getOrient] eq "MX"} {
    set logic_zone [list [expr {$top - 38.8}] $top]
    set array_zone [list $bottom [expr {$top - 45.5}]]
  } else {
    set logic_zone [list $bottom [expr {$bottom + 38.8}]]
    set array_zone [list [expr {$bottom + 45.5}] $top]
  }
  foreach zone [list $logic_zone $array_zone] name {VDD! VDDARRAY!} {
    set covered 0
    foreach stripe $stripes {
      lassign $stripe net y
      if {$net eq "VDD" && $y >= [lindex $zone 0] && $y + $stripe_width <= [lindex $zone 1]} {
        set covered 1
      }
    }
    if {!$covered} {
      error "no VDD stripe reaches the $name pins of [$inst getName]"
    }
  }

  set grid bank$bank_index
  define_pdn_grid -name $grid -macro -instances [$inst getName]
  foreach stripe $stripes {
    lassign $stripe net y
    add_pdn_stripe -grid $grid -layer Metal5 -width $stripe_width -nets $net \
      -pitch 100.0 -offset [expr {$y - $bottom}] -number_of_straps 1
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  puts [format "%s: %d Metal5 stripes" [$inst getName] [llength $stripes]]
  incr bank_index
}

# Keep-outs on TopMetal1 over the partitions stop the top's straps at their
# edges. They are removed once the grid is built.
set tm1_layer [[ord::get_db_tech] findLayer TopMetal1]
set keepouts {}
foreach inst $ports {
  set box [$inst getBBox]
  lappend keepouts [odb::dbObstruction_create $block $tm1_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# ---- Supply pins -----------------------------------------------------------
# The top is fed only at its south edge: the two lowest TopMetal2 pairs, in the
# south channel and over the partitions' strap ends, are the block pins.
set feed_top [expr {$strap_bottom + $tm2_pitch}]
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$net get1stBTerm]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getName] ne "TopMetal2"} continue
      if {[microns [$sbox yMax]] > $feed_top} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

# ---- Checks ----------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_floorplan.odb
