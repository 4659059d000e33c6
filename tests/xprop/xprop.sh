#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xprop.sh
# Builds and runs the four-state reset bench
# ----------------------------------------------------------------------------

set -euo pipefail

name=$1
expect=$2
fault=${3:-}

: "${PDK_ROOT:?PDK_ROOT is not set}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
  [[ -f $model ]] || { echo "xprop: missing model $model"; exit 1; }
done

# XPROP_DESIGN and XPROP_WORK run the bench on another copy of the RTL
design=${XPROP_DESIGN:-design.json}
work=${XPROP_WORK:-build/xprop}/$name
rm -rf "$work"
mkdir -p "$work"

# Icarus-readable RTL copies
python3 tests/xprop/icarus_copy.py --design "$design" --output "$work/rtl" > "$work/rewrite.log"

# Build
defines=(-DFUNCTIONAL)
[[ -n $fault ]] && defines+=("-D$fault")
iverilog -g2012 "${defines[@]}" -s trk_xprop_tb -o "$work/trk_xprop_tb.vvp" \
  tests/xprop/trk_xprop_tb.sv -c "$work/rtl/files.f" "${models[@]}" > "$work/build.log" 2>&1 || {
  grep -v "sorry: ifnone" "$work/build.log" | head -40
  echo "xprop: $name does not build"
  exit 1
}

# Run
status=0
timeout 120 vvp -n "$work/trk_xprop_tb.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E "^(XPROP|checked)" "$work/run.log" || true
if (( status != 0 )); then
  echo "xprop: $name ended with status $status"
  exit 1
fi

# RTL assertions
# The RTL's assertions are not qualified by reset and see X in the first two
# clk cycles, before the engine reset has acted. Only later ones count.
start=$(sed -n 's/^XPROP clk checks start at \([0-9]*\) ps$/\1/p' "$work/run.log")
[[ -n $start ]] || { echo "xprop: $name never started its checks"; exit 1; }
early=$(awk -v start="$start" '/^ +Time: [0-9]+/ && $2 < start' "$work/run.log" | wc -l)
late=$(awk -v start="$start" '/^ +Time: [0-9]+/ && $2 >= start' "$work/run.log" | wc -l)
echo "xprop: $early RTL assertion messages before $start ps, $late after"

# Verdict
verdict=$(grep -E "^XPROP (PASS|FAIL)$" "$work/run.log" | tail -n 1)
if [[ $expect == pass && $verdict == "XPROP PASS" ]] && (( late == 0 )); then
  echo "xprop: $name passes"
elif [[ $expect == fail && $verdict == "XPROP FAIL" ]] && grep -q "^XPROP ERROR .* is " "$work/run.log"; then
  echo "xprop: $name fails as it should"
else
  echo "xprop: $name expected to $expect, got '$verdict' with $late late assertion messages"
  exit 1
fi
