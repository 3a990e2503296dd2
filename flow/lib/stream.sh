#!/usr/bin/env bash
# ============================================================================
# stream.sh  GDS of a routed design from its DEF
# ============================================================================
set -euo pipefail
def=$1
top=$2
out=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
def_dir=$(dirname "$def")

# ---- Views of the cells and macros
lefs=("$kit/sg13g2_stdcell/lef/sg13g2_tech.lef" "$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
layouts=("$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
# A kit SRAM is named, and a hardened block is given as LEF:GDS.
for macro in "$@"; do
  if [[ $macro == *:* ]]; then
    lefs+=("$(realpath "${macro%%:*}")")
    layouts+=("$(realpath "${macro#*:}")")
  else
    lefs+=("$kit/sg13g2_sram/lef/$macro.lef")
    layouts+=("$kit/sg13g2_sram/gds/$macro.gds")
  fi
done

# ---- Technology
# KLayout reads the LEF paths of a .lyt from the DEF's folder, and without
# them it drops the vias with only a warning. The .lyt is therefore written
# beside the DEF, with paths relative to it.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" \
  --output "$def_dir/$top.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$def_dir" \
  --map-files "$platform/sg13g2.map"

# ---- Stream
# The kit's SRAM layouts, one-port and two-port, hold four cells each that
# are empty by design.
export GDS_ALLOW_EMPTY='RM_IHPSG13_(1P|2P)_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr)$'
klayout -zz \
  -rd design_name="$top" \
  -rd in_def="$def" \
  -rd in_files="${layouts[*]}" \
  -rd seal_file= \
  -rd out_file="$out" \
  -rd tech_file="$def_dir/$top.lyt" \
  -rd layer_map="$platform/sg13g2.map" \
  -r "$FLOW_HOME/util/def2stream.py"
