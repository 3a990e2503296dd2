#!/usr/bin/env bash
# ============================================================================
# xstate_sim.sh  Four-state reset simulation of coua_sdi in Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=${XSTATE_OUT:-build/checks/xstate}
cycles=${XSTATE_CYCLES:-400}
synth_netlist=${SYNTH_NETLIST:-build/coua_sdi/1_synth.v}
top_netlist=${TOP_NETLIST:-build/coua_sdi/3_place.v}
port_netlist=${PORT_NETLIST:-build/sdi_port/3_place.v}

targets=("$@")
if [ ${#targets[@]} -eq 0 ]; then
  targets=(rtl)
  if [ -f $synth_netlist ]; then
    targets+=(synth)
  else
    echo "synth: not run, $synth_netlist does not exist"
  fi
fi

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cell_models=($kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v)
sram_libs=($kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
           $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib)
sram_models=($kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
harness=tests/cases/xstate_tb.sv

fail() {
  echo "XSTATE FAIL: $*"
  exit 1
}

# ---- Tools and inputs ------------------------------------------------------
for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in $harness $cell_lib "${cell_models[@]}" "${sram_libs[@]}" "${sram_models[@]}" \
            designs/coua_sdi.json designs/sdi_port.json; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p $out

# ---- Cell models with a flop delay -----------------------------------------
# The kit's flops switch Q in zero time, so a flop behind a clock gate, whose
# edge comes some delta cycles later, can take its neighbour's new value.
# A run-time copy gives every flop output 100 ps.
awk '
  /^module /                 { in_flop = 0 }
  /ihp_dff/                  { in_flop = 1 }
  in_flop && /^\tbuf \(Q(_N)?, int_fwire_IQN?\);/ { sub(/buf \(/, "buf #(0.1) ("); delayed++ }
  { print }
  END { print "// flop outputs delayed: " delayed }
' ${cell_models[0]} > $out/sg13g2_stdcell_delayed.v
grep -q "buf #(0.1) (Q, int_fwire_IQ)" <(awk '/^module sg13g2_sdfrbpq_1 /,/^endmodule/' $out/sg13g2_stdcell_delayed.v) \
  && grep -q "buf #(0.1) (Q, int_fwire_IQ)" <(awk '/^module sg13g2_dfrbpq_1 /,/^endmodule/' $out/sg13g2_stdcell_delayed.v) \
  || fail "flop models of the kit were not delayed; their text has changed"
models=($out/sg13g2_stdcell_delayed.v ${cell_models[1]} "${sram_models[@]}")

# elaborate TOP DESIGN_JSON RTL_DIR OUTPUT
# Icarus 13 rejects some of the RTL (a constant function that returns an
# unpacked array, generate indices in port selects), so Yosys elaborates it
# first (processes only, no optimization) into plain Verilog.
elaborate() {
  local top=$1 json=$2 rtl_dir=$3 output=$4
  local files
  files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $json) \
    || fail "cannot read the file list of $json"
  files=${files//rtl\//$rtl_dir/}
  yosys -q -l $output.log -p "
    read_liberty -lib $cell_lib
    read_liberty -lib ${sram_libs[0]}
    read_liberty -lib ${sram_libs[1]}
    read_slang --top $top --ignore-assertions $files
    hierarchy -check -top $top
    proc
    bmuxmap
    demuxmap
    bwmuxmap
    opt_clean
    write_verilog -noattr $output" > /dev/null 2>&1 \
    || fail "Yosys could not elaborate $top, see $output.log"
}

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

# simulate NAME SOURCES...
simulate() {
  local name=$1
  shift
  local log=$out/$name/sim.log
  iverilog -g2012 -DFUNCTIONAL -s xstate_tb -o $out/$name/sim.vvp $harness "$@" "${models[@]}" \
    > $out/$name/compile.log 2>&1 || fail "$name: Icarus could not compile, see $out/$name/compile.log"
  vvp -n $out/$name/sim.vvp +cycles=$cycles > $log 2>&1
  local status=$?
  grep "^FAIL\|^unknown\|^read\|^rst_video_n\|^XSTATE" $log | sed "s/^/$name: /"

  # Any other line, a model's warning for one, fails the run.
  local unread
  unread=$(grep -v "^FAIL\|^unknown\|^read\|^rst_video_n\|^XSTATE\|\$finish called at" $log | head -5)
  if [ -n "$unread" ]; then
    echo "$unread" | sed "s/^/$name: unread line: /"
    return 1
  fi
  if grep -q "^XSTATE PASS" $log && ! grep -q "^FAIL\|XSTATE FAIL" $log && [ $status -eq 0 ]; then
    return 0
  fi
  grep -q "^XSTATE" $log || echo "$name: the simulation ended without a verdict, see $log"
  return 1
}

# ---- Runs ------------------------------------------------------------------
failed=0
for target in "${targets[@]}"; do
  mkdir -p $out/$target
  case $target in
    rtl)
      elaborate coua_sdi designs/coua_sdi.json rtl $out/rtl/coua_sdi.v
      simulate rtl $out/rtl/coua_sdi.v || failed=1
      ;;

    synth)
      # The top's netlist holds the partitions as black boxes, which take the
      # partition's RTL.
      [ -f $synth_netlist ] || fail "synth: missing $synth_netlist"
      copy_netlist $synth_netlist $out/synth/coua_sdi_synth.v
      elaborate sdi_port designs/sdi_port.json rtl $out/synth/sdi_port.v
      simulate synth $out/synth/coua_sdi_synth.v $out/synth/sdi_port.v || failed=1
      ;;

    placed)
      # Both placed netlists with scan stitched, in function mode
      for netlist in $top_netlist $port_netlist; do
        [ -f $netlist ] || fail "placed: missing $netlist"
      done
      copy_netlist $top_netlist $out/placed/coua_sdi_place.v
      copy_netlist $port_netlist $out/placed/sdi_port_place.v
      simulate placed $out/placed/coua_sdi_place.v $out/placed/sdi_port_place.v || failed=1
      ;;

    broken)
      # A run-time copy of the RTL in which hreadyout loses its reset value,
      # to show that the check fails.
      rm -rf $out/broken/rtl
      cp -r rtl $out/broken/rtl
      sed -i "/if (!reset_n) begin/,/end else begin/{/hreadyout <= 1'b1;/d}" $out/broken/rtl/sdi_ahb_slave.sv
      grep -q "hreadyout <= 1'b1;" $out/broken/rtl/sdi_ahb_slave.sv \
        && fail "broken: the reset of hreadyout was not removed from the copy"
      elaborate coua_sdi designs/coua_sdi.json $out/broken/rtl $out/broken/coua_sdi.v
      if simulate broken $out/broken/coua_sdi.v; then
        echo "XSTATE DEMO FAIL: the copy without the reset of hreadyout passed"
        exit 1
      fi
      if ! grep -q "^FAIL ahb_hreadyout is unknown" $out/broken/sim.log; then
        echo "XSTATE DEMO FAIL: the broken copy failed, but not on ahb_hreadyout"
        exit 1
      fi
      echo "XSTATE DEMO PASS: the copy without the reset of hreadyout failed as it must"
      exit 0
      ;;

    *)
      fail "unknown target $target (rtl, synth, placed, broken)"
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "XSTATE FAIL: ${targets[*]}"
  exit 1
fi
echo "XSTATE PASS: ${targets[*]}"
