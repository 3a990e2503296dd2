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

# The north channel gets a pair of its own that the TopMetal1 stubs there can
# reach.
set core_top    [microns [$core yMax]]
set north_start [expr {($port_top + $core_top) / 2.0 - $tm2_width - 1.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing 2.0 \
  -pitch [expr {2 * ($tm2_width + 2.0)}] -offset [expr {$north_start - $core_y}] -number_of_straps 1

# TopMetal1 runs south to north on a 75.6-um pitch in the hub region. Over
# the partitions TopMetal1 is theirs: the top's straps there are cut back to
# stubs in the south and north channels, which tie those channels' rows to
# TopMetal2. The margins and the channels between partitions get no strap of
# the pattern, so the grid generator's channel repair puts one pair in each.
set tm1_width 4.0
set tm1_pitch 75.6
set regions [list $port_west(0) $port_east(0) $port_west(1) $port_east(1) \
                  $port_east(1) $port_west(2) \
                  $port_west(2) $port_east(2) $port_west(3) $port_east(3)]
foreach {west east} $regions {
  set count [expr {int(($east - $west - 2.0 * $tm1_width) / $tm1_pitch) + 1}]
  set start [expr {($west + $east) / 2.0 - ($count - 1) * $tm1_pitch / 2.0 - $tm1_pitch / 4.0 - $tm1_width / 2.0}]
  add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -spacing [expr {$tm1_pitch / 2.0 - $tm1_width}] \
    -offset [expr {$start - $core_x}] -number_of_straps $count
}

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ---- Partitions ------------------------------------------------------------
# Their supply pins are TopMetal1 straps, joined from the top's TopMetal2.
define_pdn_grid -name partitions -macro -cells $port_cell -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ---- Library SRAMs ---------------------------------------------------------
# Their supply pins run south to north on Metal4, parallel to TopMetal1, so
# Metal5 stripes over the two SRAMs alone join them to the TopMetal1 straps.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $macros 0]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
set lower_bank [lindex $banks 0]
set upper_bank [lindex $banks 1]

# The lower bank lies below every bus that crosses the hub, so its stripes
# alternate on a 20-um pitch over its whole height.
define_pdn_grid -name lower_bank -macro -instances $lower_bank
add_pdn_stripe -grid lower_bank -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid lower_bank -layers {Metal4 Metal5}
add_pdn_connect -grid lower_bank -layers {Metal5 TopMetal1}

# The expansion bus and the feedthroughs cross from u_port1 to u_port2 on
# Metal5, the upper bank's top part included, so its stripes stay below the
# lowest crossing track. Its VDD! pins cover the bottom 38.8 um and its
# VDDARRAY! pins start 45.5 um up, which the last stripe reaches.
set crossing_bottom 1e9
foreach mterm [[[lindex $ports 1] getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "Metal5" && [$box xMin] == 0} {
        set crossing_bottom [expr {min($crossing_bottom, [microns [$box yMin]])}]
      }
    }
  }
}
set crossing_bottom [expr {$crossing_bottom + $port_bottom}]
set upper_bottom [microns [[[$block findInst $upper_bank] getBBox] yMin]]
set array_stripe [expr {$crossing_bottom - $upper_bottom - 1.0 - 2.0}]
if {$array_stripe < 45.5} {
  error [format "the lowest crossing track at y %.2f leaves no stripe over the upper bank's VDDARRAY! pins" $crossing_bottom]
}
define_pdn_grid -name upper_bank -macro -instances $upper_bank
foreach {net offset} [list VDD 3.0 VSS 13.0 VDD 23.0 VSS 33.0 VDD $array_stripe] {
  add_pdn_stripe -grid upper_bank -layer Metal5 -width 2.0 -nets $net \
    -pitch 100.0 -offset $offset -number_of_straps 1
}
add_pdn_connect -grid upper_bank -layers {Metal4 Metal5}
add_pdn_connect -grid upper_bank -layers {Metal5 TopMetal1}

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
