# ============================================================================
# image.tcl  Layout picture of the partition ECO, the patch's cells selected
# ============================================================================
# Usage: BUILD_DIR=build/eco/sdi_port QT_QPA_PLATFORM=offscreen
#        openroad -no_init -no_splash -gui flow/eco/image.tcl
# Cell outlines only, with the patch's cells (named eco_*) selected, so that
# the picture shows where the patch placed them. The repairs' own buffers
# are not selected.
read_db $::env(BUILD_DIR)/6_final.odb
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name eco_* -highlight 0
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 1200 doc/images/sdi_port_eco.png
exit
