# ============================================================================
# floorplan.tcl  Outline, partitions, library SRAMs and pins of the top
# ============================================================================

set stage_input 1_synth.v
source flow/coua_sdi/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Grid ------------------------------------------------------------------
# Origins snap to the site width in x and to the Metal1 pitch in y, so that
# the partitions' pins land on the top's tracks.
set site_w 0.48
set row_h  3.78

proc snap {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-6) * $pitch * 1000) / 1000.0}]
}

proc snap_down {value pitch} {
  return [expr {round(floor($value / $pitch + 1e-6) * $pitch * 1000) / 1000.0}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---- Outline ---------------------------------------------------------------
# West to east: margin, u_port0, channel, u_port1, hub, u_port2, channel,
# u_port3, margin. The hub region is 960 um wide so that each gap beside its
# SRAMs, the only way south out of their pin channel, is 88 um.
set port_master [[ord::get_db] findMaster $port_cell]
set port_w [microns [$port_master getWidth]]
set port_h [microns [$port_master getHeight]]

set margin_w  [snap 20.0 $site_w]
set channel_w [snap 20.0 $site_w]
set hub_w     [snap 960.0 $site_w]
set south_h   [snap_down 30.0 0.42]
set north_h   20.0

set port_x(0) $margin_w
set port_x(1) [snap [expr {$port_x(0) + $port_w + $channel_w}] $site_w]
set hub_x     [snap [expr {$port_x(1) + $port_w}] $site_w]
set port_x(2) [snap [expr {$hub_x + $hub_w}] $site_w]
set port_x(3) [snap [expr {$port_x(2) + $port_w + $channel_w}] $site_w]
set port_y    $south_h

set die_w [snap [expr {$port_x(3) + $port_w + $margin_w}] $site_w]
set die_h [snap [expr {$port_y + $port_h + $north_h}] 0.42]

# Pins sit on the die edge, so the rows keep one row height clear of it.
set core_x $site_w
set core_y $row_h
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x $core_y [expr {$die_w - $core_x}] [expr {$die_h - $core_y}]]

puts [format "outline %.2f x %.2f um, aspect %.2f" $die_w $die_h [expr {$die_w / $die_h}]]

make_kit_tracks

# ---- Partitions ------------------------------------------------------------
foreach index {0 1 2 3} {
  set inst [$block findInst u_port$index]
  if {$inst eq "NULL"} {
    error "no instance u_port$index in the netlist"
  }
  place_inst -name u_port$index -location [list $port_x($index) $port_y] -orientation R0 -status FIRM
}

# ---- Library SRAMs ---------------------------------------------------------
# Both banks face each other across a 60-um pin channel above the crossing
# buses, which never meet them (bank 1 upright at the top, bank 0 mirrored).
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $macros 0]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
if {[llength $banks] != 2 || ![string match *u_bank0* [lindex $banks 0]] || ![string match *u_bank1* [lindex $banks 1]]} {
  error "expected the two library banks u_bank0 and u_bank1, found: $banks"
}

set sram_master [[ord::get_db] findMaster [lindex $macros 0]]
set sram_w [microns [$sram_master getWidth]]
set sram_h [microns [$sram_master getHeight]]
set pin_channel 60.0

set sram_x  [snap [expr {$hub_x + ($hub_w - $sram_w) / 2.0}] $site_w]
set bank1_y [snap_down [expr {$port_y + $port_h - $sram_h}] 0.42]
set bank0_y [snap_down [expr {$bank1_y - $pin_channel - $sram_h}] 0.42]

# The lowest bank must clear the highest Metal5 pin that crosses the hub.
set crossing_top 0.0
foreach mterm [$port_master getMTerms] {
  if {![string match xb_* [$mterm getName]] && ![string match ft_* [$mterm getName]]} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set crossing_top [expr {max($crossing_top, $port_y + [microns [$box yMax]])}]
    }
  }
}
if {$bank0_y < $crossing_top} {
  error [format "library bank 0 at y %.2f meets the crossing pins, which reach y %.2f" $bank0_y $crossing_top]
}
puts [format "library banks at y %.2f and %.2f, crossing pins up to y %.2f" $bank0_y $bank1_y $crossing_top]

place_inst -name [lindex $banks 0] -location [list $sram_x $bank0_y] -orientation MX -status FIRM
place_inst -name [lindex $banks 1] -location [list $sram_x $bank1_y] -orientation R0 -status FIRM

# ---- Rows ------------------------------------------------------------------
# The margins keep their rows for the port buffers and the channels for the
# antenna diodes of the partition inputs that face them.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 10.0

# The gaps beside the SRAMs hold no rows, since they are the only way south
# on Metal2 and Metal4 out of the pin channel.
set bank_box [[$block findInst [lindex $banks 0]] getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_west [expr {[$box xMin] >= round($hub_x * $dbu) && [$box xMax] <= [$bank_box xMin]}]
  set in_east [expr {[$box xMin] >= [$bank_box xMax] && [$box xMax] <= round(($hub_x + $hub_w) * $dbu)}]
  if {$in_west || $in_east} {
    odb::dbRow_destroy $row
  }
}

# Soft blockages keep the hub's logic out of the margins, the channels and
# the strips in front of the partitions during global placement. Port and
# repair buffers may still use those rows later.
set south_top [expr {round($port_y * $dbu)}]
set north_bottom [expr {round(($port_y + $port_h) * $dbu)}]
set die_top [[$block getDieArea] yMax]
set strips [list \
  0 0 [expr {round($port_x(0) * $dbu)}] $die_top \
  [expr {round(($port_x(0) + $port_w) * $dbu)}] 0 [expr {round($port_x(1) * $dbu)}] $die_top \
  [expr {round(($port_x(2) + $port_w) * $dbu)}] 0 [expr {round($port_x(3) * $dbu)}] $die_top \
  [expr {round(($port_x(3) + $port_w) * $dbu)}] 0 [expr {round($die_w * $dbu)}] $die_top]
foreach index {0 1 2 3} {
  set west [expr {round($port_x($index) * $dbu)}]
  set east [expr {round(($port_x($index) + $port_w) * $dbu)}]
  lappend strips $west 0 $east $south_top $west $north_bottom $east $die_top
}
foreach {x0 y0 x1 y1} $strips {
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

# ---- Pins ------------------------------------------------------------------
# A top pin that joins exactly one partition pin faces it on the same edge and
# layer, so the wire between them runs straight. The rest stand on the south
# edge in front of the hub.
proc pin_layer {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
}

set facing   {}
set hub_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set targets {}
  if {$net eq "NULL"} {
    error "pin [$bterm getName] is not connected"
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_cell} {
      lappend targets $iterm
    }
  }
  if {[llength $targets] == 1} {
    lappend facing [list $bterm [lindex $targets 0]]
  } else {
    lappend hub_pins [string map {\\ ""} [$bterm getName]]
  }
}

set pin_length 1.0
foreach pair $facing {
  lassign $pair bterm iterm
  set inst  [$iterm getInst]
  set ibox  [$inst getBBox]
  set pbox  [$iterm getBBox]
  set layer [pin_layer [$iterm getMTerm]]
  set x [microns [expr {([$pbox xMin] + [$pbox xMax]) / 2}]]
  set y [microns [expr {([$pbox yMin] + [$pbox yMax]) / 2}]]
  set w [microns [$pbox dx]]
  set h [microns [$pbox dy]]
  if {[$pbox xMin] == [$ibox xMin]} {
    place_pin -pin_name [$bterm getName] -layer $layer -location [list 0 $y] -pin_size [list $pin_length $h] -force_to_die_boundary
  } elseif {[$pbox xMax] == [$ibox xMax]} {
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $die_w $y] -pin_size [list $pin_length $h] -force_to_die_boundary
  } elseif {[$pbox yMin] == [$ibox yMin]} {
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -pin_size [list $w $pin_length] -force_to_die_boundary
  } else {
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $die_h] -pin_size [list $w $pin_length] -force_to_die_boundary
  }
}

# Clocks in the middle, the hub's scan chains and the static pins around them.
set hub_order {
  {scan_in[16]} {scan_in[17]} {scan_in[18]} {scan_in[19]} scan_en test_mode
  ahb_hresetn clk_ahb clk_video rst_video_n
  {scan_out[16]} {scan_out[17]} {scan_out[18]} {scan_out[19]}
}
foreach name $hub_pins {
  if {$name ni $hub_order} {
    error "pin $name faces no single partition pin and has no place in front of the hub"
  }
}
set hub_pitch 4.8
set hub_x0 [snap [expr {$hub_x + $hub_w / 2.0 - $hub_pitch * ([llength $hub_order] - 1) / 2.0}] $site_w]
set position 0
foreach name $hub_order {
  place_pin -pin_name $name -layer Metal4 -location [list [expr {$hub_x0 + $position * $hub_pitch}] 0] \
    -pin_size {0.2 1.0} -force_to_die_boundary
  incr position
}

# ---- Scan cells ------------------------------------------------------------
# The hub's flops become scan flops before the grid is built, since
# scan_replace crashes on IHP once it exists. Chains are stitched after
# global placement.
scan_replace

write_db $build_dir/2_1_floorplan.odb
