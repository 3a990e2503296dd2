# ============================================================================
# floorplan.tcl  sdi_port outline, SRAM stack, scan cells, grid and pins
# ============================================================================

source flow/sdi_port/setup.tcl

read_kit_lef $macros
read_kit_liberty $corners $macros
read_verilog $build_dir/1_synth.v
link_design $design
set flow_scan_free 1
read_sdc $func_sdc
set_kit_rc

# ---- Outline ---------------------------------------------------------------
# The core holds the SRAMs and the placed cells at 52%, from the first
# synthesis. Width and height grow alike, so that four partitions and the hub
# keep the subsystem's strip near 4:1. The core keeps one site pair and one
# row clear of the die edge for pin access.
set die_width  1010.0
set die_height 1150.0
set core_x     3.36
set core_y     3.78
set row        3.78
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
make_kit_tracks

# ---- SRAM stack ------------------------------------------------------------
# The three FIFOs stand on the south edge against the west edge. The receive
# audio FIFO (MX) and metadata FIFO (R0) face each other across a 60-um pin
# channel, and the insertion FIFO (MX) faces the north band. Only Metal5
# crosses the stack, so the receive front end and the transmit back end sit
# at the south end of the column. Each bottom edge sits on a row boundary.
proc on_row {y} {
  return [expr {$::core_y + round(($y - $::core_y) / $::row) * $::row}]
}
set sram_width  702.83
set sram_height 136.97
set aud_y  $core_y
set meta_y [on_row [expr {$aud_y + $sram_height + 60.0}]]
set ins_y  [on_row [expr {$meta_y + $sram_height + 18.0}]]
set stack_bottom $aud_y
set stack_top    [expr {$ins_y + $sram_height}]

foreach {unit orientation y} [list u_fifo_aud MX $aud_y u_fifo_meta R0 $meta_y u_fifo_ins MX $ins_y] {
  set sram [get_cells -filter "ref_name == [lindex $macros 0]" $unit.*]
  if {[llength $sram] != 1} {
    error "expected one SRAM in $unit, found [llength $sram]"
  }
  place_macro -macro_name [get_full_name $sram] -location [list $core_x $y] \
    -orientation $orientation -exact
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# Keep-out of 4 um round each SRAM, and no cells in the gap between the
# metadata and insertion FIFOs, where nothing connects.
set keepout 4.0
cut_rows -halo_width_x $keepout -halo_width_y $keepout
create_blockage -region [list $core_x [expr {$meta_y + $sram_height}] \
  [expr {$core_x + $sram_width + $keepout}] $ins_y]

# ---- Tie cells and scan cells ----------------------------------------------
# Synthesis gives one tie cell of each kind to the whole netlist, and each
# load gets its own.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 4.0 $library/$cell/$port
}

# Flops become scan flops before the grid is built, since scan_replace
# crashes on IHP once it exists. Chains are stitched after global placement.
scan_replace

# ---- Power grid ------------------------------------------------------------
source flow/sdi_port/pdn.tcl

# ---- Pins ------------------------------------------------------------------
# Bits of one port, lowest first
proc port_bits {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# One pin on the die edge, centred on (x, y)
proc place_edge_pin {name layer x y} {
  if {$layer in {Metal2 Metal4}} {
    set size {0.20 1.00}
  } else {
    set size {1.00 0.20}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

# ---- South edge: test pins, clock, I/O ring
# Every south pin stands in front of the column, west to east: the test pins
# and the strap, the clock, then the I/O ring's words.
set pitch 4.80
set south_pins [concat [port_bits port_id*] [port_bits test_mode] [port_bits scan_en] \
                  [port_bits scan_in*] [port_bits scan_out*] clk_video]
set column_west [expr {$core_x + $sram_width + $keepout}]
set span [expr {([llength $south_pins] + 40) * $pitch}]
set x [expr {round(($column_west + $die_width - $core_x - $span) / 2 / 0.48) * 0.48}]
foreach name $south_pins {
  place_edge_pin $name Metal4 $x 0.0
  set x [expr {$x + $pitch}]
}

# The north edge repeats the south edge's order, so that the receive and
# transmit words line up across the partition.
set rx_start $x
set tx_start [expr {$x + 20 * $pitch}]
foreach {south north start} [list io_rx_data xp_rx_data $rx_start io_tx_data xp_tx_data $tx_start] {
  set x $start
  foreach bit [port_bits $south*] other [port_bits $north*] {
    place_edge_pin $bit   Metal4 $x 0.0
    place_edge_pin $other Metal4 $x $die_height
    set x [expr {$x + $pitch}]
  }
}

# ---- Side edges over the SRAM stack, Metal5 only
# The expansion bus and the feedthroughs cross the SRAMs on Metal5 between
# the grid's straps (the long Metal5 shapes; the short ones are via stack
# landings). Each west pin and its east partner share a track, so that
# neighbouring partitions join straight across the channel.
set strap_clearance 0.84
set blocked {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"
          && [ord::dbu_to_microns [$box getDX]] > 100.0} {
        lappend blocked [list [expr {[ord::dbu_to_microns [$box yMin]] - $strap_clearance}] \
                              [expr {[ord::dbu_to_microns [$box yMax]] + $strap_clearance}]]
      }
    }
  }
}

set free_tracks {}
for {set track [expr {int(ceil(($stack_bottom + 2.0) / 0.42))}]} \
    {$track * 0.42 <= $stack_top - 2.0} {incr track} {
  set y [expr {$track * 0.42}]
  set clear 1
  foreach span $blocked {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free_tracks $y
  }
}

set west_pins [concat [port_bits xb_in*]  [port_bits ft_w_i*] [port_bits ft_w_o*]]
set east_pins [concat [port_bits xb_out*] [port_bits ft_e_o*] [port_bits ft_e_i*]]
set count [llength $west_pins]
set step [expr {double([llength $free_tracks] - 1) / ($count - 1)}]
if {$step < 2.0} {
  error "only [llength $free_tracks] free Metal5 tracks for $count pin pairs"
}
for {set index 0} {$index < $count} {incr index} {
  set y [lindex $free_tracks [expr {int(round($index * $step))}]]
  place_edge_pin [lindex $west_pins $index] Metal5 0.0 $y
  place_edge_pin [lindex $east_pins $index] Metal5 $die_width $y
}

# ---- Side edges in the north band, Metal3 and Metal5 in turn
# Each west bundle faces its partner on the east edge: what one partition
# sends east, its neighbour takes in on its west edge at the same height.
set west_pins [concat [port_bits lk_w_up_i*] [port_bits lk_w_up_o*] \
                      [port_bits lk_w_dn_i*] [port_bits lk_w_dn_o*]]
set east_pins [concat [port_bits lk_e_up_o*] [port_bits lk_e_up_i*] \
                      [port_bits lk_e_dn_o*] [port_bits lk_e_dn_i*]]
set band_bottom [expr {ceil(($stack_top + $keepout + 2.0) / 0.42) * 0.42}]
set band_top    [expr {floor(($die_height - 6.0) / 0.42) * 0.42}]
set count [llength $west_pins]
set step [expr {floor(($band_top - $band_bottom) / ($count - 1) / 0.42) * 0.42}]
for {set index 0} {$index < $count} {incr index} {
  set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
  set y [expr {$band_bottom + $index * $step}]
  place_edge_pin [lindex $west_pins $index] $layer 0.0 $y
  place_edge_pin [lindex $east_pins $index] $layer $die_width $y
}

# ---- Save ------------------------------------------------------------------
save_stage 2_floorplan
report_stage 2_floorplan
