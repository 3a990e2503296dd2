#!/bin/sh
# ============================================================================
# run.sh  Builds the top-level bench and runs each plusargs line
# ============================================================================
# Usage: tb/run.sh [plusargs filter], from the project's root.

set -e
out=${BENCH_OUT:-build/verif/bench}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

# Design files: the package first, then every RTL file
rtl="rtl/sdi_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/sdi_pkg.sv$')"
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
bench=$(cat tb/bench_files.txt)

verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module coua_sdi_tb -Mdir $out/obj -o coua_sdi_tb \
  $models $rtl $bench > $out/build.log 2>&1 || { tail -40 $out/build.log; exit 1; }

status=0
grep -e "${1:-.}" tb/plusargs.txt | while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # Every run starts from a random state, as on the netlists
  $out/obj/coua_sdi_tb +verilator+rand+reset+2 +verilator+seed+1 $args +period_ns=6.734 > $out/$name.log 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- ' $out/$name.log | tail -1)
  printf '%-24s %-12s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -h '^FIGURE port_gbps' $out/$name.log)"
done
