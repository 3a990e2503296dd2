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

mkdir -p build/ci

# ---- Specification and bench -----------------------------------------------
step lock           signoff lock
step bench_top      signoff run signoff/coua_sdi.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/so_coua_sdi_bench
step bench_port     signoff run signoff/sdi_port.toml --only lock,design,bench,coverage -j 8 --out build/ci/so_sdi_port_bench

# ---- Hub bench with its probes ----------------------------------------------
# The link monitor, pass lengths and capture model reach inside the design,
# so they run here and not in sign-off's bench.
step hub_probes     bash scripts/hub_bench.sh

# ---- Link edges of the partition at its own ports ----------------------------
# Four copies of sdi_port with every link input driven, and the broken
# copies that the bench must fail.
step port_link      bash scripts/port_link_sim.sh rtl broken

# ---- Top-level bench from an all-ones start ----------------------------------
# Every run on the RTL, and the workload run on a copy whose link node leaves
# a credit count bit undriven, which must fail.
step bench_ones     bash scripts/bench_ones.sh rtl broken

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

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
