# ============================================================================
# start.tcl  Start of an incremental pass of the partition ECO
# ============================================================================
#
# As start_changes of flow/lib/eco.tcl, with lower global-route
# adjustments. The release's adjustments (0.65 on Metal2, 0.15 on Metal3
# and Metal4, 0.10 on Metal5) leave the incremental router little room
# beside the routed release nets, and it detoured the patch's nets: on one
# patched database the guides of the nets to route were 2.09 times their
# half-perimeter, and a release net that gained one load grew from 511 um
# to 1,372 um. With the adjustments below the guides were 1.84 times, that
# net 728 um, and the routed patch read -1.08 ns in place of -2.16 ns at
# the slow corner (runs/sdi_port_eco-01-keep-out.rst, trials 18 and 19).
proc eco_start_changes {} {
  remove_fillers
  set_global_routing_layer_adjustment Metal2 0.30
  set_global_routing_layer_adjustment Metal3 0.10
  set_global_routing_layer_adjustment Metal4 0.05
  set_global_routing_layer_adjustment Metal5 0.05
  global_route -start_incremental
  snapshot_design
}
