# ============================================================================
# diodes.tcl  Partition inputs that need an antenna diode
# ============================================================================

# The partition's inputs that reach a cell input other than a diode in its
# own final netlist, through assigns too. An input that only feeds an
# output port or is unread has no gate to protect.
proc gated_inputs {netlist} {
  set db [ord::get_db]
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set inputs {}
  set loads [dict create]
  set aliases [dict create]
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[regexp {^input (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> high low name]} {
      if {$high eq ""} {
        lappend inputs $name
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend inputs "$name\[$bit\]"
        }
      }
      continue
    }
    if {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
      dict lappend aliases $right $left
      continue
    }
    if {![regexp {^(\S+) \S+ ?\((.*)\)$} $statement -> cell connections]} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL" || [$master getName] eq "sg13g2_antennanp"} continue
    foreach {-> pin value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} {
        set mterm [$master findMTerm "$pin\[0\]"]
      }
      if {$mterm eq "NULL"} {
        error "partition netlist: no pin $pin on $cell"
      }
      if {[$mterm getIoType] ne "INPUT"} continue
      foreach net [split [string trim $value "{} "] ","] {
        dict set loads [string trim $net] 1
      }
    }
  }
  if {[llength $inputs] == 0 || [dict size $loads] == 0} {
    error "partition netlist $netlist: no inputs or no cell inputs read"
  }

  set gated {}
  foreach input $inputs {
    set nets [list $input]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set net [lindex $nets $index]
      if {[dict exists $loads $net]} {
        lappend gated $input
        break
      }
      if {[dict exists $aliases $net]} {
        lappend nets {*}[dict get $aliases $net]
      }
    }
  }
  puts "partition inputs: [llength $inputs], [llength $gated] lead to a gate"
  return $gated
}

# A tied input needs no diode: the tie cell's own output diffusion stands
# beside the pin and joins the net on Metal1. The unused link and
# feedthrough inputs of the outer partitions are tied so, 195 of them in the
# east margin alone.
proc tied {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
