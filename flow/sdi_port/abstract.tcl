# ============================================================================
# abstract.tcl  sdi_port LEF abstract and one corner's timing view
# ============================================================================

source flow/sdi_port/setup.tcl
source flow/lib/parasitics.tcl
set view   $::env(VIEW)
set source $::env(SOURCE)
file mkdir $build_dir/abstract

# ---- LEF -------------------------------------------------------------------
if {$view eq "lef"} {
  read_db $source
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
  exit
}

# ---- Timing view of one corner ---------------------------------------------
# The view is written in function mode as sign-off reads it, so scan_en is
# held low here, and without the clock's driver.
read_kit_liberty [list $view] $macros
read_db $source
set flow_views 1
read_sdc $func_sdc
set_kit_rc

# A routed database is extracted, and a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  write_corner_parasitics $build_dir/abstract/extract_$view [list $view]
  read_spef $build_dir/abstract/extract_${view}_$view.spef
} else {
  estimate_parasitics -placement
}

# The clock stage marks its database, and from then on the tree's delay counts.
if {[odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built] ne "NULL"} {
  set_propagated_clock [all_clocks]
}

# The top's trunk reaches every partition's clk_video with a slew of about
# 0.11 ns slow, 0.07 ns typical and 0.05 ns fast (final top database of run
# coua_sdi-11, all four instances within 7 ps). The pin takes that slew in
# place of an ideal edge, which would speed up the partition's own tree and
# let the view read hold at the input registers better than flat timing.
set clock_slew {slow 0.11 typ 0.07 fast 0.05}
set_input_transition [dict get $clock_slew $view] [get_ports clk_video]

# The model counts the clock's source latency in, so it is zero here and the
# top adds its own.
set_clock_latency -source 0 [all_clocks]
# Mean clock arrival at the registers, from the clock pin. The top's last
# ECO stage adds it to the pin's arrival to judge the port budgets, which
# count from that mean.
set early 0.0
set late 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set early [expr {$early + [get_property $pin arrival_min_rise]}]
  set late [expr {$late + [get_property $pin arrival_max_rise]}]
  incr count
}
set latency [open $build_dir/abstract/${design}_$view.latency w]
puts $latency [format "registers %d early %.4f late %.4f" $count [expr {$early / $count}] [expr {$late / $count}]]
close $latency

write_timing_model -scene $view -library_name ${design}_$view -cell_name $design \
  $build_dir/abstract/${design}_$view.lib
