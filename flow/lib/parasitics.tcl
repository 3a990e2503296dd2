# ============================================================================
# parasitics.tcl  Extracted parasitics for each corner
# ============================================================================

# The kit's rules give nominal wires, so capacitance is scaled per corner as
# sign-off extracts it. Extraction drops the router's patches, so it runs in
# a session that saves no database, and later sessions read its files.
set ::corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc write_corner_parasitics {prefix corners} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $prefix.spef
  foreach corner $corners {
    set scale [dict get $::corner_cap_scale $corner]
    set in  [open $prefix.spef r]
    set out [open ${prefix}_$corner.spef w]
    set header 1
    while {[gets $in line] >= 0} {
      if {$header && [string match "\\*C_UNIT *" $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "unexpected capacitance unit in $prefix.spef: $line"
        }
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $out $line
    }
    close $in
    close $out
    if {$header} {
      error "no capacitance unit in $prefix.spef"
    }
  }
}

proc read_corner_parasitics {prefix corners} {
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
