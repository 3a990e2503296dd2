# ============================================================================
# size_units.tcl  Hierarchical synthesis for the flip-flops of each unit
# ============================================================================

yosys -import

set top      $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib -overwrite $cell_lib
foreach macro $::env(MACROS) {
  read_liberty -lib -overwrite $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The same sources as flow/synth.tcl, but every instance stays a module of
# its own, named after its path, so that stat counts each unit alone.
read_slang --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS \
  -y $::env(RTL_DIR) --libext .sv {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Registers only, so ABC is left out
synth -top $top -noabc
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
opt

tee -o $out_dir/units_stat.txt stat
