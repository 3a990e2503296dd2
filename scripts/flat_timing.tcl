# ============================================================================
# flat_timing.tcl  Flat timing of the top across both levels
# ============================================================================

# Run as: sta -exit -no_splash scripts/flat_timing.tcl, once for each mode and
# corner (FLAT_MODE func or shift, FLAT_CORNER slow or fast). The netlists
# and parasitics default to the sign-off run's own, and can be named by
# TOP_NETLIST, PORT_NETLIST, TOP_SPEF and PORT_SPEF. FLAT_NO_SPEF=1 times
# placed netlists without parasitics and with ideal clocks, which gives an
# early figure only. FLAT_PROPAGATED=1 with it propagates the trees of
# clocked netlists, still without parasitics.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set no_spef [setting FLAT_NO_SPEF 0]
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}

# ---- Corner views ----------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch -- $corner {
  slow {
    set cell_end sg13g2_stdcell_slow_1p08V_125C
    set sram_end slow_1p08V_125C
    set kit_corner slow_1p08V_125C
  }
  fast {
    set cell_end sg13g2_stdcell_fast_1p32V_m40C
    set sram_end fast_1p32V_m55C
    set kit_corner fast_1p32V_m40C
  }
  default {
    fail "unknown corner $corner"
  }
}

set top_netlist  [setting TOP_NETLIST  build/signoff/coua_sdi/layout/final.v]
set port_netlist [setting PORT_NETLIST build/signoff/sdi_port/layout/final.v]
set top_spef     [setting TOP_SPEF     build/signoff/coua_sdi/parasitics/$kit_corner.spef]
set port_spef    [setting PORT_SPEF    build/signoff/sdi_port/parasitics/$kit_corner.spef]

set inputs [list $top_netlist $port_netlist]
if {!$no_spef} {
  lappend inputs $top_spef $port_spef
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# ---- Design ----------------------------------------------------------------
define_corners $corner
read_liberty $kit/sg13g2_stdcell/lib/$cell_end.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_end.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_end.lib

read_verilog $port_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes coua_sdi]} {
  fail "the netlists do not link"
}

# Each partition instance takes the partition's own parasitics.
set partitions [lsort [lmap cell [get_cells -filter "ref_name == sdi_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail "expected four sdi_port instances, found [llength $partitions]"
}
if {!$no_spef} {
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $port_spef
  }
}

# ---- Constraints -----------------------------------------------------------
# The top's SDC of the mode, with the trees propagated once parasitics exist.
set clock_tree_built [setting FLAT_PROPAGATED [expr {!$no_spef}]]
read_sdc constraints/coua_sdi.$mode.sdc

# ---- Figures ---------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

set report_dir build/coua_sdi/flat
file mkdir $report_dir
set report $report_dir/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 3 >> $report
check_setup -verbose >> $report

# ---- Partition contexts ----------------------------------------------------
# Each partition was closed alone on one set of budgets, counted from the
# mean clock arrival at its own registers. In each instance here the outside
# of every input (from that mean to the arrival at its driver) and of every
# output (from the required time at its first load to the next edge, less
# the setup uncertainty) must fit the same budget, and each feedthrough bit
# its bound from pin to pin. Budgets are judged in function mode at the slow
# corner, and the paths through each instance's pins in every session.
set budgets {
  xb_in 4.0 lk_w_up_i 4.0 lk_w_dn_i 4.0 lk_e_up_i 4.0 lk_e_dn_i 4.0
  xb_out 4.0 lk_w_up_o 4.0 lk_w_dn_o 4.0 lk_e_up_o 4.0 lk_e_dn_o 4.0
  io_rx_data 3.0 io_tx_data 3.0 xp_tx_data 4.0 xp_rx_data 4.0
}
set feedthroughs {ft_e_o ft_w_i ft_w_o ft_e_i}
set feedthrough_bound 1.0
set period 6.734
set setup_uncertainty 0.20

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc pin_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![finite $rise] || ![finite $fall]} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

proc pin_required {pin} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {![finite $arrival] || ![finite $slack]} {
      return ""
    }
    lappend values [expr {$arrival + $slack}]
  }
  return [tcl::mathfunc::min {*}$values]
}

# Leaf pins of one direction on the net of a partition pin, inside or
# outside the instance. Outside, a net that enters another partition is
# followed to the leaf pins inside that one.
proc leaf_pins {instance port direction side} {
  set boundary [get_pins $instance/$port]
  if {$side eq "inside"} {
    set nets [get_nets -quiet $instance/$port]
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

set context_failures 0
set context_report $report_dir/${mode}_${corner}_contexts.rpt
set contexts [open $context_report w]
foreach instance $partitions {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string first "$instance/" [get_full_name $pin]] == 0} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no registers found in $instance"
  }
  set mean [expr {$sum / $count}]

  # Paths through the instance's own pins. A search frees the paths of the
  # one before, so each slack is read at once.
  set pins [get_pins $instance/*]
  set setup_slack [get_property [lindex [find_timing_paths -through $pins -path_delay max -group_path_count 1] 0] slack]
  set hold_slack  [get_property [lindex [find_timing_paths -through $pins -path_delay min -group_path_count 1] 0] slack]
  puts $contexts [format "%-8s registers %5d at %.3f ns, boundary setup %7.3f hold %7.3f" \
                    $instance $count $mean $setup_slack $hold_slack]
  if {$setup_slack < 0 || $hold_slack < 0} {
    incr context_failures
  }

  if {$mode ne "func" || $corner ne "slow"} continue
  dict for {port budget} $budgets {
    set worst -1e9
    set worst_pin ""
    foreach bit [get_pins $instance/$port*] {
      set name [lindex [split [get_full_name $bit] /] end]
      if {[get_property $bit direction] eq "input"} {
        foreach driver [leaf_pins $instance $name output outside] {
          set arrival [pin_arrival $driver]
          if {$arrival eq ""} continue
          set used [expr {$arrival - $mean}]
          if {$used > $worst} { set worst $used; set worst_pin $name }
        }
      } else {
        foreach load [leaf_pins $instance $name input outside] {
          set required [pin_required $load]
          if {$required eq ""} continue
          set used [expr {$mean + $period - $setup_uncertainty - $required}]
          if {$used > $worst} { set worst $used; set worst_pin $name }
        }
      }
    }
    if {$worst_pin eq ""} continue
    set verdict [expr {$worst <= $budget ? "fits" : "OVER"}]
    if {$worst > $budget} {
      incr context_failures
    }
    puts $contexts [format "  %-12s outside %6.3f ns of %.1f  %-4s  %s" $port $worst $budget $verdict $worst_pin]
  }
  foreach {output input} $feedthroughs {
    set worst -1e9
    set worst_pin ""
    foreach bit [get_pins $instance/$output*] {
      set name [lindex [split [get_full_name $bit] /] end]
      set index [string range $name [string length $output] end]
      set drivers [leaf_pins $instance $name output inside]
      set sources [leaf_pins $instance $input$index output outside]
      if {$drivers eq "" || $sources eq ""} continue
      set end [pin_arrival [lindex $drivers 0]]
      set start [pin_arrival [lindex $sources 0]]
      if {$end eq "" || $start eq ""} continue
      set delay [expr {$end - $start}]
      if {$delay > $worst} { set worst $delay; set worst_pin $name }
    }
    if {$worst_pin eq ""} continue
    set verdict [expr {$worst <= $feedthrough_bound ? "fits" : "OVER"}]
    if {$worst > $feedthrough_bound} {
      incr context_failures
    }
    puts $contexts [format "  %-12s pin to pin %6.3f ns of %.1f  %-4s  %s" $input-$output $worst $feedthrough_bound $verdict $worst_pin]
  }
}
close $contexts
puts "partition contexts in $context_report"

set parasitics [expr {$no_spef ? "no parasitics" : "extracted parasitics"}]
append parasitics [expr {$clock_tree_built ? ", propagated clocks" : ", ideal clocks"}]
puts [format "flat %-5s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f  (%s)" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $parasitics]
puts "paths in $report"

if {$setup_wns < 0 || $hold_wns < 0} {
  fail "negative slack in $mode at $corner"
}
if {$context_failures} {
  fail "$context_failures partition contexts miss a budget or a boundary path in $mode at $corner"
}
puts "PASS flat timing $mode $corner"
