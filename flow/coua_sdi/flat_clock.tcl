# ============================================================================
# flat_clock.tcl  Partition register clock arrivals in flat timing
# ============================================================================

set check_name "flat clock"
source scripts/boundary.tcl

set corner    [setting FLAT_CORNER slow]
set build_dir [setting BUILD_DIR build/coua_sdi]
set port_dir  [setting PORT_DIR build/sdi_port]
set stage     [setting FLAT_STAGE 6_final]
set out       [setting FLAT_CLOCK_OUT $build_dir/${stage}_clock_$corner.txt]

set top_netlist  $build_dir/$stage.v
set port_netlist $port_dir/6_final.v
set top_spef     $build_dir/${stage}_$corner.spef
set port_spef    $port_dir/6_final_$corner.spef
set sdc          constraints/coua_sdi.func.sdc
require_files [list $top_netlist $port_netlist $top_spef $port_spef $sdc]
file delete $out

# ---- Design ----------------------------------------------------------------
if {[catch {
  read_kit_views $corner
  read_verilog $port_netlist
  read_verilog $top_netlist
  set linked [link_design -no_black_boxes coua_sdi]
} message] || !$linked} {
  fail "the netlists do not link"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == sdi_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail "expected four sdi_port instances, found [llength $partitions]"
}
if {[catch {
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $port_spef
  }
} message]} {
  fail "the parasitics do not read: $message"
}

# ---- Clocks ----------------------------------------------------------------
# Only the clocks, derates and case analysis matter here, so the budgets
# count from the ideal clock and need no reference register.
proc flat_clock_outside {clock} {
  return [list -clock $clock]
}
set clock_tree_built 1
set source [open $sdc r]
set text [read $source]
close $source
set flat_sdc [file rootname $out].sdc
set copy [open $flat_sdc w]
puts -nonewline $copy [string map {"at_mean_arrival " "flat_clock_outside "} $text]
close $copy
if {[catch {read_sdc $flat_sdc} message]} {
  fail "$flat_sdc does not read: $message"
}
sta::worst_slack -max
sta::worst_slack -min

# ---- Mean register arrivals ------------------------------------------------
# Late and early clock arrival at the edge-triggered registers of each
# partition, SRAMs left out, as flat timing counts the partitions' budgets.
set lines {}
foreach instance $partitions {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string first "$instance/" $name] != 0} continue
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {![finite $late_arrival] || ![finite $early_arrival]} continue
    set late [expr {$late + $late_arrival}]
    set early [expr {$early + $early_arrival}]
    incr count
  }
  if {$count < 3000} {
    fail "only $count clocked registers found in $instance"
  }
  lappend lines [format "%s registers %d early %.4f late %.4f" $instance $count \
                   [expr {$early / $count}] [expr {$late / $count}]]
}

set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "flat clock $corner: $out"
