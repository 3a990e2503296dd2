#!/usr/bin/env bash
# ============================================================================
# check_overflow.sh  Global route overflow from a stage log
# ============================================================================
set -uo pipefail

log=${1:-}
[ -f "$log" ] || { echo "OVERFLOW FAIL: no log '$log'"; exit 1; }

# Read the total from the log's last congestion table, because the router's
# report file can miss overflows. A table is printed after every global route.
total=$(grep -E '^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ +/ +[0-9]+ +/ +[0-9]+ *$' "$log" | tail -n 1 | awk '{print $NF}')
if [ -z "$total" ]; then
  echo "OVERFLOW FAIL: no congestion table in $log"
  exit 1
fi
if [ "$total" != 0 ]; then
  echo "OVERFLOW FAIL: $total overflows on the last global route in $log"
  exit 1
fi
echo "OVERFLOW PASS: no overflow on the last global route in $log"
