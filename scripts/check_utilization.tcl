# ============================================================================
# check_utilization.tcl  Partition utilization against its floorplan target
# ============================================================================

# The target is judged on the partition's 6_final stage unless PORT_DB names
# another.

set db_file build/sdi_port/6_final.odb
if {[info exists ::env(PORT_DB)]} {
  set db_file $::env(PORT_DB)
}
if {![file exists $db_file]} {
  puts "UTIL FAIL: missing database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "UTIL FAIL: $db_file holds no block"
  exit 1
}

# ---- Failing demonstration -------------------------------------------------
# UTIL_BROKEN names a copy that gets 2,000 extra scan flops, about 15 points
# of utilization, and must fail.
set broken ""
if {[info exists ::env(UTIL_BROKEN)]} {
  set broken $::env(UTIL_BROKEN)
  set flop [[ord::get_db] findMaster sg13g2_sdfrbp_1]
  if {$flop eq "NULL"} {
    puts "UTIL DEMO FAIL: no master sg13g2_sdfrbp_1 to add"
    exit 1
  }
  set origin [[$block getCoreArea] xMin]
  for {set index 0} {$index < 2000} {incr index} {
    set inst [odb::dbInst_create $block $flop demo_extra_$index]
    $inst setLocation $origin [[$block getCoreArea] yMin]
    $inst setPlacementStatus PLACED
  }
  file mkdir [file dirname $broken]
  write_db $broken
  puts "broken copy $broken: 2000 sg13g2_sdfrbp_1 added"
  set db_file $broken
}

# ---- Targets ---------------------------------------------------------------
# The band is the one that the floorplan check holds the placed partition to.
set target       52.0
set band         4.0
set port_width   1010.0
set port_height  1150.0
set sram_count   3

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc area {box} {
  return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# ---- Outline ---------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
puts [format "outline %.2f x %.2f um (%.0f x %.0f), core %.2f x %.2f um" $width $height \
        $port_width $port_height [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
if {abs($width - $port_width) > 0.005 || abs($height - $port_height) > 0.005} {
  fail [format "outline %.2f x %.2f um, planned %.0f x %.0f" $width $height $port_width $port_height]
}

# ---- Cell areas ------------------------------------------------------------
# Fill and decap are both CORE SPACER in the kit's LEF. Antenna diodes and
# tie cells are standard cells, so they count.
set logic_area   0.0
set diode_area   0.0
set spacer_area  0.0
set sram_area    0.0
set srams        0
set logic_cells  0
set diodes       0
set spacers      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -- [$master getType] {
    BLOCK {
      set box [$inst getBBox]
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies partly outside the core"
      }
      set sram_area [expr {$sram_area + $cell_area}]
      incr srams
    }
    CORE - CORE_TIEHIGH - CORE_TIELOW {
      set logic_area [expr {$logic_area + $cell_area}]
      incr logic_cells
    }
    CORE_ANTENNACELL {
      set diode_area [expr {$diode_area + $cell_area}]
      incr diodes
    }
    CORE_SPACER - CORE_WELLTAP {
      set spacer_area [expr {$spacer_area + $cell_area}]
      incr spacers
    }
    default {
      fail "[$inst getName] of [$master getName] has master type [$master getType], which is not classed"
    }
  }
}
if {$srams != $sram_count} {
  fail "$srams SRAMs, planned $sram_count"
}

# ---- Utilization -----------------------------------------------------------
set core_area [area $core]
set free_area [expr {$core_area - $sram_area}]
if {$free_area <= 0 || $logic_cells == 0} {
  puts "UTIL FAIL: no standard cells or no core area beside the SRAMs in $db_file"
  exit 1
}
set cell_area [expr {$logic_area + $diode_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "cells       %6d  %10.1f um2" $logic_cells $logic_area]
puts [format "diodes      %6d  %10.1f um2" $diodes $diode_area]
puts [format "fill, decap %6d  %10.1f um2 (not counted)" $spacers $spacer_area]
puts [format "SRAMs       %6d  %10.1f um2" $srams $sram_area]
puts [format "core                %10.1f um2, %.1f um2 beside the SRAMs" $core_area $free_area]
puts [format "utilization %.2f%% (target %.0f%% within %.0f points), %.2f%% without diodes" \
        $utilization $target $band [expr {100.0 * $logic_area / $free_area}]]
set utilization_failed [expr {abs($utilization - $target) > $band}]
if {$utilization_failed} {
  fail [format "utilization %.2f%% is more than %.0f points off %.0f%%" $utilization $band $target]
}

# ---- Verdict ---------------------------------------------------------------
if {$broken ne ""} {
  if {$utilization_failed} {
    puts "UTIL DEMO PASS: the copy with extra cells failed on its utilization as it must"
    exit 0
  }
  puts "UTIL DEMO FAIL: the copy with extra cells passed on its utilization"
  exit 1
}
if {$failures} {
  puts "UTIL FAIL: $failures failures in $db_file"
  exit 1
}
puts [format "UTIL PASS: %.2f%% in %s" $utilization $db_file]
