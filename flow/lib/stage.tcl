# ============================================================================
# stage.tcl  Loading and saving a stage database
# ============================================================================

# A stage starts from the previous stage's database, with every corner's
# Liberty and the flow's own reading of the function mode SDC.
proc load_stage {db_file sdc_file} {
  read_kit_liberty $::corners $::macros
  read_db $db_file
  set ::flow_scan_free 1
  read_sdc $sdc_file
  set_kit_rc
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_verilog $::build_dir/$name.v
}
