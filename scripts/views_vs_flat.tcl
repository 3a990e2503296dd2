# ============================================================================
# views_vs_flat.tcl  Partition pin slack through the views against flat
# ============================================================================

set check_name "views against flat"
source scripts/boundary.tcl

set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set out_dir [setting FLAT_OUT build/flat]
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}

# ---- Inputs ----------------------------------------------------------------
# The top as its sign-off times it: its own netlist and extraction, and the
# partition through its Liberty view of the corner.
set top_run [setting FLAT_TOP_RUN build/signoff/coua_sdi]
set views   [setting PORT_VIEWS build/sdi_port/abstract]
set kit_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set top_netlist [setting TOP_NETLIST $top_run/layout/final.v]
set top_spef    [setting TOP_SPEF    $top_run/parasitics/$kit_corner.spef]
set port_view   $views/sdi_port_$corner.lib
set sdc         [setting FLAT_SDC    constraints/coua_sdi.$mode.sdc]
set flat_figures $out_dir/boundary_${mode}_$corner.tsv
require_files [list $top_netlist $top_spef $port_view $sdc $flat_figures]

set comparison_table $out_dir/views_vs_flat_${mode}_$corner.rst
set comparison_summary $out_dir/views_vs_flat_${mode}_$corner.txt
file delete $comparison_table $comparison_summary

# ---- Flat figures ----------------------------------------------------------
set flat {}
set figures [open $flat_figures r]
gets $figures
while {[gets $figures line] >= 0} {
  lassign [split $line \t] instance group setup_slack hold_slack
  dict set flat $instance $group [list $setup_slack $hold_slack]
}
close $figures
if {[dict size $flat] != 4} {
  fail "$flat_figures holds [dict size $flat] instances, not four"
}

# ---- Design ----------------------------------------------------------------
if {[catch {
  read_kit_views $corner
  read_liberty $port_view
  read_verilog $top_netlist
  set linked [link_design -no_black_boxes coua_sdi]
} message]} {
  fail "the netlist and views do not read or link: $message"
}
if {!$linked} {
  fail "the netlist does not link"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == sdi_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail "expected four sdi_port instances, found [llength $partitions]"
}
if {[catch {read_spef $top_spef} message]} {
  fail "$top_spef does not read: $message"
}
set unannotated [unannotated_nets]
if {[llength $unannotated]} {
  fail "[llength $unannotated] nets have no parasitics, such as [lrange $unannotated 0 4]"
}
set clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc does not read: $message"
}
set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]

# ---- Slack at the partition pins -------------------------------------------
# Through a view every partition pin is a leaf pin, so its slack is the
# worst of the paths through it, as in flat timing.
set rows {}
set differences {}
foreach instance $partitions {
  foreach {group ports direction budget} $::port_groups {
    set port [lindex $ports 0]
    set pins [bits $instance $port]
    set views_setup [worst_slack $pins max]
    set views_hold [worst_slack $pins min]
    set flat_setup ""
    set flat_hold ""
    if {[dict exists $flat $instance $group]} {
      lassign [dict get $flat $instance $group] flat_setup flat_hold
    }
    if {$views_setup eq "" && $views_hold eq "" && $flat_setup eq "" && $flat_hold eq ""} continue
    set setup_difference ""
    set hold_difference ""
    if {$views_setup ne "" && $flat_setup ne ""} {
      set setup_difference [expr {$views_setup - $flat_setup}]
      keep_worst differences setup $setup_difference "$instance $group" 1
    }
    if {$views_hold ne "" && $flat_hold ne ""} {
      set hold_difference [expr {$views_hold - $flat_hold}]
      keep_worst differences hold $hold_difference "$instance $group" 1
    }
    lappend rows [list $instance $group [format_ns $views_setup] [format_ns $flat_setup] [format_ns $setup_difference] \
                    [format_ns $views_hold] [format_ns $flat_hold] [format_ns $hold_difference]]
  }
}
if {[dict size $differences] == 0} {
  fail "no partition pin has slack both through the views and flat"
}

# ---- Table and summary -----------------------------------------------------
set title "Worst slack through the partition pins, $mode mode, $corner corner, views against flat (ns)"
set header {Instance Group "Setup, views" "Setup, flat" "Difference" "Hold, views" "Hold, flat" "Difference"}
set table [open $comparison_table w]
puts $table [rst_table $title $header $rows]
puts $table ""
puts $table "Each difference is the views' slack less the flat slack, so a positive"
puts $table "figure is the optimism of timing the top through the partition's views."
close $table

set lines {}
lappend lines [format "views %-5s %-4s setup WNS %7.3f  hold WNS %7.3f" $mode $corner $setup_wns $hold_wns]
foreach side {setup hold} {
  set value [figure $differences $side]
  if {$value eq ""} continue
  lappend lines [format "largest %s optimism of the views %+.3f ns (%s)" $side $value [figure_bit $differences $side]]
}
set text [open $comparison_summary w]
puts $text [join $lines \n]
close $text
puts [join $lines \n]
puts "comparison in $comparison_table"
puts "DONE views against flat $mode $corner"
