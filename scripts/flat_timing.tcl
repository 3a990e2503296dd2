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

set parasitics [expr {$no_spef ? "no parasitics" : "extracted parasitics"}]
append parasitics [expr {$clock_tree_built ? ", propagated clocks" : ", ideal clocks"}]
puts [format "flat %-5s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f  (%s)" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $parasitics]
puts "paths in $report"

if {$setup_wns < 0 || $hold_wns < 0} {
  fail "negative slack in $mode at $corner"
}
puts "PASS flat timing $mode $corner"
