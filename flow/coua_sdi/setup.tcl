# ============================================================================
# setup.tcl  Design, views, corners and parasitics of the subsystem top
# ============================================================================

# ---- Names and paths -------------------------------------------------------
set design     coua_sdi
set build_dir  build/coua_sdi
set port_views build/sdi_port/abstract
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
if {[info exists ::env(PORT_VIEWS)]} {
  set port_views $::env(PORT_VIEWS)
}

set macros    {RM_IHPSG13_1P_256x64_c2_bm_bist}
set port_cell sdi_port
set corners   {slow fast}
set sdc_file  constraints/coua_sdi.func.sdc

source flow/lib/kit.tcl
source flow/lib/report.tcl

# ---- Corners ---------------------------------------------------------------
# Setup is repaired at the slow corner while the fast one is loaded for hold.
# The partitions come as hardened blocks with a timing view per corner.
read_kit_liberty $corners $macros
foreach corner $corners {
  set port_lib $port_views/${port_cell}_$corner.lib
  if {[file exists $port_lib]} {
    read_liberty -corner $corner $port_lib
  } else {
    puts "WARNING: no $port_lib, so paths through the partitions are not timed"
  }
}

# ---- Design ----------------------------------------------------------------
# A stage starts from the netlist or from the database that the one before it
# saved, named by stage_input.
if {[file extension $stage_input] eq ".v"} {
  read_kit_lef $macros
  read_lef $port_views/$port_cell.lef
  read_verilog $build_dir/$stage_input
  link_design $design
} else {
  read_db $build_dir/$stage_input
}

# ---- Parasitics ------------------------------------------------------------
set_kit_rc

# ---- Cells -----------------------------------------------------------------
# Clock gates stay where the RTL put them, and dfrbp_2 has no scan twin.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# ---- Clock tree queries ----------------------------------------------------
# A buffer that drives a net, unlike the tree builder's dummy loads
proc clock_buffer {inst} {
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst getFirstOutput]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL"}]
}

# Register and SRAM clock pins on a net that also feeds clock buffers,
# where only leaf nets should carry them
proc branch_sinks {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set feeds 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[clock_buffer $inst]} {
        set feeds 1
      } elseif {[string match RM_IHPSG13_* [$master getName]] || ([$master isSequential] && ![$master isBlock]
                && ![string match *lgcp* [$master getName]])} {
        lappend sinks $iterm
      }
    }
    if {$feeds} {
      lappend found {*}$sinks
    }
  }
  return $found
}

# The clock port above a pin through buffers alone, or "" behind a gate
proc ungated_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# ---- Clock trim on extracted wires -----------------------------------------
# The four partitions' registers are brought within a tolerance (15 ps unless
# given) of the slowest, then to the hub's mean plus the partition skew, at
# the slow corner. Pads stand beside their loads, never at a branch start,
# since a change on the trunk's shared net reroutes every branch. New wires
# are stubs without parasitics until the next extraction.
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc hub_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_video -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# A partition's registers less the skew: its clock pin plus the clock
# stage's insertion delay and skew, or plus the offset that the last stage
# sets for each partition in port_register_offset
proc port_register_time {index} {
  if {[info exists ::port_register_offset($index)]} {
    set offset $::port_register_offset($index)
  } else {
    set block [ord::get_db_block]
    set insertion [[odb::dbDoubleProperty_find $block partition_insertion] getValue]
    set skew [[odb::dbDoubleProperty_find $block partition_skew] getValue]
    set offset [expr {$insertion - $skew}]
  }
  return [expr {[clock_arrival u_port$index/clk_video] + $offset}]
}

proc port_pins_spread {} {
  set times [lmap index {0 1 2 3} {port_register_time $index}]
  return [list [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] [lsearch $times [tcl::mathfunc::min {*}$times]]]
}

# Registers of the partitions less the skew, against the hub's mean
proc port_lateness {} {
  set sum 0.0
  foreach index {0 1 2 3} {
    set sum [expr {$sum + [port_register_time $index]}]
  }
  return [expr {$sum / 4.0 - [hub_register_mean]}]
}

# A pad in front of the loads, sized for the error that error_of returns,
# or none where no size shrinks the error
proc trim_pad {loads x y error_of} {
  set block [ord::get_db_block]
  set before [expr {abs([{*}$error_of])}]
  set load_net [[lindex $loads 0] getNet]
  set pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  incr ::trim_count
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list $x $y] \
    -buffer_name clk_video_trim_$::trim_count -net_name clk_video_trim_$::trim_count
  set pad [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
  set best ""
  foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    replace_cell [get_cells [$pad getName]] $cell
    set error [expr {abs([{*}$error_of])}]
    if {$best eq "" || $error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  if {$best_error < $before - 0.005} {
    replace_cell [get_cells [$pad getName]] $best
    puts [format "clock trim: %s %s, error %.3f ns, was %.3f" [$pad getName] $best $best_error $before]
    return 1
  }
  set pad_net [[$pad findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  return 0
}

# The buffers that drive a partition clock pin alone, up to the shared trunk
proc branch_buffers {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set sinks 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks != 1 || $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    lappend found [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

# The pads between the clock port's net and the trunk's root, which clock
# the four partitions alone
proc trunk_pads {video_net} {
  set found {}
  set net [[[[ord::get_db_block] findInst clk_video_trunk_root] findITerm A] getNet]
  while {$net ne $video_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    lappend found [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

# Up to count pads that clock the hub alone, from the clock port's net on
proc hub_pads {video_net count} {
  set found {}
  set trunk_side [[ord::get_db_block] findInst clk_video_trunk_root]
  while {[[$trunk_side findITerm A] getNet] ne $video_net} {
    set trunk_side [[[[$trunk_side findITerm A] getNet] getFirstOutput] getInst]
  }
  set net $video_net
  while {[llength $found] < $count} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $trunk_side || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
      if {$next ne ""} {
        return $found
      }
      set next $inst
    }
    if {$next eq "" || ![string match sg13g2_buf_* [[$next getMaster] getName]]} break
    lappend found $next
    set net [[$next findITerm X] getNet]
  }
  return $found
}

# The spread of the four partitions' registers
proc branch_spread {} {
  lassign [port_pins_spread] slowest earliest
  return [expr {$slowest - $earliest}]
}

proc trim_clock {{tolerance 0.015}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::trim_count 0
  set resized 0

  # Branches
  # A pad or a new size counts by the spread of all four. Judged against the
  # slowest of the other three alone, the smallest pad (about 0.09 ns) can
  # make the earliest branch the latest one round after round, and the
  # branches then never come within the tolerance.
  for {set round 0} {$round < 16} {incr round} {
    lassign [port_pins_spread] slowest earliest index
    if {$slowest - $earliest <= $tolerance} break
    set pin [[$block findInst u_port$index] findITerm clk_video]
    lassign [$pin getAvgXY] found x y
    if {[trim_pad [list $pin] [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 4.0}] branch_spread]} continue

    # Finer steps: the one new size of a buffer of the earliest or the
    # slowest branch, between the shared trunk and the pin, that brings the
    # four closest
    set times [lmap other {0 1 2 3} {port_register_time $other}]
    set latest [lsearch $times [tcl::mathfunc::max {*}$times]]
    set before [branch_spread]
    set best ""
    set best_error $before
    set buffers [branch_buffers $pin]
    if {$latest != $index} {
      lappend buffers {*}[branch_buffers [[$block findInst u_port$latest] findITerm clk_video]]
    }
    foreach buffer $buffers {
      set master [[$buffer getMaster] getName]
      foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
        if {$cell eq $master} continue
        replace_cell [get_cells [$buffer getName]] $cell
        set error [branch_spread]
        if {$error < $best_error - 0.003} {
          set best [list $buffer $cell]
          set best_error $error
        }
      }
      replace_cell [get_cells [$buffer getName]] $master
    }
    if {$best eq ""} break
    lassign $best buffer cell
    replace_cell [get_cells [$buffer getName]] $cell
    incr resized
    puts [format "clock trim: %s %s, error %.3f ns, was %.3f" [$buffer getName] $cell $best_error $before]
  }

  # Partitions against the hub
  set video_net [[$block findBTerm clk_video] getNet]
  for {set round 0} {$round < 8 && abs([port_lateness]) > $tolerance} {incr round} {
    set trunk_side [$block findInst clk_video_trunk_root]
    while {[[$trunk_side findITerm A] getNet] ne $video_net} {
      set trunk_side [[[[$trunk_side findITerm A] getNet] getFirstOutput] getInst]
    }
    set hub_roots {}
    foreach iterm [$video_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ne $trunk_side && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        lappend hub_roots $iterm
      }
    }
    if {[port_lateness] < 0} {
      lassign [$trunk_side getLocation] x y
      set loads [list [$trunk_side findITerm A]]
    } else {
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $hub_roots {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $hub_roots])}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $hub_roots {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $hub_roots])}]
      set loads $hub_roots
    }
    if {![trim_pad $loads [expr {$x / $dbu}] [expr {$y / $dbu}] port_lateness]} break
  }

  # Finer steps: the one new size of a pad between the clock pin and the
  # trunk's root, or of one of the first pads in front of the hub's tree,
  # that brings the partitions closest
  for {set round 0} {$round < 4 && abs([port_lateness]) > $tolerance} {incr round} {
    set before [expr {abs([port_lateness])}]
    set best ""
    set best_error $before
    foreach buffer [concat [trunk_pads $video_net] [hub_pads $video_net 8]] {
      set master [[$buffer getMaster] getName]
      foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
        if {$cell eq $master} continue
        replace_cell [get_cells [$buffer getName]] $cell
        set error [expr {abs([port_lateness])}]
        if {$error < $best_error - 0.003} {
          set best [list $buffer $cell]
          set best_error $error
        }
      }
      replace_cell [get_cells [$buffer getName]] $master
    }
    if {$best eq ""} break
    lassign $best buffer cell
    replace_cell [get_cells [$buffer getName]] $cell
    incr resized
    puts [format "clock trim: %s %s, error %.3f ns, was %.3f" [$buffer getName] $cell $best_error $before]
  }

  lassign [port_pins_spread] slowest earliest
  foreach index {0 1 2 3} {
    puts [format "clock trim: u_port%d clock pin at %.3f ns, registers less the skew at %.3f ns" $index \
      [clock_arrival u_port$index/clk_video] [port_register_time $index]]
  }
  puts [format "clock trim: %d pads, %d buffers resized, pins within %.3f ns, partitions %.3f ns off the hub's mean plus skew" \
    $::trim_count $resized [expr {$slowest - $earliest}] [port_lateness]]
}

# ---- Partition diodes after a repair ---------------------------------------
# A repair buffer in front of a partition input leaves the pin's diode on the
# buffer's input net. The diode nearest the pin on that net is moved onto
# the pin's own net again.
proc diodes_to_pins {} {
  set block [ord::get_db_block]
  set moved 0
  foreach index {0 1 2 3} {
    foreach iterm [[$block findInst u_port$index] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      set diodes [lmap other [$net getITerms] {expr {[string match sg13g2_antennanp [[[$other getInst] getMaster] getName]] ? $other : [continue]}}]
      if {[llength $diodes] > 0} continue
      lassign [$iterm getAvgXY] found x y

      # The diode is looked for up to sixteen buffers upstream, since the
      # clock trim can put a chain of pads in front of a clock pin (more
      # than four before u_port3's in clean build 12).
      set best ""
      set upstream $net
      for {set step 0} {$step < 16 && $best eq ""} {incr step} {
        set driver [$upstream getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set upstream [$input getNet]
        foreach other [$upstream getITerms] {
          if {![string match partition_diode_* [[$other getInst] getName]]} continue
          lassign [[$other getInst] getLocation] diode_x diode_y
          set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
      }
      if {$best ne ""} {
        $best disconnect
        $best connect $net
        incr moved
      }
    }
  }
  puts "diodes moved onto their partition pins: $moved"
}
