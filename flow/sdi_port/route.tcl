# ============================================================================
# route.tcl  sdi_port global and detailed routing
# ============================================================================

source flow/sdi_port/setup.tcl
source flow/sdi_port/xb_hold.tcl

# The port budgets count from the tree's mean arrival, which the SDC only
# takes once the tree is marked built.
set clock_tree_built 1
load_stage $build_dir/4_clock.odb $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# ---- Global route ----------------------------------------------------------
# The global router takes a macro's area as blocked on the top routing layer
# when the layer below is blocked there, which would leave no Metal5 over the
# SRAM stack. TopMetal1 is therefore named as the top layer with no capacity,
# and signals go back to Metal5 at most before detailed routing.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Metal3 keeps 90% of its tracks and Metal5 95%, since every net out of the
# receive FIFOs' pin channel leaves by its east mouth, which overflowed at
# placement's adjustments, and at 85% and 90% once the keep-out's logic
# came in. Metal2 keeps 40% and Metal4 90%, so that the repair's hold
# buffers on the xb_in paths find vertical tracks in the south band.
set_global_routing_layer_adjustment Metal2    0.60
set_global_routing_layer_adjustment Metal3    0.10
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.05
set_global_routing_layer_adjustment TopMetal1 1.00
global_route -allow_congestion
estimate_parasitics -global_routing

# ---- Repair on routed wires ------------------------------------------------
# Routed wires are longer than placement's estimate, so slew, setup and
# hold are repaired again. The repair routes its changed nets one by one and
# may leave overflow, so the first route allows it and the design is then
# routed afresh with none.
repair_design
repair_timing -setup -repair_tns 100
delay_bus_inputs 0.03 0.3
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement
global_connect
# The router's default 50 congestion iterations left one overflowing edge
# under u_fifo_meta's SRAM, so it gets more.
global_route -congestion_iterations 150 -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
save_stage 5_1_grt
report_stage 5_1_grt

# ---- Antennas --------------------------------------------------------------
# A margin of 30% on the ratio covers the detailed router's longer wires.
# Diodes only, since a jumper on a Metal5 net goes up to TopMetal1, which
# the detailed router may not use.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only
check_placement

# ---- Fill and detailed route -----------------------------------------------
# Plain fill only, since the kit's decap cells break M1.b. Fill goes in
# before detailed routing, so that the router sees it.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
# The global router reaches about ten side pins by a stack up to TopMetal1
# in the pin's own gcell. Those guides move down to Metal5, the pins' layer,
# since the detailed router stops on a guide above its top layer.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {"TopMetal1" in [list [[$guide getLayer] getName] [[$guide getViaLayer] getName]]} {
      odb::dbGuide_create $net $metal5 $metal5 [$guide getBox] 0
      odb::dbGuide_destroy $guide
    }
  }
}

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt
check_antennas -report_file $build_dir/reports/5_route_antenna.rpt

# ---- Save ------------------------------------------------------------------
# The database is written before extraction, which drops the router's
# patches.
save_stage 5_route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_route
