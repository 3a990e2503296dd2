# ============================================================================
# channel.tcl  Repeaters between the pin channel and north band
# ============================================================================

# A net between the receive FIFOs' pin channel and the north band can only
# run east along the channel and up the column, but the global router keeps
# near its bounding box and would cross the SRAMs. Each such net gets a
# repeater at the channel's east mouth for its loads on the far side, 20 um
# into the column, so that legalization keeps the repeaters east of the
# stack. A clock net whose loads all lie on the far side keeps its levels,
# and its driver moves to the mouth instead.
proc stack_bounds {block} {
  set ::channel_south 0
  set ::channel_north 0
  set ::stack_top     0
  set ::stack_east    0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set ::stack_top  [expr {max($::stack_top, [$box yMax])}]
    set ::stack_east [expr {max($::stack_east, [$box xMax])}]
    if {[string match u_fifo_aud* [$inst getName]]} {
      set ::channel_south [$box yMax]
    } elseif {[string match u_fifo_meta* [$inst getName]]} {
      set ::channel_north [$box yMin]
    }
  }
}

# The SRAMs' own pins lie just inside their outlines, so both sides take
# 1 um of the outline in.
proc channel_side {iterm} {
  set edge [ord::microns_to_dbu 1.0]
  lassign [$iterm getAvgXY] found x y
  if {$x < $::stack_east && $y >= $::channel_south - $edge && $y <= $::channel_north + $edge} {
    return channel
  }
  if {$y >= $::stack_top - $edge} {
    return north
  }
  return other
}

proc repeat_at_mouth {block sig_type master_name prefix} {
  stack_bounds $block
  set mouth_x [expr {$::stack_east + [ord::microns_to_dbu 20.0]}]
  set mouth_y [expr {($::channel_south + $::channel_north) / 2}]
  set master [[ord::get_db] findMaster $master_name]
  set repeaters 0
  set moved 0

  foreach net [$block getNets] {
    if {[$net getSigType] ne $sig_type || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [channel_side $driver] eq "other"} {
      continue
    }
    set far_side [expr {[channel_side $driver] eq "channel" ? "north" : "channel"}]
    set far {}
    foreach iterm $loads {
      if {[channel_side $iterm] eq $far_side} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      continue
    }

    set inst [$driver getInst]
    if {$sig_type eq "CLOCK" && [llength $far] == [llength $loads]} {
      $inst setLocation $mouth_x $mouth_y
      $inst setPlacementStatus PLACED
      incr moved
      continue
    }

    set name ${prefix}_$repeaters
    set buffer [odb::dbInst_create $block $master $name]
    set far_net [odb::dbNet_create $block $name]
    $far_net setSigType $sig_type
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    $buffer setLocation $mouth_x $mouth_y
    $buffer setPlacementStatus PLACED
    incr repeaters
  }
  puts "$sig_type nets at the channel's mouth: $repeaters repeaters, $moved drivers moved"
}
