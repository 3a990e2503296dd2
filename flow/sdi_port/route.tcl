# ============================================================================
# route.tcl  sdi_port global and detailed routing
# ============================================================================

source flow/sdi_port/setup.tcl
load_stage $build_dir/4_clock.odb $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The global router takes a macro's area as blocked on the top routing layer
# when the layer below is blocked there, which would leave no Metal5 over the
# SRAM stack. TopMetal1 is therefore named as the top layer with no capacity,
# and signals go back to Metal5 at most before detailed routing.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 1.00
global_route -congestion_report_file $build_dir/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
# Fill cells go in before detailed routing, so that the router sees them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $build_dir/reports/5_route_drc.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage 5_route
report_stage 5_route
