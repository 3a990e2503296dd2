# ============================================================================
# port_hold.tcl  Hold outside the partitions against their budgets
# ============================================================================

# Port groups of the partition with their setup budgets (ns). Every group
# has a hold budget of 0.0 ns.
set port_budgets {
  io_rx_data input  3.0   io_tx_data output 3.0
  xp_tx_data input  4.0   xp_rx_data output 4.0
  xb_in      input  4.0   xb_out     output 4.0
  lk_w_up_i  input  4.0   lk_w_up_o  output 4.0
  lk_w_dn_i  input  4.0   lk_w_dn_o  output 4.0
  lk_e_up_i  input  4.0   lk_e_up_o  output 4.0
  lk_e_dn_i  input  4.0   lk_e_dn_o  output 4.0
}
set video_period      6.734
set setup_uncertainty 0.20
set hold_uncertainty  0.05

# Mean register clock arrival from the partition's clock pin, written with
# each timing view
proc register_latency {corner} {
  set file $::port_views/${::port_cell}_$corner.latency
  if {![file exists $file]} {
    error "port_hold: no $file"
  }
  set handle [open $file r]
  set line [gets $handle]
  close $handle
  if {![regexp {early ([0-9.]+) late ([0-9.]+)} $line -> early late]} {
    error "port_hold: cannot read $file"
  }
  return [list $early $late]
}

proc edge_worst {pin property larger} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {$values eq ""} {
    return ""
  }
  return [expr {$larger ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Time outside each boundary bit, as flat timing counts it: for an input,
# from the partition's mean register arrival to the data at the pin, and for
# an output, from the data required at the pin to the next edge less the
# setup uncertainty (hold: the mean arrival plus the hold uncertainty less
# the hold required time). The session holds both corners, so the minimum
# arrivals are the fast corner's and the maximum ones the slow corner's.
# The mean arrivals take the flat timing corrections in port_latency_error
# where the stage has set them.
# Returns {pin instance group direction hold setup budget} for each bit.
proc boundary_times {} {
  # Arrivals are found on demand, so a whole search comes first.
  sta::worst_slack -max
  sta::worst_slack -min
  lassign [register_latency fast] fast_early fast_late
  lassign [register_latency slow] slow_early slow_late
  set result {}
  foreach instance [get_cells -filter "ref_name == $::port_cell" *] {
    set name [get_full_name $instance]
    set clock_pin [get_pins $name/clk_video]
    set mean_early [expr {[get_property $clock_pin arrival_min_rise] + $fast_early}]
    set mean_late  [expr {[get_property $clock_pin arrival_max_rise] + $slow_late}]
    set index [string range $name end end]
    if {[info exists ::port_latency_error($index)]} {
      lassign $::port_latency_error($index) early_error late_error
      set mean_early [expr {$mean_early + $early_error}]
      set mean_late  [expr {$mean_late + $late_error}]
    }
    foreach {group direction budget} $::port_budgets {
      foreach pin [get_pins -quiet $name/$group*] {
        if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
        if {$direction eq "input"} {
          set early [edge_worst $pin arrival_min 0]
          set late  [edge_worst $pin arrival_max 1]
          if {$early eq "" || $late eq ""} continue
          set hold  [expr {$early - $mean_early}]
          set setup [expr {$late - $mean_late}]
        } else {
          set arrival_min [edge_worst $pin arrival_min 0]
          set slack_min   [edge_worst $pin slack_min 0]
          set arrival_max [edge_worst $pin arrival_max 1]
          set slack_max   [edge_worst $pin slack_max 0]
          if {$arrival_min eq "" || $slack_min eq "" || $arrival_max eq "" || $slack_max eq ""} continue
          set hold  [expr {$mean_early + $::hold_uncertainty - ($arrival_min - $slack_min)}]
          set setup [expr {$mean_late + $::video_period - $::setup_uncertainty - ($arrival_max + $slack_max)}]
        }
        lappend result [list [get_full_name $pin] $name $group $direction $hold $setup $budget]
      }
    }
  }
  return $result
}

# Centre of a partition pin, in microns
proc port_pin_location {pin_name} {
  set pin  [sta::find_pin $pin_name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set term [[$inst getMaster] findMTerm [$pin port_name]]
  if {$term eq "NULL"} {
    error "port_hold: no pin $pin_name"
  }
  set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
  lassign [$inst getLocation] origin_x origin_y
  return [list [ord::dbu_to_microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]]
}

# Delay cells for the pins, with their delay into a short stub at the fast
# and the slow corner (ns, kit Liberty)
set port_delay_cells {
  sg13g2_buf_1         0.036 0.074
  sg13g2_dlygate4sd1_1 0.079 0.180
  sg13g2_dlygate4sd2_1 0.116 0.257
  sg13g2_dlygate4sd3_1 0.240 0.538
}

# One round of delay at the pins whose hold outside is under the target.
# A delay cell goes in front of an input pin, or after an output pin ahead
# of all its loads. It is the smallest cell that covers the bit's shortfall,
# or the largest, among those whose slow delay keeps the bit's setup time
# outside setup_room under its budget. Returns the number of cells.
proc delay_short_bits {round target setup_room} {
  set added 0
  foreach entry [boundary_times] {
    lassign $entry pin_name instance group direction hold setup budget
    if {$hold >= $target} continue
    set cell ""
    foreach {candidate fast slow} $::port_delay_cells {
      if {$setup + $slow + $setup_room > $budget} break
      set cell $candidate
      if {$fast >= $target - $hold} break
    }
    if {$cell eq ""} {
      puts [format "port_hold: %s hold %.3f ns, setup %.3f of %.1f ns, no room" $pin_name $hold $setup $budget]
      continue
    }
    if {$direction eq "input"} {
      set loads [get_pins $pin_name]
    } else {
      # The pin's antenna diode stays on the pin's own net.
      set loads {}
      foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
          lappend loads $load
        }
      }
    }
    set name port_hold_${round}_$added
    insert_buffer -buffer_cell $cell -load_pins $loads -location [port_pin_location $pin_name] \
      -buffer_name $name -net_name ${name}_net
    puts [format "port_hold: %s hold %.3f ns, setup %.3f ns, %s %s" $pin_name $hold $setup $name $cell]
    incr added
  }
  return $added
}
