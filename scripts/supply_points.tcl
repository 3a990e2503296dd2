# ============================================================================
# supply_points.tcl  Supply feed points at a design's south edge
# ============================================================================

# One point on every TopMetal1 strap that starts within 10 um of the south
# edge, 2 um from its end.
read_db $::env(DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set south [$die yMin]
set dbu   [$block getDbUnitsPerMicron]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box getDY] > [$box getDX] && [$box yMin] <= $south + 10 * $dbu} {
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) + 2.0}]]
      }
    }
  }
  set points [lsort -real -index 0 -unique $points]
  if {[llength $points] == 0} {
    error "no TopMetal1 strap of $name reaches the south edge"
  }
  puts "sources.$name = \["
  set lines {}
  foreach point $points {
    lassign $point x y
    lappend lines [format {  ["TopMetal1", %8.2f, %.2f]} $x $y]
  }
  puts [join $lines ",\n"]
  puts "\]"
}
