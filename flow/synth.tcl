# ============================================================================
# synth.tcl  Yosys synthesis of one level from its RTL
# ============================================================================

yosys -import

set top       $::env(DESIGN)
set out_dir   $::env(OUT_DIR)
set rtl_files $::env(RTL_FILES)
set rtl_dir   $::env(RTL_DIR)
set period_ps $::env(PERIOD_PS)

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs {}
foreach macro $::env(MACROS) {
  lappend sram_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Gates that only the RTL may place, and cells that ABC must not pick
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ---- Read ------------------------------------------------------------------
read_liberty -lib -overwrite $cell_lib
foreach lib $sram_libs {
  read_liberty -lib -overwrite $lib
}

# Only the named files and the modules that the top reaches are read, so
# that units of other levels in the same folder stay out.
read_slang --top $top --ignore-assertions -D SYNTHESIS -y $rtl_dir --libext .sv {*}$rtl_files
hierarchy -check -top $top

# Registers that hold equal values but must stay apart, because each drives
# its own edge of the die, are kept from merging. A level names them in
# keep_registers (instance path patterns) before sourcing this script.
if {[info exists ::keep_registers]} {
  yosys proc
  yosys flatten
  foreach pattern $::keep_registers {
    yosys setattr -set keep 1 c:$pattern t:\$*dff* %i
  }
}

# ---- Generic synthesis -----------------------------------------------------
synth -top $top -flatten -noabc

# Name every cell after the wire it drives, so that registers keep the RTL
# names (u_rx_align.offset_q[3]) from run to run.
yosys rename -wire
opt_clean -purge

# ---- Map -------------------------------------------------------------------
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 10.0"
close $handle

# The mapping script is ABC's classic delay mapper. The newer &nf script gave
# slower logic on this kit.
set abc_script $out_dir/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle

abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $period_ps
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ---- Check and write -------------------------------------------------------
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
