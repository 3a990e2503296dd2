# ============================================================================
# check_input_slew.tcl  Final partition timing at a stated input slew
# ============================================================================

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners      {slow fast}
set macros       {RM_IHPSG13_2P_256x32_c2_bm_bist}
set database     $::env(PORT_DB)
set spef_prefix  $::env(PORT_SPEF)
set sdc_file     constraints/sdi_port.func.sdc
set input_slew   $::env(INPUT_SLEW)
set out_dir      $::env(SLEW_OUT)

source flow/lib/kit.tcl

# ---- Inputs ----------------------------------------------------------------
foreach file [concat $database $sdc_file [lmap corner $corners {set x ${spef_prefix}_$corner.spef}]] {
  if {![file exists $file]} {
    puts "RESULT missing $file"
    exit 1
  }
}

read_kit_liberty $corners $macros
read_db $database
foreach corner $corners {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}

# ---- Constraints -----------------------------------------------------------
# The function constraints as sign-off reads them, with scan_en held low.
# For a stated slew, a run-time copy leaves out the buf_4 driver of the
# data inputs, since a driving cell would win over set_input_transition.
set clock_tree_built 1
file mkdir $out_dir
set copy $out_dir/sdi_port.func.sdc
set in [open $sdc_file r]
set text [read $in]
close $in
if {$input_slew ne "buf_4"} {
  set driver_line {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [lsearch -all -inline -not [all_inputs] [get_ports clk_video]]}
  set at [string first $driver_line $text]
  if {$at < 0} {
    puts "RESULT unparsed: the data input driver is not in $sdc_file"
    exit 1
  }
  set text [string replace $text $at [expr {$at + [string length $driver_line] - 1}] ""]
}
set out [open $copy w]
puts -nonewline $out $text
close $out
read_sdc $copy
set_propagated_clock [all_clocks]

set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk_video]]
if {$input_slew ne "buf_4"} {
  set_input_transition $input_slew $data_inputs
}

# ---- Slew at the pins ------------------------------------------------------
# The largest slew at a data input shows that the stated slew took effect.
set largest 0.0
foreach port $data_inputs {
  foreach property {slew_max_rise slew_max_fall} {
    set largest [expr {max($largest, [get_property $port $property])}]
  }
}
puts [format "RESULT input_slew %s largest %.3f" $input_slew $largest]

# ---- Slack -----------------------------------------------------------------
proc worst_slack {corner delay args} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set groups {io_rx_data xp_tx_data xb_in lk_w_up_i lk_w_dn_i lk_e_up_i lk_e_dn_i
            ft_w_i ft_e_i port_id scan_in scan_en test_mode}
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set slack [worst_slack $corner $delay]
    if {$slack eq ""} {
      puts "RESULT unparsed: no $check path at the $corner corner"
      exit 1
    }
    puts [format "RESULT design %s %s %.3f" $corner $check $slack]
    foreach group $groups {
      set slack [worst_slack $corner $delay -from [get_ports $group*]]
      if {$slack eq ""} {
        set slack none
      } else {
        set slack [format %.3f $slack]
      }
      puts [format "RESULT group %s %s %s %s" $group $corner $check $slack]
    }
  }
}
puts "RESULT done"
