#!/usr/bin/env bash
# ============================================================================
# port_link_sim.sh  Link edges of sdi_port at its own ports, in Verilator
# ============================================================================
# Usage: scripts/port_link_sim.sh [rtl] [broken]
#   rtl     the partition's RTL with FILTER_ENTRIES 8 (this build) and 32
#           (the largest size the specification allows), two seeds each;
#           every run must end PORT LINK PASS
#   broken  run-time copies of the RTL with one fault each, every one of
#           which must fail on the check that names it
set -uo pipefail
cd "$(dirname "$0")/.."

out=${PORT_LINK_OUT:-build/checks/port_link}
harness=tests/cases/sdi_port_link_tb.sv
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=($kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v)

fail() {
  echo "PORT LINK FAIL: $*"
  exit 1
}

targets=("$@")
[ ${#targets[@]} -gt 0 ] || targets=(rtl)

for tool in verilator python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in $harness designs/sdi_port.json "${models[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p $out

# build NAME RTL_DIR FILTER_ENTRIES
build() {
  local name=$1 rtl_dir=$2 entries=$3
  local files
  files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
          designs/sdi_port.json) || fail "cannot read the file list of designs/sdi_port.json"
  files=${files//rtl\//$rtl_dir/}
  mkdir -p $out/$name
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module sdi_port_link_tb -GFILTER_ENTRIES=$entries \
    -Mdir $out/$name/obj -o sdi_port_link_tb \
    "${models[@]}" $files $harness > $out/$name/build.log 2>&1 \
    || { tail -20 $out/$name/build.log; fail "$name: Verilator could not build the bench, see $out/$name/build.log"; }
}

# run NAME SEED: 0 when the run ends PORT LINK PASS with no FAIL line
run() {
  local name=$1 seed=$2
  local log=$out/$name/seed$seed.log
  timeout 300 $out/$name/obj/sdi_port_link_tb +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed \
    > $log 2>&1
  local status=$?
  grep "^FAIL\|^FILTER_ENTRIES\|^unused\|^far\|^PORT LINK" $log | sed "s/^/$name seed $seed: /"
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' $log | tail -1)" = "PORT LINK PASS" ] \
     && ! grep -q "^FAIL\|PORT LINK FAIL" $log; then
    return 0
  fi
  grep -q "^PORT LINK" $log || echo "$name seed $seed: the run ended without a verdict (exit $status), see $log"
  return 1
}

# break NAME LINE OLD NEW: a copy of the RTL with line LINE of the link node
# changed from OLD to NEW, which must be found there
break_copy() {
  local name=$1 line=$2 old=$3 new=$4
  rm -rf $out/$name/rtl
  mkdir -p $out/$name
  cp -r rtl $out/$name/rtl
  python3 - $out/$name/rtl/sdi_link_node.sv "$line" "$old" "$new" <<'PYTHON' || fail "$name: the fault was not put in"
import sys
path, line, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if lines[line - 1].strip() != old:
    sys.exit(f"line {line} reads {lines[line - 1].strip()!r}, not {old!r}")
lines[line - 1] = lines[line - 1].replace(old, new)
open(path, "w").write("\n".join(lines))
PYTHON
}

# ---- Faults of the broken target --------------------------------------------
# name, line of rtl/sdi_link_node.sv, text there, faulty text, message that
# the bench must print
faults=(
  "unused_high|191|assign lk_w_dn_o = (near & ~hub_west) ? dn_forward : '0;|assign lk_w_dn_o = (near & ~hub_west) ? dn_forward : '1;|unused output u_port0 lk_w_dn_o"
  "count_bit|185|dn_forward[DN_ECR_COUNT+:2]    = ecr_count_q;|dn_forward[DN_ECR_COUNT+:1]    = ecr_count_q;|u_port1 lk_w_dn_o fields"
  "own_sent|117|ins_far_q <= dn_in[DN_INS_VALID] & ~dn_ins_own & near;|ins_far_q <= dn_in[DN_INS_VALID] & near;|u_port1 lk_w_dn_o valid bits [0-9a-f]*, expected"
  "reset_lost|114|ecr_far_q <= 1'b0;|ecr_far_q <= ecr_far_q;|u_port1 lk_w_dn_o valid bits [0-9a-f]* in reset"
)

failed=0
for target in "${targets[@]}"; do
  case $target in
    rtl)
      for entries in 8 32; do
        name=rtl_entries$entries
        build $name rtl $entries
        for seed in 1 2; do
          run $name $seed || failed=1
        done
      done
      ;;

    broken)
      for fault in "${faults[@]}"; do
        IFS='|' read -r name line old new message <<< "$fault"
        name=broken_$name
        break_copy $name "$line" "$old" "$new"
        build $name $out/$name/rtl 8
        if run $name 1; then
          echo "PORT LINK DEMO FAIL: $name passed"
          failed=1
        elif ! grep -q "^FAIL .*$message" $out/$name/seed1.log; then
          echo "PORT LINK DEMO FAIL: $name failed, but not with '$message'"
          failed=1
        else
          echo "PORT LINK DEMO PASS: $name failed with '$message'"
        fi
      done
      ;;

    *)
      fail "unknown target $target (rtl, broken)"
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "PORT LINK FAIL: ${targets[*]}"
  exit 1
fi
echo "PORT LINK PASS: ${targets[*]}"
