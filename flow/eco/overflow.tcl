# ============================================================================
# overflow.tcl  Fresh global route of the patched partition, for its overflow
# ============================================================================

source flow/sdi_port/setup.tcl
read_kit_liberty $corners $macros
read_db $build_dir/6_1_patch.odb

# The layers and adjustments of the release's global route stage, so that
# the figure compares with that stage's
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2    0.60
set_global_routing_layer_adjustment Metal3    0.15
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.10
set_global_routing_layer_adjustment TopMetal1 1.00
global_route -verbose -congestion_report_file $build_dir/reports/6_overflow_congestion.rpt
