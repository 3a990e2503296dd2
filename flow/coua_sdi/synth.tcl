# ============================================================================
# synth.tcl  Synthesis of the top around the partition black boxes
# ============================================================================

source flow/synth.tcl

# The partitions keep their default parameters, and OpenROAD's netlist reader
# takes no parameter on an instance, so the black boxes are written without.
setparam -unset FILTER_ENTRIES t:sdi_port
setparam -unset s t:sdi_port
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
