# ============================================================================
# handoff_check.tcl  Timing of the hand-off package alone
# ============================================================================

# Run once for each level, mode and corner. CHECK_LEVEL coua_sdi times the
# top with the partition's Liberty view, and flat puts the partition's
# netlist and SPEF into every instance. Only the package and the kit's own
# Liberty files are read.

proc fail {message} {
  puts "HANDOFF CHECK FAIL $::label: $message"
  exit 1
}

set label "setup"
foreach name {HANDOFF_DIR CHECK_LEVEL CHECK_MODE CHECK_CORNER CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set package $::env(HANDOFF_DIR)
set level   $::env(CHECK_LEVEL)
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set report  $::env(CHECK_REPORT)
set label   "$level $mode $corner"

# ---- Files -----------------------------------------------------------------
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
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}

set port_dir $package/sdi_port
set top_dir  $package/coua_sdi
# CHECK_CELL_DIR names another copy of the standard cells' Liberty files,
# for a comparison with a timer that reads one.
set cell_dir $kit/sg13g2_stdcell/lib
if {[info exists ::env(CHECK_CELL_DIR)] && $::env(CHECK_CELL_DIR) ne ""} {
  set cell_dir $::env(CHECK_CELL_DIR)
}
set kit_files [list $cell_dir/sg13g2_stdcell_$cell_end.lib \
                 $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_end.lib]
switch -- $level {
  sdi_port {
    set design   sdi_port
    set netlists [list $port_dir/sdi_port.v]
    set views    {}
    set sdc      $port_dir/sdi_port.$mode.sdc
  }
  coua_sdi {
    set design   coua_sdi
    set netlists [list $top_dir/coua_sdi.v]
    set views    [list $port_dir/sdi_port_$corner.lib]
    set sdc      $top_dir/coua_sdi.$mode.sdc
  }
  flat {
    set design   coua_sdi
    set netlists [list $port_dir/sdi_port.v $top_dir/coua_sdi.v]
    set views    {}
    set sdc      $top_dir/coua_sdi.$mode.sdc
  }
  default {
    fail "unknown level $level"
  }
}
if {$design eq "coua_sdi"} {
  lappend kit_files $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_end.lib
}
set top_spef  $package/$design/${design}_$corner.spef
set port_spef $port_dir/sdi_port_$corner.spef

foreach file [concat $kit_files $views $netlists [list $top_spef $port_spef $sdc]] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# The SDC must stand alone, so it may neither read another file nor call a
# procedure that the timer lacks.
set handle [open $sdc r]
set sdc_text [read $handle]
close $handle
foreach word {source read_sdc include exec open} {
  if {[regexp -line "^\\s*$word\\s.*$" $sdc_text line]} {
    fail "$sdc reads outside the package: [string trim $line]"
  }
}

# ---- Warnings --------------------------------------------------------------
# Each step runs with its report captured, so that a warning fails the step
# that gave it. A name in the SDC that matches nothing or a SPEF net that is
# not in the netlist is only a warning to the timer.
proc step {name script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$name stopped: $message"
  }
  set warnings [regexp -all -line -inline {^.*(Warning|WARNING|Error|ERROR).*$} $text]
  if {[llength $warnings]} {
    fail "$name gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  return $text
}

# ---- Design ----------------------------------------------------------------
step views {
  foreach file [concat $::kit_files $::views] {
    read_liberty $file
  }
}
step netlist {
  foreach file $::netlists {
    read_verilog $file
  }
  if {![link_design -no_black_boxes $::design]} {
    error "$::design does not link"
  }
}
step parasitics {
  read_spef $::top_spef
  if {$::level eq "flat"} {
    foreach instance [get_cells -filter "ref_name == sdi_port" *] {
      read_spef -path [get_full_name $instance] $::port_spef
    }
  }
}
if {$level eq "flat" && [llength [get_cells -filter "ref_name == sdi_port" *]] != 4} {
  fail "expected four sdi_port instances"
}

# A driver without parasitics fails when its net has a load. Dummy clock
# loads and open partition outputs drive no net and are passed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "cannot read report_parasitic_annotation"
}
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    puts "no parasitics: $name"
    incr bare
  }
}
if {$bare} {
  fail "$bare drivers of loaded nets have no parasitics"
}

# ---- Constraints -----------------------------------------------------------
# Recovery, removal and clock gating are checked as at sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
step constraints {
  read_sdc $::sdc
}

# ---- Checks ----------------------------------------------------------------
# check_setup lists unconstrained endpoints, ports without a delay,
# unclocked registers, loops and clocks that meet on one path. A port or an
# endpoint that a set_max_delay bounds alone (port_id, the feedthroughs) has
# a timed path all the same and passes, as at sign-off. Every other finding
# fails.
proc bounded {name side} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return 0
  }
  set path [lindex [find_timing_paths $side $object -path_delay max] 0]
  if {$path eq ""} {
    return 0
  }
  set slack [get_property $path slack]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -no_input_delay -loops -generated_clocks
set setup_text [sta::redirect_string_end]
puts -nonewline $setup_text

set findings 0
set side ""
foreach line [split $setup_text \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb kind]} {
    switch -glob -- $kind {
      "input port* missing set_input_delay" { set side -from }
      "unconstrained endpoint*"              { set side -to }
      default {
        fail "check_setup: [string trim $line]"
      }
    }
    continue
  }
  if {$side eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    fail "check_setup: [string trim $line]"
  }
  if {![bounded $name $side]} {
    puts "unbounded: $name"
    incr findings
  }
}
if {$findings} {
  fail "$findings unconstrained endpoints or inputs without a delay or a bound"
}

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 4 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 4 >> $report

set line [format "%-8s %-5s %-4s setup %+.3f ns  hold %+.3f ns" $level $mode $corner \
            $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
  fail "negative slack, $line"
}
puts "HANDOFF CHECK PASS $line"
