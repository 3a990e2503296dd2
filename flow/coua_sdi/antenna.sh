#!/usr/bin/env bash
# ============================================================================
# antenna.sh  Strict antenna deck on the top's GDS
# ============================================================================
set -euo pipefail
gds=$(realpath "$1")
mkdir -p "$2"
out_dir=$(realpath "$2")

# The kit's deck counts a diode that only a higher metal joins to the gate,
# so it passes wires into the partitions that are unprotected while the
# lower layers are etched. This copy counts a diode only on the layers that
# already join it, and never as a flag for the whole net.
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out_dir/strict.drc"

# KLayout takes a relative report path from the layout's folder.
klayout -b -r "$out_dir/strict.drc" \
  -rd input="$gds" \
  -rd topcell=coua_sdi \
  -rd report="$out_dir/antenna.lyrdb" \
  -rd threads=1 \
  > "$out_dir/antenna.log" 2>&1

python3 flow/coua_sdi/antenna_count.py "$out_dir/antenna.lyrdb"
