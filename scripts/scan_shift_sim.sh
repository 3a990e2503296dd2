#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh  Shift-mode flush of the placed scan chains
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SCAN_OUT:-build/checks/scan}

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_models=($kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v)
sram_models=($kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
harness=tests/cases/scan_shift_tb.sv
port_netlist=${PORT_NETLIST:-build/sdi_port/3_place.v}
top_netlist=${TOP_NETLIST:-build/coua_sdi/3_place.v}

targets=("$@")
if [ ${#targets[@]} -eq 0 ]; then
  targets=(port)
  if [ -f $top_netlist ]; then
    targets+=(top)
  else
    echo "top: not run, $top_netlist does not exist"
  fi
fi

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# ---- Tools and inputs ------------------------------------------------------
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in $harness "${cell_models[@]}" "${sram_models[@]}" $port_netlist; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p $out

# ---- Cell models with a flop delay -----------------------------------------
# The kit's flops switch Q in zero time, so a flop behind a clock gate, whose
# edge comes some delta cycles later, can take its neighbour's new value
# and the chain would lose a bit. A run-time copy gives every flop output
# 100 ps.
awk '
  /^module /                 { in_flop = 0 }
  /ihp_dff/                  { in_flop = 1 }
  in_flop && /^\tbuf \(Q(_N)?, int_fwire_IQN?\);/ { sub(/buf \(/, "buf #(0.1) ("); delayed++ }
  { print }
  END { print "// flop outputs delayed: " delayed }
' ${cell_models[0]} > $out/sg13g2_stdcell_delayed.v
grep -q "buf #(0.1) (Q, int_fwire_IQ)" <(awk '/^module sg13g2_sdfrbpq_1 /,/^endmodule/' $out/sg13g2_stdcell_delayed.v) \
  || fail "the scan flop model of the kit was not delayed; its text has changed"
models=($out/sg13g2_stdcell_delayed.v ${cell_models[1]} "${sram_models[@]}")

# copy_netlist SOURCE COPY
# OpenROAD names some port buffers after the net they drive, which Verilog
# forbids in one scope, so the copy renames those instances.
copy_netlist() {
  python3 - "$1" "$2" <<'PYTHON' || fail "cannot copy $1"
import re, sys
text = open(sys.argv[1]).read()
nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\S+);", text, re.M))
renamed = 0
def rename(match):
    global renamed
    if match.group(2) not in nets:
        return match.group(0)
    renamed += 1
    return f"{match.group(1)}{match.group(2)}_cell ("
text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\S+) \(", rename, text, flags=re.M)
open(sys.argv[2], "w").write(text)
if renamed:
    print(f"{sys.argv[1]}: {renamed} instances share a net's name, renamed in the copy")
PYTHON
}

# scan_flops NETLIST
scan_flops() {
  grep -cE "^\s*sg13g2_sdf[a-z0-9_]+ " "$1"
}

# simulate NAME SCAN_FLOPS DEFINES_AND_SOURCES...
simulate() {
  local name=$1 flops=$2
  shift 2
  local log=$out/$name/sim.log
  iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $out/$name/sim.vvp "$@" $harness "${models[@]}" \
    > $out/$name/compile.log 2>&1 || fail "$name: Icarus could not compile, see $out/$name/compile.log"
  vvp -n $out/$name/sim.vvp +scan_flops=$flops +max_cycles=$((2 * flops + 64)) > $log 2>&1
  local status=$?
  grep "^FAIL\|^chain\|^SCAN" $log | sed "s/^/$name: /"

  # Any other line, a model's warning for one, fails the run.
  local unread
  unread=$(grep -v "^FAIL\|^chain\|^SCAN\|\$finish called at" $log | head -5)
  if [ -n "$unread" ]; then
    echo "$unread" | sed "s/^/$name: unread line: /"
    return 1
  fi
  if grep -q "^SCAN PASS" $log && ! grep -q "^FAIL" $log && [ $status -eq 0 ]; then
    return 0
  fi
  grep -q "^SCAN" $log || echo "$name: the simulation ended without a verdict, see $log"
  return 1
}

# ---- Runs ------------------------------------------------------------------
failed=0
for target in "${targets[@]}"; do
  mkdir -p $out/$target
  case $target in
    port)
      copy_netlist $port_netlist $out/port/sdi_port.v
      flops=$(scan_flops $out/port/sdi_port.v)
      echo "port: $port_netlist, $flops scan flops"
      simulate port $flops $out/port/sdi_port.v || failed=1
      ;;

    top)
      # The partitions are black boxes in the top's netlist and take the
      # placed partition netlist, so their chains run through it.
      [ -f $top_netlist ] || fail "top: missing $top_netlist"
      copy_netlist $top_netlist $out/top/coua_sdi.v
      copy_netlist $port_netlist $out/top/sdi_port.v
      hub_flops=$(scan_flops $out/top/coua_sdi.v)
      port_flops=$(scan_flops $out/top/sdi_port.v)
      echo "top: $top_netlist, $hub_flops hub scan flops and 4 partitions of $port_flops"
      simulate top $((hub_flops + 4 * port_flops)) -DSCAN_TOP $out/top/coua_sdi.v $out/top/sdi_port.v || failed=1
      ;;

    broken)
      # A run-time copy of the partition in which one scan flop takes a tied
      # scan input, which breaks its chain.
      copy_netlist $port_netlist $out/broken/sdi_port.v
      python3 - $out/broken/sdi_port.v <<'PYTHON' || fail "broken: no scan input to break in the copy"
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"(\.SCD\()([^()]+)(\))", text)
if not match:
    sys.exit(1)
print(f"broken: {match.group(2).strip()} replaced by 1'b0 at the first scan input")
text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
open(sys.argv[1], "w").write(text)
PYTHON
      flops=$(scan_flops $out/broken/sdi_port.v)
      if simulate broken $flops $out/broken/sdi_port.v; then
        echo "SCAN DEMO FAIL: the copy with a broken chain passed"
        exit 1
      fi
      grep -q "^FAIL chain" $out/broken/sim.log || { echo "SCAN DEMO FAIL: the broken copy failed, but on no chain"; exit 1; }
      echo "SCAN DEMO PASS: the copy with a broken chain failed as it must"
      exit 0
      ;;

    *)
      fail "unknown target $target (port, top, broken)"
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "SCAN FAIL: ${targets[*]}"
  exit 1
fi
echo "SCAN PASS: ${targets[*]}"
