# ============================================================================
# pin_diodes.tcl  Antenna diodes on the partitions' own pin nets
# ============================================================================

# Every untied partition input that leads to a gate, and every partition
# output that drives a top gate, must carry a diode on its own net. A buffer
# put in front of a pin after global route takes the pin off that net.
foreach name {TOP_DB PORT_NETLIST} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "PIN DIODES FAIL: $name names no file"
    exit 1
  }
}
read_db $::env(TOP_DB)
source flow/coua_sdi/diodes.tcl
set block [ord::get_db_block]
if {[catch {gated_inputs $::env(PORT_NETLIST)} gated]} {
  puts "PIN DIODES FAIL: $gated"
  exit 1
}

proc has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

proc drives_gate {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

# ---- Partition pins --------------------------------------------------------
set inputs 0
set outputs 0
set bare {}
foreach index {0 1 2 3} {
  set port [$block findInst u_port$index]
  if {$port eq "NULL"} {
    puts "PIN DIODES FAIL: no u_port$index in $::env(TOP_DB)"
    exit 1
  }
  foreach iterm [$port getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin u_port$index/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {[tied $net] || [[$iterm getMTerm] getName] ni $gated} continue
      incr inputs
    } elseif {[drives_gate $net]} {
      incr outputs
    } else {
      continue
    }
    if {![has_diode $net]} {
      set driver [$net getFirstOutput]
      set from [expr {$driver eq "NULL" ? "no driver" : [[$driver getInst] getName]}]
      lappend bare "$pin (net [$net getName], from $from)"
    }
  }
}

# ---- Verdict ---------------------------------------------------------------
foreach line $bare {
  puts "no diode: $line"
}
set total [expr {$inputs + $outputs}]
if {[llength $bare] > 0} {
  puts "PIN DIODES FAIL: [llength $bare] of $total pin nets ($inputs inputs, $outputs outputs) carry no diode in $::env(TOP_DB)"
  exit 1
}
puts "PIN DIODES PASS: $total pin nets ($inputs inputs, $outputs outputs) carry a diode in $::env(TOP_DB)"
