# ============================================================================
# sdi_port.tcl  Functional ECO of the routed partition, patch and global route
# ============================================================================

source flow/sdi_port/setup.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
set clock_tree_built 1
load_stage $::env(RELEASE_DB) $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# ---- Patch -----------------------------------------------------------------
# The edits come from flow/eco/patch.py. Each new cell gets a site of room
# on both sides, so that the router reaches its pins among the locked
# release cells.
source $build_dir/patch_remove.tcl
start_changes
source $build_dir/patch_edits.tcl
global_connect
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $::placed_before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1

# ---- Legalise and global route ---------------------------------------------
# Release cells are locked, so only the new cells take free sites.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::placed_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ---- Repair of the new logic -----------------------------------------------
# The copied gates come unsized from synthesis. Release cells and nets are
# held, so the repair sizes and buffers only the patch, on placement
# estimates of its wires.
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $::pins_before [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set touches_new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $::placed_before [[$iterm getInst] getName]]} {
      set touches_new 1
      break
    }
  }
  if {!$touches_new} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst $locked {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
# Setup repair only sizes and swaps, since buffering here strings long
# chains of rebuffer cells on the read mux's select paths.
repair_design
repair_timing -setup -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.03
report_worst_slack -max
report_worst_slack -min
foreach inst $locked {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set touched {}
foreach net [$block getNets] {
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::placed_before [$inst getName]] ||
        [dict get $::placed_before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $::pins_before [$net getName]] || [dict get $::pins_before [$net getName]] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched [$net getName]
  }
}
puts "patch: nets rerouted [llength $touched]"
global_route -end_incremental
write_db $build_dir/6_1_patch.odb
