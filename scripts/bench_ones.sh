#!/usr/bin/env bash
# ============================================================================
# bench_ones.sh  The top-level bench from an all-ones start
# ============================================================================
# Usage: scripts/bench_ones.sh [rtl] [broken]
#   rtl     every run of tb/plusargs.txt on the RTL, with every variable of
#           the design and the bench set to ones before the first edge
#           (+verilator+rand+reset+1); each must end BENCH PASS
#   broken  the workload run on a run-time copy of the RTL in which the link
#           node sends bit 0 of the extract credit count alone, so that the
#           other bit has no driver; the run must fail
# tb/run.sh starts from a random state and sign-off's bench from zeros. An
# undriven bit keeps its start value in Verilator, which all ones sets to 1.
# Both targets build side by side, each without optimization
# (BENCH_FAST_BUILD=1 of tb/run.sh).
set -uo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_ONES_OUT:-build/verif/ones}

fail() {
  echo "BENCH ONES FAIL: $*"
  exit 1
}

targets=("$@")
[ ${#targets[@]} -gt 0 ] || targets=(rtl)
for target in "${targets[@]}"; do
  case $target in
    rtl|broken) ;;
    *) fail "unknown target $target (rtl, broken)" ;;
  esac
done

for tool in verilator python3 realpath; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in tb/plusargs.txt tb/bench_files.txt tb/run.sh; do
  [ -f "$file" ] || fail "missing file $file"
done
grep -q "^+test=workload$" tb/plusargs.txt || fail "tb/plusargs.txt has no workload run"
mkdir -p $out

# judge NAME RUNS: prints a line for each run of RUNS (a plusargs list) and
# returns 0 when every one ended BENCH PASS with no BENCH FAIL in $out/NAME
judge() {
  local name=$1 list=$2 status=0 runs=0 args run verdict
  while read -r args; do
    [ -n "$args" ] || continue
    runs=$((runs + 1))
    run=$(echo "$args" | tr -d '+' | tr ' ' ',')
    verdict=$(grep -v '^- ' "$out/$name/$run.log" 2>/dev/null | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name/$run.log"; then
      echo "$name: PASS $run"
    else
      echo "$name: FAIL $run: ${verdict:-no log}"
      grep -m 3 "ERROR" "$out/$name/$run.log" 2>/dev/null | cut -c1-200 | sed "s/^/$name:   /"
      status=1
    fi
  done < $list
  [ $runs -gt 0 ] || { echo "$name: FAIL no runs in $list"; return 1; }
  return $status
}

# ---- Builds and runs, side by side ----------------------------------------
pids=()
for target in "${targets[@]}"; do
  rm -rf $out/$target $out/${target}_tree
  mkdir -p $out/$target
  case $target in
    rtl)
      (BENCH_OUT=$out/rtl BENCH_START=ones BENCH_FAST_BUILD=1 sh tb/run.sh > $out/rtl.run.log 2>&1;
       echo $? > $out/rtl.status) &
      pids+=($!)
      ;;
    broken)
      # tb/run.sh reads rtl/, tb/ and model/ from where it runs, so the copy
      # holds those three folders.
      copy=$out/broken_tree
      mkdir -p $copy
      cp -r rtl tb model $copy/
      python3 - $copy/rtl/sdi_link_node.sv <<'PYTHON' || fail "broken: the fault was not put in"
import sys
path = sys.argv[1]
text = open(path).read()
old = "dn_forward[DN_ECR_COUNT+:2]    = ecr_count_q;"
if text.count(old) != 1:
    sys.exit(f"{path} does not hold {old!r} once")
open(path, "w").write(text.replace(old, "dn_forward[DN_ECR_COUNT+:1]    = ecr_count_q;"))
PYTHON
      logs=$(realpath $out/broken)
      ((cd $copy && BENCH_OUT=$logs BENCH_START=ones BENCH_FAST_BUILD=1 sh tb/run.sh "^+test=workload$") \
         > $out/broken.run.log 2>&1; echo $? > $out/broken.status) &
      pids+=($!)
      ;;
  esac
done
wait "${pids[@]}"

# ---- Verdicts --------------------------------------------------------------
failed=0
for target in "${targets[@]}"; do
  if [ "$(cat $out/$target.status 2>/dev/null)" != 0 ]; then
    tail -20 $out/$target.run.log
    echo "$target: the bench was not built or did not run"
    failed=1
    continue
  fi
  case $target in
    rtl)
      judge rtl tb/plusargs.txt || failed=1
      ;;
    broken)
      if judge broken <(echo "+test=workload"); then
        echo "BENCH ONES DEMO FAIL: the workload run passed on the copy with one credit count bit"
        failed=1
      else
        echo "BENCH ONES DEMO PASS: the workload run failed on the copy with one credit count bit"
      fi
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "BENCH ONES FAIL: ${targets[*]}"
  exit 1
fi
echo "BENCH ONES PASS: ${targets[*]}"
