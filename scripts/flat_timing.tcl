# ============================================================================
# flat_timing.tcl  Flat timing of the top across both levels
# ============================================================================

set check_name "flat timing"
source scripts/boundary.tcl

set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set no_spef [setting FLAT_NO_SPEF 0]
set out_dir [setting FLAT_OUT build/flat]
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}

# ---- Inputs ----------------------------------------------------------------
# Each level's netlist and corner extraction from its own sign-off run
set top_run  [setting FLAT_TOP_RUN  build/signoff/coua_sdi]
set port_run [setting FLAT_PORT_RUN build/signoff/sdi_port]
set kit_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set top_netlist  [setting TOP_NETLIST  $top_run/layout/final.v]
set port_netlist [setting PORT_NETLIST $port_run/layout/final.v]
set top_spef     [setting TOP_SPEF     $top_run/parasitics/$kit_corner.spef]
set port_spef    [setting PORT_SPEF    $port_run/parasitics/$kit_corner.spef]
set sdc          [setting FLAT_SDC     constraints/coua_sdi.$mode.sdc]

set inputs [list $top_netlist $port_netlist $sdc]
if {!$no_spef} {
  lappend inputs $top_spef $port_spef
}
require_files $inputs

# The input slew limit comes from the partition's slow view once it carries
# one. Without it the stated 0.80 ns stands in, and where the view
# must carry it the session still times everything and fails at the end.
set slew_view [setting FLAT_SLEW_VIEW build/sdi_port/abstract/sdi_port_slow.lib]
set slew_required [setting FLAT_SLEW_REQUIRED 0]
set slew_limit ""
if {[file isfile $slew_view]} {
  set view [open $slew_view r]
  set limits [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} [read $view]]
  close $view
  set values [lmap {match value} $limits {set value}]
  if {$values ne ""} {
    set slew_limit [tcl::mathfunc::min {*}$values]
    set slew_source "max_transition of [file tail $slew_view]"
  }
}
set slew_missing 0
if {$slew_limit eq ""} {
  set slew_missing $slew_required
  set slew_limit 0.80
  set slew_source "stated input slew, no max_transition in the view"
}

file mkdir $out_dir
set report $out_dir/${mode}_$corner.rpt
set context_table $out_dir/contexts_${mode}_$corner.rst
set context_summary $out_dir/contexts_${mode}_$corner.txt
set boundary_figures $out_dir/boundary_${mode}_$corner.tsv
foreach file [list $report $context_table $context_summary $boundary_figures] {
  file delete $file
}

# ---- Design ----------------------------------------------------------------
if {[catch {
  read_kit_views $corner
  read_verilog $port_netlist
  read_verilog $top_netlist
  set linked [link_design -no_black_boxes coua_sdi]
} message]} {
  fail "the netlists do not read or link: $message"
}
if {!$linked} {
  fail "the netlists do not link"
}

set partitions [lsort [lmap cell [get_cells -filter "ref_name == sdi_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail "expected four sdi_port instances, found [llength $partitions]"
}
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    fail "$instance holds no cells, so the partition netlist did not link into it"
  }
}

# Each partition instance takes the partition's own parasitics.
if {!$no_spef} {
  if {[catch {
    read_spef $top_spef
    foreach instance $partitions {
      read_spef -path $instance $port_spef
    }
  } message]} {
    fail "the parasitics do not read: $message"
  }

  set unannotated [unannotated_nets]
  if {[llength $unannotated]} {
    fail "[llength $unannotated] nets have no parasitics, such as [lrange $unannotated 0 4]"
  }
}

# ---- Constraints -----------------------------------------------------------
# The top's port budgets count from the mean arrival at the hub's registers,
# the only ones that sign-off sees. Flat, at_mean_arrival would count the
# partitions' registers too, so a run-time copy of the SDC asks the procedure
# below instead.
proc hub_mean_arrival {clock} {
  if {!$::clock_tree_built} {
    return [list -clock $clock]
  }
  set pins {}
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact $::partitions [lindex [split $name /] 0]] >= 0} continue
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} continue
    lappend pins $name
    lappend times [expr {($early + $late) / 2}]
  }
  if {$pins eq ""} {
    fail "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set nearest ""
  foreach name $pins time $times {
    set offset [expr {abs($time - $mean)}]
    if {$nearest eq "" || $offset < $nearest_offset} {
      set nearest $name
      set nearest_offset $offset
    }
  }
  lappend ::references [format "%-9s mean %.3f ns over %d registers, reference %s" $clock $mean [llength $pins] $nearest]
  return [list -clock $clock -reference_pin [get_pins $nearest]]
}

set clock_tree_built [setting FLAT_PROPAGATED [expr {!$no_spef}]]
set references {}
set flat_sdc $out_dir/[file rootname [file tail $sdc]].flat.sdc
set source [open $sdc r]
set text [read $source]
close $source
if {[string first "at_mean_arrival " $text] < 0} {
  fail "$sdc takes no budget from at_mean_arrival"
}
set copy [open $flat_sdc w]
puts -nonewline $copy [string map {"at_mean_arrival " "hub_mean_arrival "} $text]
close $copy
if {[catch {read_sdc $flat_sdc} message]} {
  fail "$flat_sdc does not read: $message"
}

# ---- Slack -----------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 3 >> $report
set setup_check [with_output_to_variable text {check_setup -verbose}]
set check_text $text
set report_file [open $report a]
puts $report_file $check_text
close $report_file

set unconstrained 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $check_text -> count]} {
  set unconstrained $count
}

# ---- Partition contexts ----------------------------------------------------
# Outside delays count from the partition's own mean register arrival, late
# for setup and early for hold. Figures are read at the leaf pins on the
# boundary net, since the timer keeps no arrival at a hierarchical pin.
set period [expr {$mode eq "func" ? 6.734 : 40.0}]
set setup_uncertainty 0.20
set hold_uncertainty 0.05
set judge_setup [expr {$mode eq "func" && $corner eq "slow"}]
set judge_hold  [expr {$mode eq "func" && $corner eq "fast"}]
set judge_slew  $judge_setup

# A budget is a delay at a buf_4 driver's input, so the partition's own
# figure at a pin holds that driver's delay into the pin's wire as well.
# Each context figure is therefore the budget plus the flat figure less the
# partition's own figure at the same bit (partition_pin_figures.tcl): the
# outside delay that the context amounts to at the driver's input. The flat
# figure at the pin itself is kept beside it.
# FLAT_CONTEXT_AT_PIN keeps the figures at the pins, for the early netlists
# without extraction and for the views comparison, which reads only slack.
set context_at_pin [setting FLAT_CONTEXT_AT_PIN 0]
set pin_figures {}
if {$mode eq "func" && !$context_at_pin} {
  set pin_file [setting FLAT_PIN_FIGURES $out_dir/partition_pins_$corner.tsv]
  require_files [list $pin_file]
  set in [open $pin_file r]
  set pin_lines [split [string trim [read $in]] \n]
  close $in
  if {[lindex $pin_lines 0] ne "pin\tsetup\thold"} {
    fail "$pin_file has no header line"
  }
  foreach line [lrange $pin_lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      fail "unparsed line in $pin_file: $line"
    }
    lassign $fields pin own_setup own_hold
    foreach value [list $own_setup $own_hold] {
      if {$value ne "--" && ![string is double -strict $value]} {
        fail "unparsed figure in $pin_file: $line"
      }
    }
    dict set pin_figures $pin [list $own_setup $own_hold]
  }
  if {[dict size $pin_figures] == 0} {
    fail "$pin_file holds no pin"
  }
}

# The context figure of one bit; the flat figure as it is where no
# partition figure applies (shift mode).
proc context_figure {bit kind budget value} {
  if {$value eq "" || $::mode ne "func" || $::context_at_pin} {
    return $value
  }
  if {![dict exists $::pin_figures $bit]} {
    fail "no partition figure for $bit, which has a flat $kind figure"
  }
  set own [lindex [dict get $::pin_figures $bit] [expr {$kind eq "setup" ? 0 : 1}]]
  if {$own eq "--"} {
    fail "the partition has no $kind figure for $bit, which has one flat"
  }
  return [expr {$budget + $value - $own}]
}

set rows {}
set misses {}
set summary {}
set pin_summary {}
set boundary {}
foreach instance $partitions {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string first "$instance/" $name] != 0} continue
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]} continue
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {![finite $late_arrival] || ![finite $early_arrival]} continue
    set late [expr {$late + $late_arrival}]
    set early [expr {$early + $early_arrival}]
    incr count
  }
  if {$count == 0} {
    fail "no clocked registers found in $instance"
  }
  set mean_late [expr {$late / $count}]
  set mean_early [expr {$early / $count}]

  # Ideal clocks reach every register at the edge itself.
  if {!$clock_tree_built} {
    set mean_late 0.0
    set mean_early 0.0
  }
  lappend summary [format "%-8s %5d registers, mean clock arrival %.3f ns late, %.3f ns early" \
                     $instance $count $mean_late $mean_early]

  foreach {group ports direction budget} $::port_groups {
    set figures {}
    if {$direction eq "through"} {
      lassign $ports input output
      foreach bit [bits $instance $output] {
        set name [bit_name $bit]
        set index [string range $name [string length $output] end]
        set drivers [leaf_pins $instance $name output inside]
        set loads [leaf_pins $instance $input$index input inside]
        set end [worst_arrival $drivers max]
        set start [worst_arrival $loads max]
        if {$end ne "" && $start ne ""} {
          keep_worst figures setup [expr {$end - $start}] $name 1
        }
        keep_worst figures slew [worst_slew $loads] $input$index 1
        keep_worst figures setup_slack [worst_slack $loads max] $input$index 0
        keep_worst figures hold_slack [worst_slack $loads min] $input$index 0
      }
    } else {
      foreach bit [bits $instance $ports] {
        set name [bit_name $bit]
        if {$direction eq "input"} {
          set loads [leaf_pins $instance $name input inside]
          set arrival [worst_arrival $loads max]
          if {$arrival ne ""} {
            set value [expr {$arrival - $mean_late}]
            keep_worst figures setup_pin $value $name 1
            keep_worst figures setup [context_figure $name setup $budget $value] $name 1
          }
          set arrival [worst_arrival $loads min]
          if {$arrival ne ""} {
            set value [expr {$arrival - $mean_early}]
            keep_worst figures hold_pin $value $name 0
            keep_worst figures hold [context_figure $name hold $::hold_budget $value] $name 0
          }
          keep_worst figures slew [worst_slew $loads] $name 1
          keep_worst figures setup_slack [worst_slack $loads max] $name 0
          keep_worst figures hold_slack [worst_slack $loads min] $name 0
        } else {
          set drivers [leaf_pins $instance $name output inside]
          set loads [leaf_pins $instance $name input outside]
          set required [worst_required $drivers max]
          if {$required ne ""} {
            set value [expr {$mean_late + $period - $setup_uncertainty - $required}]
            keep_worst figures setup_pin $value $name 1
            keep_worst figures setup [context_figure $name setup $budget $value] $name 1
          }
          set required [worst_required $drivers min]
          if {$required ne ""} {
            set value [expr {$mean_early + $hold_uncertainty - $required}]
            keep_worst figures hold_pin $value $name 0
            keep_worst figures hold [context_figure $name hold $::hold_budget $value] $name 0
          }
          keep_worst figures setup_slack [worst_slack $loads max] $name 0
          keep_worst figures hold_slack [worst_slack $loads min] $name 0
        }
      }
    }

    # A group that no path uses in this instance, such as a link bundle on
    # the side away from the hub, has no figures.
    set setup [figure $figures setup]
    set hold [figure $figures hold]
    set slew [figure $figures slew]
    set setup_slack [figure $figures setup_slack]
    set hold_slack [figure $figures hold_slack]
    if {$setup eq "" && $hold eq "" && $setup_slack eq "" && $hold_slack eq ""} {
      lappend rows [list $instance $group -- $budget -- -- -- -- -- -- unused]
      continue
    }

    set faults {}
    if {$judge_setup && $setup ne "" && $setup > $budget} {
      lappend faults setup
    }
    if {$judge_hold && $hold ne "" && $direction ne "through" && $hold < $::hold_budget} {
      lappend faults hold
    }
    if {$judge_slew && $slew ne "" && $slew > $slew_limit} {
      lappend faults slew
    }
    if {$setup_slack ne "" && $setup_slack < 0} {
      lappend faults "setup slack"
    }
    if {$hold_slack ne "" && $hold_slack < 0} {
      lappend faults "hold slack"
    }
    set verdict [expr {$faults eq "" ? "fits" : "MISS [join $faults {, }]"}]
    if {$faults ne ""} {
      set worst {}
      foreach {key label} {setup setup hold hold slew slew} {
        if {[figure $figures $key] ne ""} {
          lappend worst [format "%s %+.4f ns at %s" $label [figure $figures $key] [figure_bit $figures $key]]
        }
      }
      lappend misses "$instance $group: [join $faults {, }] (worst [join $worst {, }])"
    }

    if {$direction ne "through"} {
      lappend pin_summary [format "%-8s %-10s at the pin: setup %s (%s), hold %s (%s); context: setup %s (%s), hold %s (%s)" \
        $instance $group [format_ns [figure $figures setup_pin]] [figure_bit $figures setup_pin] \
        [format_ns [figure $figures hold_pin]] [figure_bit $figures hold_pin] \
        [format_ns $setup] [figure_bit $figures setup] [format_ns $hold] [figure_bit $figures hold]]
    }

    set hold_text [expr {$direction eq "through" ? "--" : [format %.1f $::hold_budget]}]
    set slew_text [expr {$slew eq "" ? "--" : [format %.3f $slew]}]
    lappend rows [list $instance $group [format_ns $setup] $budget [format_ns $hold] $hold_text \
                    $slew_text [format %.2f $slew_limit] [format_ns $setup_slack] [format_ns $hold_slack] $verdict]
    lappend boundary [join [list $instance $group $setup_slack $hold_slack] \t]
  }
}

# ---- Table and summary -----------------------------------------------------
set judged {}
if {$judge_setup} {
  lappend judged "setup outside"
}
if {$judge_hold} {
  lappend judged "hold outside"
}
if {$judge_slew} {
  lappend judged "input slew"
}
lappend judged "boundary slack"
set title "Partition contexts, $mode mode, $corner corner (judged here: [join $judged {, }]; budgets are judged in function mode, setup at the slow corner and hold at the fast corner)"
set header {Instance Group "Setup out (ns)" Budget "Hold out (ns)" Budget "Slew (ns)" Limit "Setup slack" "Hold slack" Verdict}
set table [open $context_table w]
puts $table [rst_table $title $header $rows]
puts $table ""
if {$mode eq "func" && !$context_at_pin} {
  puts $table "Setup and hold out are each context's outside delay at the buf_4 driver's input"
  puts $table "that the budget names: the budget plus the flat figure at the partition's leaf"
  puts $table "pins less the partition's own figure at the same bit, timed alone under its"
  puts $table "constraints. A feedthrough's setup figure is its delay from pin to pin. Slew is"
  puts $table "the worst at the partition's own input pins, against a limit from the"
  puts $table "$slew_source."
} else {
  puts $table "Setup and hold out are the flat figures at the partition's leaf pins. A"
  puts $table "feedthrough's setup figure is its delay from pin to pin. Slew is the worst"
  puts $table "at the partition's own input pins, against a limit from the $slew_source."
}
close $table

set parasitics [expr {$no_spef ? "no parasitics" : "extracted parasitics"}]
append parasitics [expr {$clock_tree_built ? ", propagated clocks" : ", ideal clocks"}]
set text [open $context_summary w]
puts $text [format "flat %-5s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f  (%s)" \
              $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $parasitics]
puts $text "unconstrained endpoints $unconstrained"
foreach reference $references {
  puts $text "budgets of the top: $reference"
}
puts $text [join $summary \n]
puts $text [join $pin_summary \n]
foreach miss $misses {
  puts $text "MISS $miss"
}
close $text

set figures [open $boundary_figures w]
puts $figures [join [list instance group setup_slack hold_slack] \t]
puts $figures [join $boundary \n]
close $figures

puts [format "flat %-5s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f  (%s)" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $parasitics]
puts "contexts in $context_table, paths in $report"
foreach miss $misses {
  puts "MISS $miss"
}

# ---- Verdict ---------------------------------------------------------------
set faults {}
if {$slew_missing} {
  lappend faults "$slew_view holds no max_transition"
}
if {$unconstrained > 0} {
  lappend faults "$unconstrained unconstrained endpoints in $mode at $corner"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  lappend faults "negative slack in $mode at $corner"
}
if {[llength $misses]} {
  lappend faults "[llength $misses] partition contexts miss in $mode at $corner"
}
foreach fault [lrange $faults 0 end-1] {
  puts "FAIL $check_name: $fault"
}
if {[llength $faults]} {
  fail [lindex $faults end]
}
puts "PASS flat timing $mode $corner"
