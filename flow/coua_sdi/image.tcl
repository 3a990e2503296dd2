# ============================================================================
# image.tcl  Layout pictures of the placed and routed top
# ============================================================================

# Run as: openroad -no_init -gui flow/coua_sdi/image.tcl, under
# QT_QPA_PLATFORM=offscreen. The display settings take effect only in the GUI.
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

# Cell and macro outlines only: the grid and the pins would hide the cells,
# and below 1600 px the cells are too small to be drawn. The routed picture
# adds the signal wires on Metal2 to Metal5.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {$stage ne "3_place"} {
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 $picture
exit
