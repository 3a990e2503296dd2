# ============================================================================
# handoff_sdc.tcl  Standalone SDC of one level and mode
# ============================================================================

# LEVEL, MODE, SOURCE (the final database), SPEF and PORT_LIB (with CORNER
# in place of the corner) and OUT come from flow/handoff.mk. All three
# corners are loaded, so that each reference pin is the register nearest
# the mean arrival at every corner together.
set level    $::env(LEVEL)
set mode     $::env(MODE)
set source   $::env(SOURCE)
set spef     $::env(SPEF)
set out      $::env(OUT)
set corners  {slow typ fast}

source flow/lib/kit.tcl

proc fail {message} {
  puts "HANDOFF SDC FAIL $message"
  exit 1
}

# ---- Views -----------------------------------------------------------------
switch -- $level {
  sdi_port {
    set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
  }
  coua_sdi {
    set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
  }
  default {
    fail "unknown level $level"
  }
}
read_kit_liberty $corners $macros
if {$level eq "coua_sdi"} {
  foreach corner $corners {
    read_liberty -corner $corner [string map [list CORNER $corner] $::env(PORT_LIB)]
  }
}

# ---- Layout ----------------------------------------------------------------
read_db $source
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $spef]
}

# ---- Constraints -----------------------------------------------------------
# Sign-off propagates every real clock after the SDC, and the partition's
# constraints leave that to it, so the copy carries it for the integrator.
set clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 6 $out

# ---- Standalone ------------------------------------------------------------
set handle [open $out r]
set text [read $handle]
close $handle
foreach word {source read_sdc include} {
  if {[regexp -line "^\\s*$word\\s" $text]} {
    fail "$out holds a $word command"
  }
}
puts "HANDOFF SDC PASS $out"
