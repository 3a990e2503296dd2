#!/usr/bin/env bash
# ============================================================================
# check_clock_slew_limit.sh  Constraints that would limit clock slew
# ============================================================================
set -uo pipefail

# Any set_max_transition bounds the clock pins too, with -clock_path or
# without, so every form is reported. The project measures no clock slew of
# its own while none stands in the constraints.
if [ $# -eq 0 ]; then
  echo "CLOCK SLEW FAIL: no constraint files given"
  exit 1
fi
for file in "$@"; do
  [ -f "$file" ] || { echo "CLOCK SLEW FAIL: missing file $file"; exit 1; }
done

lines=$(grep -n -H -E '^[^#]*\bset_max_transition\b' "$@")
status=$?
if [ $status -gt 1 ]; then
  echo "CLOCK SLEW FAIL: grep could not read $*"
  exit 1
fi
if [ -n "$lines" ]; then
  echo "$lines" | sed 's/^/FAIL slew limit: /'
  echo "CLOCK SLEW FAIL: the constraints limit slew, and no report of the slew at every clock tree pin exists"
  exit 1
fi
echo "CLOCK SLEW PASS: no set_max_transition in $*"
