# ============================================================================
# sdi_port_antenna.tcl  Functional ECO of the partition, antennas and fill
# ============================================================================

source flow/sdi_port/setup.tcl
source flow/lib/parasitics.tcl
set clock_tree_built 1
load_stage $build_dir/6_2_repaired.odb $func_sdc
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# ---- Antennas --------------------------------------------------------------
# The repair runs in a session of its own. After a detailed route in the
# same session, the next route found no access point on the pins of the
# diodes near the new ones (DRT-1231).
#
# The diode repair names a new diode ANTENNA_ and a count, which meets the
# release's own diodes once the patch has removed some of them and crashes
# the repair. The release diodes carry another name while it runs, and the
# new ones take the ECO's prefix.
set block [ord::get_db_block]
set release_diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    lappend release_diodes [$inst getName]
    $inst rename release_[$inst getName]
  }
}

# Every placed cell is locked while the repair legalises its diodes, so
# that no cell of the release moves.
set pass 0
while {[check_antennas -report_file $build_dir/reports/6_patch_antenna.rpt] > 0 && $pass < 3} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  detailed_route -output_drc $build_dir/reports/6_patch_drc.rpt
  incr pass
}

set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![string match release_* [$inst getName]]} {
    incr added
    $inst rename eco_antenna_$added
  }
}
foreach name $release_diodes {
  [$block findInst release_$name] rename $name
}
puts "antenna diodes added: $added"

# ---- Fill and save ---------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
