#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks: lock, bench, coverage, mutants, early flow
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "==== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "---- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "---- $name FAILED in $((SECONDS - start)) s"
  fi
  tail -n 15 "build/ci/$name.log"
}

# A step that runs beside others, leaving its exit code and time in
# build/ci/NAME.result for collect. A step with no result has failed.
background_step() {
  local name="$1"
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "build/ci/$name.result"
}

collect() {
  local name="$1"
  local code=missing
  local seconds=0
  [ -f "build/ci/$name.result" ] && read -r code seconds < "build/ci/$name.result"
  echo "==== $name (background)"
  if [ "$code" = 0 ]; then
    passed=$((passed + 1))
    echo "---- $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "---- $name FAILED in $seconds s"
  fi
  tail -n 15 "build/ci/$name.log" 2>/dev/null
}

mkdir -p build/ci

# ---- Specification and bench -----------------------------------------------
step lock           signoff lock
step bench_top      signoff run signoff/coua_sdi.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/so_coua_sdi_bench
step bench_port     signoff run signoff/sdi_port.toml --only lock,design,bench,coverage -j 8 --out build/ci/so_sdi_port_bench

# ---- Release 1.1 source and bench ------------------------------------------
# The patched tree's benches run one after the other beside the flow steps
# below. The copy leaves build/eco/applied.txt only when every patch applied.
step eco_source     make eco-source
eco_benches() {
  rm -f build/ci/bench_top_eco.result build/ci/bench_port_eco.result
  if [ ! -f build/eco/applied.txt ]; then
    echo "no patched tree, so no release 1.1 bench" | tee build/ci/bench_top_eco.log > build/ci/bench_port_eco.log
    return
  fi
  background_step bench_top_eco  signoff run signoff/coua_sdi_eco.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/so_coua_sdi_eco_bench
  background_step bench_port_eco signoff run signoff/sdi_port_eco.toml --only lock,design,bench,coverage -j 8 --out build/ci/so_sdi_port_eco_bench
}
eco_benches &
eco_pid=$!

# ---- Four-state reset simulation of the RTL --------------------------------
step xstate_rtl     bash scripts/xstate_sim.sh rtl

# ---- Flow through global placement of the partition ------------------------
step place_port     make sdi_port-place
step floorplan_port make sdi_port-check
step health_port    env BUILD_DIR=build/sdi_port STAGE=3_place openroad -exit -no_splash -threads 2 scripts/check_placed_design.tcl
step xb_port        python3 scripts/count_xb_stages.py --port build/sdi_port/3_place.v
step early_port     signoff run signoff/sdi_port.toml --early build/sdi_port/3_place.odb --out build/ci/so_sdi_port_early

# ---- Top level from its synthesized netlist --------------------------------
step synth_top      make coua_sdi-synth
step early_top      signoff run signoff/coua_sdi.toml --early build/coua_sdi/1_synth.v --out build/ci/so_coua_sdi_early

# ---- Release 1.1 bench results ---------------------------------------------
wait "$eco_pid"
collect bench_top_eco
collect bench_port_eco

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
