# ============================================================================
# xb_hold.tcl  Expansion bus hold by delay cells as input buffers
# ============================================================================

# xb_in hold is closed for early data. A bit that is short of it has its
# station flop beside its input buffer, in the column east of the stack
# where the bus's wires arrive. Hold buffers there were legalized up to
# 216 um away, onto the far side of the stack, and the global route then
# overflowed over the stack on 1,243 edges. The input buffer itself
# therefore takes the smallest delay cell that covers the shortfall, which
# adds no cell and no net. A swap that would leave the buffer's paths under
# setup_floor of setup slack is taken back.
proc delay_bus_inputs {hold_margin setup_floor} {
  set delays {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set swapped 0
  set short {}
  foreach port [get_ports {xb_in[*]}] {
    set name [get_full_name $port]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] != 1} {
      error "xb_hold: $name has [llength $loads] loads beside its diodes, where its input buffer should be the only one"
    }
    set load [get_full_name [lindex $loads 0]]
    if {[get_property [get_pins $load] slack_min] >= $hold_margin} continue

    set cell [get_cells -of_objects [get_pins $load]]
    set master [get_property $cell ref_name]
    set output [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]
    if {[string match sg13g2_buf_* $master]} {
      set candidates $delays
    } elseif {[lsearch $delays $master] >= 0} {
      set candidates [lrange $delays [expr {[lsearch $delays $master] + 1}] end]
    } else {
      error "xb_hold: $name enters [get_full_name $cell] ($master), neither a buffer nor a delay cell"
    }

    set kept $master
    foreach candidate $candidates {
      replace_cell $cell $candidate
      if {[get_property [get_pins $output] slack_max] < $setup_floor} {
        replace_cell $cell $kept
        break
      }
      set kept $candidate
      if {[get_property [get_pins $load] slack_min] >= $hold_margin} break
    }
    if {$kept ne $master} {
      incr swapped
      puts [format "xb_hold: %s %s now %s, hold slack %+.3f ns" \
              $name $master $kept [get_property [get_pins $load] slack_min]]
    }
    if {[get_property [get_pins $load] slack_min] < $hold_margin} {
      lappend short $name
    }
  }
  puts "xb_hold: $swapped xb_in input buffers made delay cells, [llength $short] still short of hold: $short"
  return $swapped
}
