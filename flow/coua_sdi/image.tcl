# ============================================================================
# image.tcl  Layout pictures of the placed and routed top
# ============================================================================

set build_dir build/coua_sdi
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set picture doc/images/coua_sdi_place.png
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}
set stage 3_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $build_dir/$stage.odb

# The display settings take effect only in the GUI. The placed picture
# shows cell and macro outlines alone, since the grid and the pins would hide
# the cells. The routed picture shows the signal wires without the supplies.
if {$stage eq "3_place"} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
} else {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {Metal1 TopMetal1 TopMetal2 TopVia1 TopVia2} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
gui::set_display_controls "Misc/Scale bar" visible true

# Wires are too thin to be drawn over the whole strip, so the routed picture
# shows the hub region between u_port1 and u_port2.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {$stage ne "3_place"} {
  set block [ord::get_db_block]
  set west [ord::dbu_to_microns [[[$block findInst u_port1] getBBox] xMax]]
  set east [ord::dbu_to_microns [[[$block findInst u_port2] getBBox] xMin]]
  set area [list [expr {$west - 20}] 0 [expr {$east + 20}] [ord::dbu_to_microns [$die yMax]]]
}
save_image -area $area -width 1600 $picture
exit
