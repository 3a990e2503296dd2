# ============================================================================
# check_floorplan.tcl  Placed sdi_port against its floorplan and scan targets
# ============================================================================

set stage     $::env(STAGE)
set build_dir $::env(BUILD_DIR)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ---- Targets ---------------------------------------------------------------
set utilization_target 52.0
set utilization_band   4.0
set keepout            4.0
set chains             4
set scan_clock         clk_video
set top_signal_layer   Metal5
set supply_pin_layer   TopMetal1
set stack_bottom       0.0
set stack_top          500.0
set sram_orientation   {u_fifo_aud MX u_fifo_meta R0 u_fifo_ins MX}
set read_reach         30.0

set die       [$block getDieArea]
set core      [$block getCoreArea]
set die_width [um [$die xMax]]
set die_top   [um [$die yMax]]

# ---- Macros ----------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach {unit orientation} $sram_orientation {
  set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] $unit.*]
  if {[llength $found] != 1} {
    fail "macro: expected one SRAM in $unit, found [llength $found]"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "macro: [$inst getName] is [$inst getOrient], planned $orientation"
  }
  if {[$box xMin] != [$core xMin]} {
    fail "macro: [$inst getName] is not against the core's west edge"
  }
  if {[um [$box yMin]] < $stack_bottom || [um [$box yMax]] > $stack_top} {
    fail "macro: [$inst getName] leaves the stack between y $stack_bottom and $stack_top"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    fail "macro: [$inst getName] is not fixed"
  }
}
puts "macros: [llength $srams] SRAMs checked"

# Each read data register sits within reach of its SRAM output pin
set read_registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*\.u_sram\.)rd_data\[(\d+)\]} $name -> prefix bit]
      && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set read_registers $prefix,$bit $inst
  }
}
set reached 0
foreach sram $srams {
  set prefix [string range [$sram getName] 0 end-[string length u_sram]]
  foreach iterm [$sram getITerms] {
    if {![regexp {^B_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    if {![dict exists $read_registers $prefix,$bit]} {
      fail "macro: no read data register for [$sram getName]/B_DOUT\[$bit\]"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set box [[dict get $read_registers $prefix,$bit] getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    if {$distance > $read_reach} {
      fail [format "macro: read data register of %s/B_DOUT\[%s\] is %.0f um from its pin" [$sram getName] $bit $distance]
    } else {
      incr reached
    }
  }
}
puts "macros: $reached read data registers within $read_reach um of their pins"

# ---- Keep-outs -------------------------------------------------------------
set margin [ord::microns_to_dbu $keepout]
set zones {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 10} {
        fail "keep-out: [$inst getName] at ([um [$box xMin]], [um [$box yMin]])"
      }
      incr intruders
      break
    }
  }
}
if {$intruders > 10} {
  fail "keep-out: [expr {$intruders - 10}] more cells"
}
puts "keep-outs: [llength $zones] zones checked"

# ---- Utilization -----------------------------------------------------------
# Standard cells over the core less the SRAMs. Fill, decap and antenna cells
# are not counted.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]] \
              && ![string match *antenna* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
puts [format "utilization: %.1f%% (target %.0f%% within %.0f points)" \
        $utilization $utilization_target $utilization_band]
if {abs($utilization - $utilization_target) > $utilization_band} {
  fail [format "utilization: %.1f%% is off the target" $utilization]
}

# ---- Pins ------------------------------------------------------------------
# Edge, layers and the span along the edge that each port group may use
# The north band starts at the placed stack's keep-out
set placed_top 0.0
foreach inst $srams {
  set placed_top [expr {max($placed_top, [um [[$inst getBBox] yMax]])}]
}
set north_band_bottom [expr {$placed_top + $keepout}]
set pin_rules [list \
  {io_rx_data* io_tx_data* clk_video port_id* scan_en test_mode scan_in* scan_out*} south {Metal4} 0 $die_width \
  {xp_rx_data* xp_tx_data*} north {Metal4} 0 $die_width \
  {xb_in* ft_w_i* ft_w_o*}  west  {Metal5} $stack_bottom $stack_top \
  {xb_out* ft_e_o* ft_e_i*} east  {Metal5} $stack_bottom $stack_top \
  {lk_w_*}                  west  {Metal3 Metal5} $north_band_bottom $die_top \
  {lk_e_*}                  east  {Metal3 Metal5} $north_band_bottom $die_top \
]

proc pin_place {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] \
               [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
               [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_edge {x0 y0 x1 y1} {
  if {$y0 == 0.0} { return south }
  if {$y1 == $::die_top} { return north }
  if {$x0 == 0.0} { return west }
  if {$x1 == $::die_width} { return east }
  return inside
}

set checked 0
set places [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "pins: supply pin of $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set place [pin_place $bterm]
  if {$place eq {}} {
    fail "pins: $name has no single placed pin"
    continue
  }
  lassign $place layer x y x0 y0 x1 y1
  dict set places $name [list $layer $x $y]
  set edge [pin_edge $x0 $y0 $x1 $y1]
  set rule_found 0
  foreach {patterns rule_edge layers low high} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule_found 1
        break
      }
    }
    if {!$rule_found} {
      continue
    }
    set along [expr {$edge in {south north} ? $x : $y}]
    if {$edge ne $rule_edge} {
      fail "pins: $name on the $edge edge, planned $rule_edge"
    } elseif {$layer ni $layers} {
      fail "pins: $name on $layer, planned [join $layers { or }]"
    } elseif {$along < $low || $along > $high} {
      fail "pins: $name at $along um along the $edge edge, planned $low to $high"
    }
    break
  }
  if {!$rule_found} {
    fail "pins: $name belongs to no planned group"
  }
  incr checked
}

# Partners across the partition share a track or a column
proc partners {west east axis} {
  foreach name [dict keys $::places $west*] {
    set other [string map [list $west $east] $name]
    if {![dict exists $::places $other]} {
      fail "pins: $name has no partner $other"
      continue
    }
    lassign [dict get $::places $name] layer x y
    lassign [dict get $::places $other] other_layer other_x other_y
    set offset [expr {$axis eq "y" ? abs($y - $other_y) : abs($x - $other_x)}]
    if {$offset > 0.001 || $layer ne $other_layer} {
      fail "pins: $name and $other are not at the same $axis on one layer"
    }
  }
}
partners xb_in      xb_out     y
partners ft_w_i     ft_e_o     y
partners ft_w_o     ft_e_i     y
partners lk_w_up_i  lk_e_up_o  y
partners lk_w_up_o  lk_e_up_i  y
partners lk_w_dn_i  lk_e_dn_o  y
partners lk_w_dn_o  lk_e_dn_i  y
partners io_rx_data xp_rx_data x
partners io_tx_data xp_tx_data x

# The south pins stand in front of the column east of the stack
set stack_east 0.0
foreach inst $srams {
  set stack_east [expr {max($stack_east, [um [[$inst getBBox] xMax]])}]
}
foreach name [dict keys $places] {
  lassign [dict get $places $name] layer x y
  if {$y < 1.0 && $x < $stack_east} {
    fail "pins: $name at x $x on the south edge, under the SRAM stack"
  }
}
puts "pins: $checked signal pins checked"

# ---- Scan chains -----------------------------------------------------------
# Scan inputs and scan output ports reached from a driver, through the
# buffers and delay cells that placement and repair insert
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# The port that clocks a flop, back through the tree and its clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match *gcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
set stitched [dict create]
set chain_count 0
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {
                if {[string match scan_in* [$bterm getName]]} {$bterm getName} else continue}]] {
  set loads [scan_loads [[$block findBTerm $bterm] getNet]]
  set length 0
  while {1} {
    if {[llength $loads] != 1} {
      fail "scan: chain from $bterm branches or stops after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm $load]} {
      break
    }
    set inst [$load getInst]
    if {[dict exists $stitched [$inst getName]]} {
      fail "scan: [$inst getName] is on two chains"
      break
    }
    dict set stitched [$inst getName] $bterm
    set source [clock_source $inst]
    if {$source ne $scan_clock} {
      fail "scan: [$inst getName] on the chain from $bterm is clocked from '$source'"
    }
    incr length
    set loads [scan_loads [[$inst findITerm Q] getNet]]
  }
  puts "scan: chain from $bterm holds $length flops"
  if {$length > 0} {
    incr chain_count
  }
}
if {$chain_count != $chains} {
  fail "scan: $chain_count chains, planned $chains on $scan_clock"
}
set unstitched [expr {[llength $scan_flops] - [dict size $stitched]}]
if {$unstitched} {
  fail "scan: $unstitched scan flops are on no chain"
}

# ---- Routing layers --------------------------------------------------------
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "layers: signal routing allowed up to level [$block getMaxRoutingLayer], planned $top_signal_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "layers: [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
# A script may name a higher layer for the global router only with no
# capacity on it
foreach script [glob flow/sdi_port/*.tcl] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {line high} [regexp -all -inline -line {^\s*set_routing_layers.*-signal\s+\S+-(\S+)} $text] {
    if {[[$tech findLayer $high] getRoutingLevel] > $top_level
        && ![regexp -line "^\\s*set_global_routing_layer_adjustment\\s+$high\\s+1(\\.0+)?\\s*\$" $text]} {
      fail "layers: $script routes signals up to $high"
    }
  }
}

# ---- Verdict ---------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
