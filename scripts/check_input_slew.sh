#!/usr/bin/env bash
# ============================================================================
# check_input_slew.sh  Partition closure at the views' input slew limit
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

slew=${INPUT_SLEW:-$(sed -n "s/^set input_slew *//p" flow/sdi_port/input_slew.tcl 2>/dev/null)}
database=${PORT_DB:-build/sdi_port/6_final.odb}
spef=${PORT_SPEF:-build/sdi_port/6_final}
out=${SLEW_OUT:-build/checks/input_slew}
log=$out/check_input_slew.log

fail() {
  echo "INPUT SLEW FAIL: $*"
  exit 1
}

[ -n "$slew" ] || fail "no stated input slew in flow/sdi_port/input_slew.tcl"
command -v openroad > /dev/null || fail "missing tool openroad"
mkdir -p $out || fail "cannot make $out"

# ---- Timing ----------------------------------------------------------------
PORT_DB=$database PORT_SPEF=$spef INPUT_SLEW=$slew SLEW_OUT=$out \
  openroad -exit -no_init -no_splash -threads 2 scripts/check_input_slew.tcl > $log 2>&1
status=$?
grep "^RESULT" $log | sed "s/^RESULT /input slew: /"
[ $status -eq 0 ] || fail "the timing session ended with status $status, see $log"
grep -q "^RESULT done$" $log || fail "the timing session gave no verdict, see $log"

# ---- Verdict ---------------------------------------------------------------
# Every corner and check must give a design slack, a stated slew must be the
# largest at the pins, and no slack may be negative.
python3 - "$log" "$slew" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
slew = sys.argv[2]
errors = []

design = dict(((c, k), float(v)) for c, k, v in
              re.findall(r"^RESULT design (\w+) (setup|hold) ([-+\d.]+)$", text, re.M))
for key in [(c, k) for c in ("slow", "fast") for k in ("setup", "hold")]:
    if key not in design:
        errors.append(f"no {key[1]} slack at the {key[0]} corner")
    elif design[key] < 0:
        errors.append(f"{key[1]} slack {design[key]:+.3f} ns at the {key[0]} corner")

groups = re.findall(r"^RESULT group (\w+) (\w+) (setup|hold) (\S+)$", text, re.M)
if not groups:
    errors.append("no port group result")
for group, corner, check, value in groups:
    if value == "none":
        continue
    try:
        number = float(value)
    except ValueError:
        errors.append(f"unparsed slack {value} of {group}")
        continue
    if number < 0:
        errors.append(f"{group} {check} slack {number:+.3f} ns at the {corner} corner")

largest = re.search(r"^RESULT input_slew \S+ largest ([\d.]+)$", text, re.M)
if not largest:
    errors.append("no input slew read at the pins")
elif slew != "buf_4" and abs(float(largest.group(1)) - float(slew)) > 0.0005:
    errors.append(f"largest input slew {largest.group(1)} ns, not the stated {slew} ns")

for error in errors:
    print(f"input slew: {error}")
if errors:
    print(f"INPUT SLEW FAIL: {len(errors)} misses at an input slew of {slew} ns")
    sys.exit(1)
print(f"INPUT SLEW PASS: setup and hold met at both corners with an input slew of {slew} ns")
PYTHON
