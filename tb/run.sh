#!/bin/sh
# ============================================================================
# run.sh  Builds a bench and runs each of its plusargs lines
# ============================================================================
# Usage: tb/run.sh [plusargs filter], from the project's root. BENCH=hub
# runs the hub bench of signoff/coua_sdi.toml, with its probes, in place of
# the top-level one. BENCH_START=ones starts every run from all ones in
# place of a random state.

set -e

# Bench top, files and runs
top=coua_sdi_tb
bench=$(cat tb/bench_files.txt)
runs=tb/plusargs.txt
defines=
out=${BENCH_OUT:-build/verif/bench}
if [ "${BENCH:-}" = hub ]; then
  top=coua_sdi_hub_tb
  bench="$bench tb/coua_sdi_hub_tb.sv"
  runs=tb/hub_plusargs.txt
  defines="-DHUB_PROBES -Itb"
  out=${BENCH_OUT:-build/verif/hub}
fi

initial_state="+verilator+rand+reset+2 +verilator+seed+1"
if [ "${BENCH_START:-}" = ones ]; then
  initial_state="+verilator+rand+reset+1"
fi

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

# BENCH_FAST_BUILD=1 compiles the model without optimization, which builds
# in about a minute in place of ten and runs about four times slower.
makeflags=
if [ "${BENCH_FAST_BUILD:-}" = 1 ]; then
  makeflags="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O1"
fi

verilator --binary --timing -j 3 $makeflags --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL $defines --top-module $top -Mdir $out/obj -o $top \
  $models $rtl $bench > $out/build.log 2>&1 || { tail -40 $out/build.log; exit 1; }

status=0
grep -e "${1:-.}" $runs | while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # Every run starts from a random state, as on the netlists, or from all
  # ones with BENCH_START=ones
  $out/obj/$top $initial_state $args +period_ns=6.734 > $out/$name.log 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- ' $out/$name.log | tail -1)
  printf '%-24s %-12s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -h '^FIGURE port_gbps' $out/$name.log)"
done
