# ============================================================================
# extract.tcl  Corner parasitics of the routed top for its ECO round
# ============================================================================

# Extraction drops the detailed router's patches, so this session saves no
# database, only the SPEF of each corner. EXTRACT names the stage.
set stage_input $::env(EXTRACT).odb
source flow/coua_sdi/setup.tcl
source flow/lib/parasitics.tcl

write_corner_parasitics $build_dir/$::env(EXTRACT) $corners
