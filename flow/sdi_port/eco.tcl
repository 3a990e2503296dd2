# ============================================================================
# eco.tcl  sdi_port changes on the routed database
# ============================================================================

# No change is open, so the routed database passes through unchanged. The
# DEF is written for the GDS stream.
source flow/sdi_port/setup.tcl
read_db $build_dir/5_route.odb
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
