# ============================================================================
# report.tcl  Stage reports and figures
# ============================================================================

# Figures of one stage go into NAME.rpt beside the database, and as
# "key value" lines into NAME.figures for the run records.
proc report_stage {name} {
  set dir $::build_dir/reports
  file mkdir $dir
  set report $dir/$name.rpt
  set figures [open $dir/$name.figures w]

  # ---- Slack at every corner
  foreach corner $::corners {
    puts $figures [format "%-24s %.3f" setup_wns_$corner [sta::worst_slack -max -corner $corner]]
    puts $figures [format "%-24s %.3f" setup_tns_$corner [sta::total_negative_slack -max -corner $corner]]
    puts $figures [format "%-24s %.3f" hold_wns_$corner  [sta::worst_slack -min -corner $corner]]
    puts $figures [format "%-24s %.3f" hold_tns_$corner  [sta::total_negative_slack -min -corner $corner]]
  }

  # ---- Size and utilization
  lassign [cell_figures] cells cell_area sram_area core_area
  set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
  puts $figures [format "%-24s %d"   cells $cells]
  puts $figures [format "%-24s %.0f" cell_area_um2 $cell_area]
  puts $figures [format "%-24s %.1f" utilization_pct $utilization]
  close $figures

  report_checks -path_delay max -scenes slow -group_path_count 20 \
    -format end > $report
  report_checks -path_delay max -scenes slow -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 \
    -format end >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  report_cell_usage -file $dir/$name.cells
}

# Standard cells, their area, the SRAM area and the core area, in um2. Fill,
# decap and antenna diodes are not counted, as the floorplan's utilization
# is defined.
proc cell_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set sram_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]] \
                && ![string match *antenna* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [list $cells $cell_area $sram_area $core_area]
}
