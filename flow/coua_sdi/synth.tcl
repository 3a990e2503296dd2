# ============================================================================
# synth.tcl  Synthesis of the top around the partition black boxes
# ============================================================================

# The two link ends of the hub send equal down bundles, and merged registers
# would drive both partitions from one flop across the hub.
set keep_registers {*u_hub*u_link_w* *u_hub*u_link_e*}

source flow/synth.tcl

# The partitions keep their default parameters, and OpenROAD's netlist reader
# takes no parameter on an instance, so the black boxes are written without.
setparam -unset FILTER_ENTRIES t:sdi_port
setparam -unset s t:sdi_port
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
