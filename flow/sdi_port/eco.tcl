# ============================================================================
# eco.tcl  sdi_port net names, antennas and timing round
# ============================================================================

source flow/sdi_port/setup.tcl
set clock_tree_built 1
load_stage $build_dir/5_route.odb $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# The feedthrough and mouth buffers and the SRAM clock branch share their
# names with their output nets, which a Verilog netlist and a SPEF cannot
# hold. Each such net takes the suffix _net.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed: $renamed"

# ----------------------------------------------------------------------------
# Antennas on the detailed routes
# ----------------------------------------------------------------------------
# The detailed router's wires broke the rule on 19 nets that passed on the
# global routes. The fill makes way for their diodes and is placed again.
remove_fillers
repair_antennas sg13g2_antennanp -iterations 5 -diode_only
check_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build_dir/reports/6_antenna_drc.rpt
check_antennas -report_file $build_dir/reports/6_antenna_antenna.rpt

# ----------------------------------------------------------------------------
# Timing round on extracted wires
# ----------------------------------------------------------------------------
# Weak gates in the SRAM pin channel drive long wires to the mouth
# repeaters, which only extracted parasitics show. The round reads the
# sign-off extraction of the final database when there is one, and the
# stage's own extraction otherwise.
set signoff_spef build/signoff/sdi_port/parasitics
if {[file exists $signoff_spef/slow_1p08V_125C.spef]} {
  read_spef -corner slow $signoff_spef/slow_1p08V_125C.spef
  read_spef -corner fast $signoff_spef/fast_1p32V_m40C.spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_eco_input.spef
  read_spef $build_dir/6_eco_input.spef
}

# Cells and pins before repair
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# Repair
remove_fillers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
global_route -start_incremental
# No repair_design here. It sizes its new buffers on wire load models, since
# new nets have no extracted wires, and put an sg13g2_buf_1 on 0.23 pF
# (1.2 ns). Upsizing the channel gates mends their slew as well.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03

# Only new and resized cells may move, so every other placed cell is locked
# for legalisation and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} {
    continue
  }
  if {[lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The old wires of every net whose pins changed or moved are destroyed, since
# the detailed router stops on them (DRT-1010).
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    set place [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $placed_before [$inst getName]] || [dict get $placed_before [$inst getName]] ne $place} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco nets rerouted: $touched"

# Route the changes
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt
repair_antennas sg13g2_antennanp -iterations 5 -diode_only
check_placement
detailed_route -output_drc $build_dir/reports/6_final_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas -report_file $build_dir/reports/6_final_antenna.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
# The database and the DEF for the GDS are written before extraction, which
# drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_stage 6_final
