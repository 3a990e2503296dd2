# ============================================================================
# eco.tcl  ECO stage of the top
# ============================================================================

# No change is asked for yet, so the stage passes the routed database on
# unchanged.
set stage_input 5_route.odb
source flow/coua_sdi/setup.tcl

write_db $build_dir/6_eco.odb
