# ============================================================================
# eco.tcl  Incremental passes on a routed database
# ============================================================================

# ---- Changed nets ----------------------------------------------------------
# Each pass records cells and pins first. Only new and resized cells may move
# in legalisation, and the old wires of every net whose pins changed or moved
# are destroyed, since the detailed router stops on them (DRT-1010).

proc snapshot_design {} {
  set block [ord::get_db_block]
  set ::placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::pins_before [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set ::pins_before [$net getName] [lsort $pins]
  }
}

proc route_changes {name} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::placed_before $inst_name]} {
      continue
    }
    if {[lindex [dict get $::placed_before $inst_name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched 0
  foreach net [$block getNets] {
    set net_name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      set place [list [[$inst getMaster] getName] [$inst getLocation]]
      if {![dict exists $::placed_before [$inst getName]] || [dict get $::placed_before [$inst getName]] ne $place} {
        set moved 1
      }
    }
    if {$moved || ![dict exists $::pins_before $net_name] || [dict get $::pins_before $net_name] ne [lsort $pins]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "$name: nets rerouted $touched"

  global_route -end_incremental
  detailed_route -output_drc $::build_dir/reports/6_${name}_drc.rpt
}

proc start_changes {} {
  remove_fillers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.10
  global_route -start_incremental
  snapshot_design
}

# ---- Slew and load misses --------------------------------------------------
# The driver of every net that misses its slew or capacitance limit at the
# slow corner, as the limits stand in the session
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes slow
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    regexp {^\s*(\S+)} $line -> name
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "slew pass: unread line '$line'"
    }
    set net [$pin net]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name $driver]
    }
  }
  return [lsort -unique $drivers]
}
