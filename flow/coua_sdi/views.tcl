# ============================================================================
# views.tcl  Hand-off LEF, timing views and SDC of the top
# ============================================================================

set design     coua_sdi
set build_dir  $::env(BUILD_DIR)
set port_views $::env(PORT_VIEWS)
# One view a session, since with several corners loaded every view gets the
# slow corner's clock to output.
set view       $::env(VIEW)
set source     $build_dir/7_fix.odb
set view_dir   $build_dir/views
set macros     {RM_IHPSG13_1P_256x64_c2_bm_bist}
file mkdir $view_dir

source flow/lib/kit.tcl

# ---- LEF -------------------------------------------------------------------
if {$view eq "lef"} {
  read_db $source
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# ---- SDC of one mode -------------------------------------------------------
# The mode's constraints as the timer holds them on the final layout, with
# the trees propagated and the port budgets resolved against them.
if {$view in {func shift}} {
  read_kit_liberty slow $macros
  read_liberty -corner slow $port_views/sdi_port_slow.lib
  read_db $source
  set clock_tree_built 1
  read_sdc constraints/$design.$view.sdc
  write_sdc -no_timestamp $view_dir/$design.$view.sdc
  exit
}

# ---- Timing view of one corner ---------------------------------------------
# Function mode, scan_en held low, without the drivers of the inputs.
read_kit_liberty [list $view] $macros
read_liberty -corner $view $port_views/sdi_port_$view.lib
read_db $source
set flow_views 1
set clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef $build_dir/7_fix_$view.spef

# The model counts the clock's source latency in, so it is zero here and the
# next level adds its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view -library_name ${design}_$view -cell_name $design \
  $view_dir/${design}_$view.lib
