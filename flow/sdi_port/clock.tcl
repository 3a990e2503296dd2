# ============================================================================
# clock.tcl  sdi_port clock tree and timing repair on it
# ============================================================================

source flow/sdi_port/setup.tcl
load_stage $build_dir/3_place.odb $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# ---- Tree ------------------------------------------------------------------
# The SRAMs leave the tree builder, which would give them delay buffers to
# match the registers' latency, while their clock to output needs them early.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      $iterm disconnect
      lappend sram_clock_pins $iterm
    }
  }
}

# Liberty's fanout limit of 8 binds the tree as well, so leaves take 8 sinks
# at most.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]
odb::dbBoolProperty_create $block clock_tree_built 1

# The tree builder does not see the stack either, so its nets between the
# pin channel and the north band go through the mouth as the signals do.
source flow/sdi_port/channel.tcl
repeat_at_mouth $block CLOCK sg13g2_buf_8 clock_mouth

# ---- SRAM clock branch -----------------------------------------------------
# The SRAMs take the clock from their own branch at the clock pin, one
# buffer at the channel's mouth for the receive FIFOs and one at the north
# end of the column for the insertion FIFO.
proc clock_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

lassign [[$block findBTerm clk_video] getFirstPinLocation] found pin_x pin_y
set column_x [expr {[ord::dbu_to_microns $stack_east] + 20.0}]
set root [clock_buffer sg13g2_buf_16 sram_clock_root [ord::dbu_to_microns $pin_x] 10.0]
[$root findITerm A] connect [$block findNet clk_video]
set branches [dict create \
  u_fifo_aud  sram_clock_channel u_fifo_meta sram_clock_channel u_fifo_ins sram_clock_north]
set channel [clock_buffer sg13g2_buf_8 sram_clock_channel $column_x \
  [ord::dbu_to_microns [expr {($channel_south + $channel_north) / 2}]]]
set north [clock_buffer sg13g2_buf_8 sram_clock_north $column_x \
  [expr {[ord::dbu_to_microns $stack_top] + 10.0}]]
foreach buffer [list $channel $north] {
  [$buffer findITerm A] connect [[$root findITerm X] getNet]
}
foreach iterm $sram_clock_pins {
  set unit [lindex [split [[$iterm getInst] getName] .] 0]
  $iterm connect [$block findNet [dict get $branches $unit]]
}
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement

# ---- Timing repair against the built tree ----------------------------------
# The port budgets count from the tree's mean arrival, so the SDC is read
# again now that the tree exists.
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement
estimate_parasitics -placement

# ---- Save ------------------------------------------------------------------
save_stage 4_clock
report_stage 4_clock
report_clock_skew >> $build_dir/reports/4_clock.rpt
