#!/usr/bin/env bash
# ============================================================================
# handoff_demo.sh  Hand-off check on broken copies of the package
# ============================================================================

# Each copy links every file of the package and breaks one, and the check
# must fail on it.
set -u
package=$1
work=$2
sta_command=${HANDOFF_STA:-sta -exit -no_splash}
status=0

if [ ! -f "$package/MANIFEST.rst" ] && [ ! -d "$package/coua_sdi" ]; then
  echo "HANDOFF DEMO FAIL no package in $package"
  exit 1
fi

# A copy of the package whose files are links, ready to have one replaced
copy_package() {
  local copy=$1
  rm -rf "$copy"
  mkdir -p "$copy/sdi_port" "$copy/coua_sdi"
  for file in "$package"/sdi_port/* "$package"/coua_sdi/*; do
    ln -s "$(realpath "$file")" "$copy/${file#"$package"/}"
  done
}

# Replaces a link by an edited copy of its file
edit_copy() {
  local link=$1
  local expression=$2
  local target
  target=$(realpath "$link")
  rm "$link"
  sed "$expression" "$target" > "$link"
}

run_demo() {
  local name=$1
  local level=$2
  local copy=$3
  local expected=$4
  local log=$work/$name.log
  HANDOFF_DIR=$copy CHECK_LEVEL=$level CHECK_MODE=func CHECK_CORNER=slow \
    CHECK_REPORT=$work/$name.rpt $sta_command scripts/handoff_check.tcl > "$log" 2>&1
  local verdict
  verdict=$(grep "^HANDOFF CHECK" "$log" | tail -1)
  if [[ $verdict == "HANDOFF CHECK FAIL"*"$expected"* ]]; then
    echo "HANDOFF DEMO PASS $name: $verdict"
  else
    echo "HANDOFF DEMO FAIL $name: expected a failure on '$expected', got '${verdict:-no verdict}'"
    status=1
  fi
}

mkdir -p "$work"

# ---- SDC that sources an outside file --------------------------------------
# The committed constraints in place of the standalone copy
copy_package "$work/source"
rm "$work/source/coua_sdi/coua_sdi.func.sdc"
cp constraints/coua_sdi.func.sdc "$work/source/coua_sdi/coua_sdi.func.sdc"
run_demo source coua_sdi "$work/source" "reads outside the package"

# ---- Name that matches nothing ---------------------------------------------
copy_package "$work/unmatched"
edit_copy "$work/unmatched/sdi_port/sdi_port.func.sdc" '$a set_false_path -to [get_pins {u_no_such_block.q_reg/D}]'
run_demo unmatched sdi_port "$work/unmatched" "constraints gave"

# ---- Unconstrained endpoint ------------------------------------------------
copy_package "$work/unconstrained"
edit_copy "$work/unconstrained/sdi_port/sdi_port.func.sdc" '/set_output_delay.*{xb_out\[5\]}/d'
run_demo unconstrained sdi_port "$work/unconstrained" "unconstrained endpoints"

# ---- Missing file ----------------------------------------------------------
copy_package "$work/missing"
rm "$work/missing/sdi_port/sdi_port_slow.spef"
run_demo missing sdi_port "$work/missing" "is missing"

# ---- Net without parasitics -----------------------------------------------
copy_package "$work/parasitics"
# The first net's section is dropped, the hold space marking it done.
edit_copy "$work/parasitics/sdi_port/sdi_port_slow.spef" '/^\*D_NET/,/^\*END/{x;/^done$/{x;b};x;/^\*END/{x;s/.*/done/;x};d}'
run_demo parasitics sdi_port "$work/parasitics" "have no parasitics"

# ---- Netlist that the timer can't read -------------------------------------
copy_package "$work/unreadable"
edit_copy "$work/unreadable/sdi_port/sdi_port.v" '2000,$d'
run_demo unreadable sdi_port "$work/unreadable" "netlist stopped"

# ---- Negative slack --------------------------------------------------------
copy_package "$work/slack"
edit_copy "$work/slack/sdi_port/sdi_port.func.sdc" 's/-period 6.734000/-period 6.000000/'
run_demo slack sdi_port "$work/slack" "negative slack"

exit $status
