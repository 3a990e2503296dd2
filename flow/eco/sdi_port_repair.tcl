# ============================================================================
# sdi_port_repair.tcl  Functional ECO of the partition, repair on extraction
# ============================================================================
#
# The repairs of the patch session read placement and global-route
# estimates, which put the patch's new wires well short of their routed
# length: the routed patch of the first full ECO read -0.73 ns at the slow
# corner where its global routes had read +0.55 ns. This round reads the
# routed patch's own extraction, as sign-off does, and repairs what it
# shows before the antennas and fill.
#
# Release cells are held (no size or pin change), so the repair sizes the
# patch's cells and buffers nets, release nets too, with new cells in free
# sites. The clock nets are not repaired. The changed nets are then routed
# incrementally as in the patch session.

source flow/sdi_port/setup.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/eco/start.tcl
set clock_tree_built 1
# REPAIR_FROM names the routed stage and its extraction, REPAIR_TO the
# stage that this round writes.
load_stage $build_dir/$::env(REPAIR_FROM).odb $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# ---- Release cells ---------------------------------------------------------
set release [odb::dbDatabase_create]
odb::read_db $release $::env(RELEASE_DB)
set release_cells [dict create]
foreach inst [[[$release getChip] getBlock] getInsts] {
  dict set release_cells [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $release
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_cells $name] && [dict get $release_cells $name] eq [[$inst getMaster] getName]} {
    lappend held $inst
  }
}
puts "repair: [llength $held] release cells held"

# ---- Parasitics ------------------------------------------------------------
# The estimate only names the source that the repair uses for the nets it
# changes; every routed net then takes its extracted values.
estimate_parasitics -placement
read_corner_parasitics $build_dir/$::env(REPAIR_FROM) {slow fast}
report_worst_slack -max
report_worst_slack -min
report_tns

# ---- Repair ------------------------------------------------------------------
# With extracted parasitics, the repair builds its buffer trees from global
# routes, and a routed net has none: the first try stopped on a release net
# whose route reached one of its five pins (RSZ-0074). So every signal net
# on a path within 0.1 ns of its requirement gives up its wires first, and
# the incremental global route that starts next routes them; the repair
# then sizes, swaps pins, buffers, clones and splits loads on them. Clock
# nets and held nets keep their wires. The incremental route starts before
# the repair, so that it follows every edit; a swap of masters without it
# stopped the session (signal 11 in GlobalRouter::addDirtyNet).
set freed [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max 0.1 -sort_by_slack] {
  if {$path eq "NULL" || $path eq ""} {
    continue
  }
  foreach point [get_property $path points] {
    if {$point eq "NULL" || $point eq ""} {
      continue
    }
    set net [[$point pin] net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch] ||
        [dict exists $freed [$db_net getName]]} {
      continue
    }
    dict set freed [$db_net getName] 1
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "repair: [dict size $freed] nets on paths within 0.1 ns give up their wires"

eco_start_changes
foreach inst $held {
  $inst setDoNotTouch 1
}
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap,buffer,clone,split"
repair_timing -hold -hold_margin 0.03
report_worst_slack -max
report_worst_slack -min
report_tns
foreach inst $held {
  $inst setDoNotTouch 0
}

# ---- Route the changes -----------------------------------------------------
# Unchanged cells are locked in legalisation, so only new and resized cells
# move.
route_changes repair
write_db $build_dir/$::env(REPAIR_TO).odb
