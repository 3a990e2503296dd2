# ============================================================================
# check_channels.tcl  Channel and region widths of the subsystem top
# ============================================================================

# The default database is the top's 6_final stage, so the make target names
# the final one in TOP_DB.

set db_file build/coua_sdi/6_final.odb
if {[info exists ::env(TOP_DB)]} {
  set db_file $::env(TOP_DB)
}
if {![file exists $db_file]} {
  puts "CHANNELS FAIL: missing database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "CHANNELS FAIL: $db_file holds no block"
  exit 1
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ---- Failing demonstration -------------------------------------------------
# A broken copy (CHANNELS_BROKEN) moves u_port1 15 um east and must fail.
set broken ""
if {[info exists ::env(CHANNELS_BROKEN)]} {
  set broken $::env(CHANNELS_BROKEN)
  set inst [$block findInst u_port1]
  if {$inst eq "NULL"} {
    puts "CHANNELS DEMO FAIL: no u_port1 to move"
    exit 1
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [ord::microns_to_dbu 15.0]}] $y
  $inst setPlacementStatus $status
  file mkdir [file dirname $broken]
  write_db $broken
  puts "broken copy $broken: u_port1 moved 15 um east"
  set db_file $broken
}

# ---- Figures ---------------------------------------------------------------
# Planned widths in um. Every origin is snapped to the site grid (0.48 um)
# or the Metal1 pitch (0.42 um), so a width may differ from its figure by up
# to two sites.
set tolerance     0.96
set channel_limit 30.0
set planned {
  west_margin    20.0
  channel_01     20.0
  hub           960.0
  channel_23     20.0
  east_margin    20.0
  south_channel  30.0
  port_width   1010.0
  port_height  1150.0
}

set failures 0
set failed_widths {}
proc fail {message {width ""}} {
  puts "FAIL $message"
  incr ::failures
  if {$width ne ""} {
    lappend ::failed_widths $width
  }
}

# ---- Partitions ------------------------------------------------------------
set die [$block getDieArea]
foreach index {0 1 2 3} {
  set inst [$block findInst u_port$index]
  if {$inst eq "NULL"} {
    puts "CHANNELS FAIL: no instance u_port$index in $db_file"
    exit 1
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "CHANNELS FAIL: u_port$index is not placed"
    exit 1
  }
  set box [$inst getBBox]
  set west($index)  [microns [expr {[$box xMin] - [$die xMin]}]]
  set east($index)  [microns [expr {[$box xMax] - [$die xMin]}]]
  set south($index) [microns [expr {[$box yMin] - [$die yMin]}]]
  set north($index) [microns [expr {[$box yMax] - [$die yMin]}]]
}
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

set measured [dict create \
  west_margin   $west(0) \
  channel_01    [expr {$west(1) - $east(0)}] \
  hub           [expr {$west(2) - $east(1)}] \
  channel_23    [expr {$west(3) - $east(2)}] \
  east_margin   [expr {$die_width - $east(3)}] \
  south_channel $south(0) \
  port_width    [expr {$east(0) - $west(0)}] \
  port_height   [expr {$north(0) - $south(0)}]]

# ---- Widths ----------------------------------------------------------------
foreach {name figure} $planned {
  set width [dict get $measured $name]
  set text [format "%-14s %8.2f um (%.0f)" $name $width $figure]
  if {abs($width - $figure) > $tolerance} {
    fail $text $name
  } else {
    puts "     $text"
  }
}

# The plain channels must stay within the specification's limit too.
foreach name {west_margin channel_01 channel_23 east_margin} {
  if {[dict get $measured $name] > $channel_limit} {
    fail [format "%s %.2f um is wider than %.0f um" $name [dict get $measured $name] $channel_limit] $name
  }
}

# One row, with the hub between u_port1 and u_port2
foreach index {1 2 3} {
  if {$south($index) != $south(0) || $north($index) != $north(0)} {
    fail "u_port$index is not on the row of u_port0"
  }
  if {abs(($east($index) - $west($index)) - [dict get $measured port_width]) > 0.001} {
    fail "u_port$index is not as wide as u_port0"
  }
}

set north_margin [expr {$die_height - $north(0)}]
puts [format "outline %.2f x %.2f um, north margin %.2f um" $die_width $die_height $north_margin]

# ---- Verdict ---------------------------------------------------------------
# The moved partition must fail on its own channel, whatever else fails.
if {$broken ne ""} {
  if {"channel_01" in $failed_widths} {
    puts "CHANNELS DEMO PASS: the copy with u_port1 moved failed on channel_01 as it must"
    exit 0
  }
  puts "CHANNELS DEMO FAIL: the copy with u_port1 moved passed on channel_01"
  exit 1
}
if {$failures} {
  puts "CHANNELS FAIL: $failures failures in $db_file"
  exit 1
}
puts "CHANNELS PASS: $db_file"
