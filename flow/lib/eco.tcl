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

proc route_changes {name {allow_congestion 0}} {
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

  if {$allow_congestion} {
    global_route -end_incremental -allow_congestion
  } else {
    global_route -end_incremental
  }
  detailed_route -output_drc $::build_dir/reports/6_${name}_drc.rpt
}

proc start_changes {{snapshot 1}} {
  remove_fillers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.10
  global_route -start_incremental
  if {$snapshot} {
    snapshot_design
  }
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

# ---- Setup repair on routed wires ------------------------------------------
# With extracted parasitics the repair builds its buffer trees from global
# routes, and a routed net that the incremental route takes from its wires
# can reach only some of its pins (RSZ-0074). So every signal net on a path
# within the margin gives up its wires before the incremental route starts,
# which then routes it afresh.
proc free_critical_wires {margin} {
  set block [ord::get_db_block]
  set freed [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set net [[$point pin] net]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $freed [$db_net getName]]} {
        continue
      }
      dict set freed [$db_net getName] 1
      set wire [$db_net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "setup repair: [dict size $freed] nets on paths within $margin ns give up their wires"
}

# The setup repair can string dozens of single-load rebuffer cells on a path
# that is not critical at the time, and the path then fails on them. Chains
# of four or more are removed before the incremental route starts, since
# its update stops on a removed buffer's pins (GRT-0703), and the nets that
# they joined give up their wires. The snapshot of the pass is taken first.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chain_cells {}
  set chain_nets {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while {1} {
      set output [lindex [lmap iterm [$current getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        break
      }
      set next [[lindex $loads 0] getInst]
      if {![string match rebuffer* [$next getName]]} {
        break
      }
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= 4} {
      foreach cell $chain {
        lappend chain_cells [$cell getName]
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend chain_nets [[$iterm getNet] getName]
          }
        }
      }
    }
  }
  set chain_cells [lsort -unique $chain_cells]
  puts "setup repair: [llength $chain_cells] rebuffer cells in chains of four or more removed"
  if {[llength $chain_cells] == 0} {
    return
  }

  # remove_buffers strips every buffer when it gets no cell
  set cells [get_cells -quiet $chain_cells]
  if {[llength $cells] != [llength $chain_cells]} {
    error "setup repair: [llength $cells] of [llength $chain_cells] chain cells found"
  }
  remove_buffers {*}$cells
  foreach net_name [lsort -unique $chain_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Buffer removal is skipped, since its slew estimate crashed on routed trees
# (stitchTrees, signal 11).
proc repair_setup_routed {args} {
  repair_timing -setup -skip_buffer_removal {*}$args
}
