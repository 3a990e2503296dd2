# ============================================================================
# sdi_port.tcl  Functional ECO of the routed partition, patch and global route
# ============================================================================

source flow/sdi_port/setup.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/eco/start.tcl
set clock_tree_built 1
load_stage $::env(RELEASE_DB) $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# The wires of every net whose pins changed or moved, which the detailed
# router would stop on
proc destroy_changed_wires {} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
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
      incr touched
    }
  }
  return $touched
}

# Release cells and the release nets that meet no new cell are held, so
# that a repair sizes and buffers only the patch.
proc hold_release {hold} {
  foreach inst $::locked {
    $inst setDoNotTouch $hold
  }
  foreach net $::held_nets {
    $net setDoNotTouch $hold
  }
}

proc legalise_patch {} {
  foreach inst $::locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# ---- Patch -----------------------------------------------------------------
# The edits come from flow/eco/patch.py. Each new cell gets a site of room
# on both sides, so that the router reaches its pins among the locked
# release cells.
source $build_dir/patch_remove.tcl
eco_start_changes
source $build_dir/patch_edits.tcl
global_connect
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $::placed_before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1

# ---- Legalise ----------------------------------------------------------------
# Release cells are locked, so only the new cells take free sites.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::placed_before [$inst getName]]} {
    lappend locked $inst
  }
}
legalise_patch

# ---- Repair on placement ---------------------------------------------------
# The copied gates come unsized from synthesis. Setup repair only sizes and
# swaps here, since buffering on these estimates strung long chains of
# rebuffer cells on the read mux's select paths.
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
    lappend held_nets $net
  }
}
hold_release 1
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
# repair_design stops (RSZ-3006) on a port net whose other loads are held
# release buffers. Its message is printed and the repair goes on, since
# sign-off's electrical check judges every net that it leaves.
if {[catch {repair_design} message]} {
  puts "patch: repair_design stopped: $message"
}
repair_timing -setup -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.03
report_worst_slack -max
report_worst_slack -min
hold_release 0
legalise_patch

# ---- Global route ----------------------------------------------------------
puts "patch: nets rerouted [destroy_changed_wires]"
global_route -end_incremental

# ---- Repair on global routes -----------------------------------------------
# Placement estimates read the patch's wires up to 1 ns short of the routed
# extraction, so the patch is repaired again on its global routes.
global_route -start_incremental
estimate_parasitics -global_routing
hold_release 1
report_worst_slack -max
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03
report_worst_slack -max
report_worst_slack -min
hold_release 0
legalise_patch
puts "patch: nets rerouted after the repair [destroy_changed_wires]"
global_route -end_incremental
write_db $build_dir/6_1_patch.odb
