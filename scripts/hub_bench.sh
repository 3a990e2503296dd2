#!/usr/bin/env bash
# ============================================================================
# hub_bench.sh  Hub bench with its probes, every run must pass
# ============================================================================
# With --check-only the logs already in the output folder are judged.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/verif/hub}
if [ "${1:-}" != "--check-only" ]; then
  BENCH=hub BENCH_OUT=$out sh tb/run.sh || { echo "FAIL hub bench: build failed"; exit 1; }
fi

status=0
runs=0
while read -r args; do
  [ -n "$args" ] || continue
  runs=$((runs + 1))
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  verdict=$(grep -v '^- ' "$out/$name.log" 2>/dev/null | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    echo "PASS hub bench $name"
  else
    echo "FAIL hub bench $name: ${verdict:-no log}"
    status=1
  fi
done < tb/hub_plusargs.txt

if [ "$runs" -eq 0 ]; then
  echo "FAIL hub bench: no runs in tb/hub_plusargs.txt"
  exit 1
fi
exit $status
