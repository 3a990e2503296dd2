# ============================================================================
# kit.tcl  Kit views, corners and parasitics for every stage
# ============================================================================

set ::kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Liberty file endings of each corner: standard cells, then SRAMs
set ::corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# ---- Physical views --------------------------------------------------------
proc read_kit_lef {macros} {
  read_lef $::kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $::kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::kit_dir/sg13g2_sram/lef/$macro.lef
  }
}

# ---- Timing views, one scene for each corner -------------------------------
proc read_kit_liberty {corners macros} {
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $::corner_views $corner] cell_end sram_end
    read_liberty -corner $corner $::kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_end.lib
    foreach macro $macros {
      read_liberty -corner $corner $::kit_dir/sg13g2_sram/lib/${macro}_$sram_end.lib
    }
  }
}

# ---- Routing grid and estimated parasitics ---------------------------------
# The platform's tracks miss the cell grid on the lower layers, so Metal1 to
# Metal5 get 0.48 um in x and 0.42 um in y, the pitches of the cell pins.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

proc set_kit_rc {} {
  source $::platform_dir/setRC.tcl
}
