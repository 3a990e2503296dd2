# ============================================================================
# boundary.tcl  Partition pin groups and their timing figures
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

proc require_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      fail "$file does not exist"
    }
  }
}

# ---- Kit views of one corner -----------------------------------------------
# FLAT_CELL_DIR names another copy of the standard cells' Liberty files, such
# as the flow platform's, which sign-off reads.
proc read_kit_views {corner} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  switch -- $corner {
    slow {
      set cell_end slow_1p08V_125C
      set sram_end slow_1p08V_125C
    }
    fast {
      set cell_end fast_1p32V_m40C
      set sram_end fast_1p32V_m55C
    }
    default {
      fail "unknown corner $corner"
    }
  }
  set cell_dir [setting FLAT_CELL_DIR $kit/sg13g2_stdcell/lib]
  set libraries [list $cell_dir/sg13g2_stdcell_$cell_end.lib \
                      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_end.lib \
                      $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_end.lib]
  require_files $libraries
  define_corners $corner
  foreach library $libraries {
    read_liberty $library
  }
  return $cell_end
}

# ---- Parasitics ------------------------------------------------------------
# Outputs that drive no net (dummy clock loads, unused SRAM outputs, spare
# tie outputs) are listed as unannotated drivers too, so only drivers of a
# net with a load are counted.
proc unannotated_nets {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set found {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} continue
    lappend found $name
  }
  return $found
}

# ---- Pin groups ------------------------------------------------------------
# Name, ports, direction and the outside budget of constraints/sdi_port.func.sdc.
# A feedthrough pair is bounded from pin to pin instead.
set ::port_groups {
  io_rx_data    io_rx_data          input  3.0
  io_tx_data    io_tx_data          output 3.0
  xp_tx_data    xp_tx_data          input  4.0
  xp_rx_data    xp_rx_data          output 4.0
  xb_in         xb_in               input  4.0
  xb_out        xb_out              output 4.0
  lk_w_up_i     lk_w_up_i           input  4.0
  lk_w_dn_i     lk_w_dn_i           input  4.0
  lk_e_up_i     lk_e_up_i           input  4.0
  lk_e_dn_i     lk_e_dn_i           input  4.0
  lk_w_up_o     lk_w_up_o           output 4.0
  lk_w_dn_o     lk_w_dn_o           output 4.0
  lk_e_up_o     lk_e_up_o           output 4.0
  lk_e_dn_o     lk_e_dn_o           output 4.0
  ft_w_i-ft_e_o {ft_w_i ft_e_o}     through 1.0
  ft_e_i-ft_w_o {ft_e_i ft_w_o}     through 1.0
}
set ::hold_budget 0.0

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc bits {instance port} {
  set found {}
  foreach pin [get_pins -quiet $instance/${port}*] {
    if {[string match "$port\\\[*\\\]" [bit_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

proc bit_name {pin} {
  return [lindex [split [get_full_name $pin] /] end]
}

# ---- Leaf pins -------------------------------------------------------------
# Leaf pins of one direction on the net of a partition pin, inside or outside
# the instance. Outside, a net that enters another partition is followed to
# the leaf pins inside that one.
proc leaf_pins {instance name direction side} {
  set boundary [get_pins $instance/$name]
  if {$side eq "inside"} {
    set nets [get_nets -quiet $instance/$name]
  } else {
    set nets [get_nets -quiet -of_objects $boundary]
  }
  set found {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        if {$side eq "inside" || [get_full_name $pin] eq [get_full_name $boundary]} continue
        set pins [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]]
      } else {
        set pins [list $pin]
      }
      foreach leaf $pins {
        if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} continue
        lappend found $leaf
      }
    }
  }
  return $found
}

# ---- Pin figures -----------------------------------------------------------
proc edge_values {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[finite $value]} {
      lappend values $value
    }
  }
  return $values
}

proc worst_arrival {pins side} {
  set values {}
  foreach pin $pins {
    lappend values {*}[edge_values $pin arrival_$side]
  }
  if {$values eq ""} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Required time of the tightest edge at a pin: the earliest for setup and
# the latest for hold.
proc worst_required {pins side} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      set slack [get_property $pin slack_${side}_$edge]
      if {![finite $arrival] || ![finite $slack]} continue
      lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  if {$values eq ""} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

proc worst_slack {pins side} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {[finite $value]} {
      lappend values $value
    }
  }
  if {$values eq ""} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc worst_slew {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin slew_max]
    if {[finite $value]} {
      lappend values $value
    }
  }
  if {$values eq ""} {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

# Keeps the worst of a figure over a group's bits, with the bit that gave it.
proc keep_worst {figures key value bit larger} {
  upvar $figures table
  if {$value eq ""} return
  if {![dict exists $table $key] || ($larger && $value > [lindex [dict get $table $key] 0])
      || (!$larger && $value < [lindex [dict get $table $key] 0])} {
    dict set table $key [list $value $bit]
  }
}

proc figure {figures key} {
  if {![dict exists $figures $key]} {
    return ""
  }
  return [lindex [dict get $figures $key] 0]
}

proc figure_bit {figures key} {
  if {![dict exists $figures $key]} {
    return ""
  }
  return [lindex [dict get $figures $key] 1]
}

proc format_ns {value} {
  if {$value eq ""} {
    return "--"
  }
  return [format %+.3f $value]
}

# ---- reStructuredText table ------------------------------------------------
proc rst_table {title header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list ".. table:: $title" ""]
  lappend lines "   $rule"
  lappend lines "   [rst_row $header $widths]"
  lappend lines "   $rule"
  foreach row $rows {
    lappend lines "   [rst_row $row $widths]"
  }
  lappend lines "   $rule"
  return [join $lines \n]
}

proc rst_row {cells widths} {
  set text {}
  foreach cell $cells width $widths {
    lappend text [format %-${width}s $cell]
  }
  return [string trimright [join $text " "]]
}
