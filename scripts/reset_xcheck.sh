#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus, on rtl/ or on the RTL folder given as the argument
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
out_dir="${RESET_XCHECK_DIR:-build/owncheck/reset_xcheck}"
mkdir -p "$out_dir"

fail() {
  echo "RESET XCHECK FAIL: $1"
  exit 1
}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cell_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

# Sources
rtl_files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  rtl_files+=("$rtl_dir/$(basename "$file")")
done
model_files=(
  "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cell_dir/sg13g2_stdcell.v"
  "$cell_dir/sg13g2_udp.v"
)

# Compile
# Icarus ignores the kit cells' edge-sensitive ifnone paths with a "sorry" note and keeps their function, so those
# notes are left out of the screen output. Every other message is shown.
if ! iverilog -g2012 -DFUNCTIONAL -s reset_xcheck -o "$out_dir/reset_xcheck.vvp" \
     scripts/reset_xcheck.sv "${rtl_files[@]}" "${model_files[@]}" > "$out_dir/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out_dir/compile.log" | head -n 40
  fail "Icarus did not compile the design (log in $out_dir/compile.log)"
fi
grep -v -e 'sorry: ifnone' -e 'sorry: constant selects in always_\* processes' "$out_dir/compile.log" || true

# Run
status=0
vvp -n "$out_dir/reset_xcheck.vvp" > "$out_dir/run.log" 2>&1 || status=$?
grep -v -e '^VCD' -e '\$finish called' "$out_dir/run.log" || true
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
grep -q '^RESET XCHECK PASS' "$out_dir/run.log" && exit 0
grep -q '^RESET XCHECK FAIL' "$out_dir/run.log" || echo "RESET XCHECK FAIL: no verdict from the simulation"
exit 1
