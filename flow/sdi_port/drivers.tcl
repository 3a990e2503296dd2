# ============================================================================
# drivers.tcl  sdi_port repair of drivers over their limits
# ============================================================================

# A buffer or inverter takes the next size up, and any other driver gets an
# sg13g2_buf_8 beside it. Drivers on the clock tree are left as built. Each
# step is printed with the prefix, and the names of the touched nets are
# returned.
proc repair_drivers {prefix drivers} {
  set touched {}
  set index 0
  set upsized 0
  foreach driver $drivers {
    set pin    [sta::find_pin $driver]
    set inst   [sta::sta_to_db_inst [$pin instance]]
    set net    [sta::sta_to_db_net [$pin net]]
    set master [[$inst getMaster] getName]
    if {[$net getSigType] eq "CLOCK" || [string match clk* [$inst getName]]} {
      puts "$prefix pass: $driver on the clock tree, left as it is"
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
      set next [dict get {1 4 2 4 4 8 8 16 16 16} $size]
      if {$next == $size} {
        puts "$prefix pass: $driver ($master) at its largest size"
        continue
      }
      replace_cell [$pin instance] sg13g2_${kind}_$next
      puts "$prefix pass: $driver ($master) now sg13g2_${kind}_$next, net [$net getName]"
      lappend touched [$net getName]
      incr upsized
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [$pin net]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
    puts "$prefix pass: $driver ($master) buffered by ${prefix}_$index, net [$net getName]"
    lappend touched [$net getName]
    incr index
  }
  puts "$prefix pass: $index buffers, $upsized cells upsized"
  return $touched
}

# Logic gates on the paths within slack_max of their requirement whose nets
# carry more than cap_min pF. Single-size gates there drive long wires that
# the setup repair neither sizes nor buffers. The margin is wide, since the
# session reads freed nets from their global routes, which came out up to
# 0.2 ns short of their extraction. Buffers, inverters and delay cells are
# left to the repair: at a margin of 0.3 ns they added 49 drivers, feed-
# through buffers and a hold delay cell among them, and the incremental
# route of the changes overflowed (GRT-0232).
proc path_drivers {slack_max cap_min} {
  set drivers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $slack_max] {
    foreach point [get_property $path points] {
      set pin [$point pin]
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv|dly)} [get_property [$pin instance] ref_name]]} {
        continue
      }
      set cap [sta::format_capacitance [[$pin net] capacitance [sta::cmd_scene] max] 4]
      if {$cap > $cap_min} {
        lappend drivers [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $drivers]
}

# A register that the tree builder left on a branch net, beside the branch's
# leaf buffers, gets the clock at the end of the branch's wire. Behind a
# mouth buffer that wire crosses the stack (169 ps of slew at the typical
# corner on one register of the pin channel), so each such register moves
# to the nearest leaf buffer of its branch that has a free sink. The moved
# registers are returned.
proc move_branch_sinks {} {
  set block [ord::get_db_block]
  set moved {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clock_mouth_* [[$driver getInst] getName]]} {
      continue
    }
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {[llength $leaves] == 0} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        set leaf_net [[$leaf findITerm X] getNet]
        set sinks [llength [lmap sink [$leaf_net getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]]
        if {$sinks >= 8} {
          continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts "clock sinks: [[$iterm getInst] getName] on [$net getName] finds no leaf with a free sink"
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      lappend moved [$iterm getInst]
      puts [format "clock sinks: %s moved from %s to %s, %.0f um away" [[$iterm getInst] getName] \
        [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    }
  }
  return $moved
}

# A clock buffer whose loads lie on average more than limit_um away is moved
# to their centroid when that brings it nearer its own driver too, then
# legalised with every other cell locked. The moved buffers are returned.
proc move_clock_buffers {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set input  [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }

    lassign [$inst getLocation] x y
    set sum_x 0
    set sum_y 0
    set sum_distance 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
      incr sum_distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      incr loads
    }
    if {$loads == 0 || $sum_distance / $loads <= $limit} {
      continue
    }

    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set input_now [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set input_new [expr {abs($driver_x - $centre_x) + abs($driver_y - $centre_y)}]
    if {$input_new >= $input_now} {
      continue
    }
    $inst setLocation $centre_x $centre_y
    lappend moved $inst
    puts [format "clock move: %s from (%.1f, %.1f) to (%.1f, %.1f) um, loads %.0f um away on average, input wire %.0f um, was %.0f um" \
      [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] \
      [ord::dbu_to_microns [expr {$sum_distance / $loads}]] \
      [ord::dbu_to_microns $input_new] [ord::dbu_to_microns $input_now]]
  }
  if {[llength $moved] == 0} {
    return {}
  }

  # Legalise the moved buffers alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved {
    lassign [$inst getLocation] x y
    puts [format "clock move: %s legalised at (%.1f, %.1f) um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $moved
}
