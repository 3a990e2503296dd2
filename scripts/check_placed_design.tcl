# ============================================================================
# check_placed_design.tcl  Macro legality and supply connection after placement
# ============================================================================

# Constraint matching and unconstrained endpoints are judged by the sign-off
# command's early run, which CI runs on the same database.
set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)
set database  $build_dir/$stage.odb
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ---- Macros ----------------------------------------------------------------
set core   [$block getCoreArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macro found"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name origin ([um $x], [um $y]) is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "macros: [llength $macros] checked"

# ---- Supplies --------------------------------------------------------------
# Every supply pin of every instance must sit on a supply net of its kind.
set unconnected 0
set checked 0
foreach inst [$block getInsts] {
  foreach term [[$inst getMaster] getMTerms] {
    set type [$term getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr checked
    set iterm [$inst findITerm [$term getName]]
    set net   [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[$term getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
puts "supplies: $checked supply pins checked"

foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

if {$failures > 0} {
  puts "check_placed_design: $failures failures"
  exit 1
}
puts "check_placed_design: PASS"
