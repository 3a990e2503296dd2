# ============================================================================
# input_slew.tcl  Stated slew at the partition's data inputs
# ============================================================================

# Every data input (all but clk_video) is closed for this slew at every
# corner, and the timing views carry it as each input pin's max_transition.
# The top must deliver it at the partition's pins. The feedthroughs and the
# expansion bus cross the 20-um channels from one partition into the next
# without repeaters, since the channels have no room for them, and their
# input pins stand over the SRAM stack at the end of a long pin wire, so the
# stated slew is 0.80 ns.
set input_slew 0.80

# A run-time copy of the function constraints in which the data inputs take
# the stated slew in place of the sign-off driver (sg13g2_buf_4). The copy
# is needed because a driving cell wins over set_input_transition.
proc write_input_slew_sdc {sdc copy} {
  set in [open $sdc r]
  set text [read $in]
  close $in
  set driver {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [lsearch -all -inline -not [all_inputs] [get_ports clk_video]]}
  set at [string first $driver $text]
  if {$at < 0} {
    error "no data input driver in $sdc"
  }
  set slew "set_input_transition $::input_slew \[lsearch -all -inline -not \[all_inputs\] \[get_ports clk_video\]\]"
  set text [string replace $text $at [expr {$at + [string length $driver] - 1}] $slew]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
}
