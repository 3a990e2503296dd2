# ============================================================================
# partition_pin_figures.tcl  The partition's own figures at its boundary pins
# ============================================================================
#
# The partition's budgets are input and output delays at a buf_4 driver and
# a 10-fF load, counted from the mean clock arrival at its registers. Timed
# alone on its sign-off netlist and extraction, under its own function
# constraints, the partition gives each boundary pin the figure that it was
# closed for: at an input, the arrival at the leaf pins inside, which holds
# the budget, the buf_4 driver's delay and the pin's own wire; at an output,
# the time that the partition's driver leaves for the outside. Flat timing
# measures the same figures in each context and judges them against these.

set check_name "partition pin figures"
source scripts/boundary.tcl

set corner   [setting FLAT_CORNER slow]
set port_run [setting FLAT_PORT_RUN build/signoff/sdi_port]
set out_dir  [setting FLAT_OUT build/flat]
set kit_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set netlist [setting PORT_NETLIST $port_run/layout/final.v]
set spef    [setting PORT_SPEF    $port_run/parasitics/$kit_corner.spef]
set sdc     constraints/sdi_port.func.sdc
set figures_file [setting FLAT_PIN_FIGURES $out_dir/partition_pins_$corner.tsv]
require_files [list $netlist $spef $sdc]
file mkdir [file dirname $figures_file]
file delete $figures_file

# ---- Design ----------------------------------------------------------------
if {[catch {
  read_kit_views $corner
  read_verilog $netlist
  set linked [link_design -no_black_boxes sdi_port]
  read_spef $spef
} message]} {
  fail "the partition does not read: $message"
}
if {!$linked} {
  fail "the partition does not link"
}
set unannotated [unannotated_nets]
if {[llength $unannotated]} {
  fail "[llength $unannotated] nets have no parasitics, such as [lrange $unannotated 0 4]"
}

# ---- Constraints, as sign-off reads them -----------------------------------
set clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc does not read: $message"
}
set_propagated_clock [get_clocks clk_video]

# ---- Mean register arrival -------------------------------------------------
set late 0.0
set early 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set late_arrival [get_property $pin arrival_max_rise]
  set early_arrival [get_property $pin arrival_min_rise]
  if {![finite $late_arrival] || ![finite $early_arrival]} continue
  set late [expr {$late + $late_arrival}]
  set early [expr {$early + $early_arrival}]
  incr count
}
if {$count == 0} {
  fail "no clocked registers"
}
set mean_late [expr {$late / $count}]
set mean_early [expr {$early / $count}]

# ---- Figures a pin ---------------------------------------------------------
# The same formulas as flat timing's, so that the two compare bit by bit.
set period 6.734
set setup_uncertainty 0.20
set hold_uncertainty 0.05
set lines [list [join {pin setup hold} \t]]
set written 0
foreach {group ports direction budget} $::port_groups {
  if {$direction eq "through"} continue
  foreach port [get_ports ${ports}\[*\]] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      fail "no net of the name of port $name"
    }
    if {$direction eq "input"} {
      set leaves [get_pins -quiet -of_objects $net -filter "direction == input"]
      set setup [worst_arrival $leaves max]
      set hold [worst_arrival $leaves min]
      if {$setup ne ""} {
        set setup [expr {$setup - $mean_late}]
      }
      if {$hold ne ""} {
        set hold [expr {$hold - $mean_early}]
      }
    } else {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      set setup [worst_required $drivers max]
      set hold [worst_required $drivers min]
      if {$setup ne ""} {
        set setup [expr {$mean_late + $period - $setup_uncertainty - $setup}]
      }
      if {$hold ne ""} {
        set hold [expr {$mean_early + $hold_uncertainty - $hold}]
      }
    }
    # A pin that no path uses here, such as a link input that the partition
    # only forwards in another context, has no figure.
    if {$setup eq "" && $hold eq ""} continue
    set setup_text [expr {$setup eq "" ? "--" : [format %.4f $setup]}]
    set hold_text [expr {$hold eq "" ? "--" : [format %.4f $hold]}]
    lappend lines [join [list $name $setup_text $hold_text] \t]
    incr written
  }
}
if {$written == 0} {
  fail "no boundary pin has a figure"
}

set out [open $figures_file w]
puts $out [join $lines \n]
close $out
puts [format "partition pins %s: %d pins, mean clock arrival %.3f ns late, %.3f ns early, in %s" \
        $corner $written $mean_late $mean_early $figures_file]
