# ============================================================================
# antenna.tcl  sdi_port net names and antennas on the detailed routes
# ============================================================================

source flow/sdi_port/setup.tcl
set clock_tree_built 1
load_stage $build_dir/5_route.odb $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# ---- Net names -------------------------------------------------------------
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

# ---- Antennas --------------------------------------------------------------
# Nets that passed on the global routes can break the rule once routed in
# detail. The fill makes way for their diodes and is placed again.
remove_fillers
repair_antennas sg13g2_antennanp -iterations 5 -diode_only
check_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build_dir/reports/6_1_antenna_drc.rpt
check_antennas -report_file $build_dir/reports/6_1_antenna_antenna.rpt
write_db $build_dir/6_1_antenna.odb
