#!/usr/bin/env bash
# Scan shift simulation in Verilator of the placed database (or a netlist written from it) against its stitch report
set -euo pipefail
cd "$(dirname "$0")/.."

design="${1:-build/flow/place.odb}"
stitch_log="${2:-build/flow/logs/place.log}"
out_dir="${SCAN_SHIFT_DIR:-build/owncheck/scan_shift}"
mkdir -p "$out_dir"

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Chain lengths from the stitch report
[ -f "$stitch_log" ] || fail "no stitch report in $stitch_log"
mapfile -t lengths < <(sed -n -E 's/^Scan chain ([0-9]+): ([0-9]+) flops$/\1 \2/p' "$stitch_log")
[ "${#lengths[@]}" -eq 8 ] || fail "$stitch_log reports ${#lengths[@]} chains, not 8"
plusargs=()
total=0
for entry in "${lengths[@]}"; do
  read -r chain length <<< "$entry"
  plusargs+=("+length$chain=$length")
  total=$((total + length))
done
echo "Stitch report: ${#lengths[@]} chains, $total flops"

# Netlist
case "$design" in
  *.odb)
    netlist="$out_dir/netlist.v"
    SCAN_SHIFT_DIR="$out_dir" openroad -exit -no_init -threads 4 -db "$design" scripts/scan_shift.tcl \
      > "$out_dir/netlist.log" 2>&1 || { tail -n 20 "$out_dir/netlist.log"; fail "openroad did not write the netlist"; }
    grep '^Netlist' "$out_dir/netlist.log"
    scan_flops=$(sed -n 's/^Netlist scan flops: //p' "$out_dir/netlist.log")
    [ "$scan_flops" -eq "$total" ] || fail "the netlist has $scan_flops scan flops and the chains $total"
    ;;
  *.v)
    netlist="$design"
    ;;
  *)
    fail "$design is neither a database nor a netlist"
    ;;
esac

# Cell models
# Yosys gives the function of every logic cell, flop and latch in the Liberty. The clock gate has only a statetable
# there, so its model is written by hand. The SRAMs are empty stubs, since no chain passes through them.
cell_lib="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram_lib_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
yosys -q -l "$out_dir/models.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out_dir/cells.v; \
  design -reset; read_liberty -lib $sram_lib_dir/RM_IHPSG13_*_typ_1p20V_25C.lib; \
  write_verilog -noattr -blackboxes $out_dir/srams.v" || fail "yosys did not write the cell models"
missing=0
for master in $(awk '$1 ~ /^(sg13g2|RM_IHPSG13)_/ { print $1 }' "$netlist" | sort -u); do
  if ! grep -q -E "^module $master ?\(" "$out_dir/cells.v" "$out_dir/srams.v" scripts/scan_shift_clock_gate.v; then
    echo "No model for $master"
    missing=$((missing + 1))
  fi
done
[ "$missing" -eq 0 ] || fail "$missing cells of the netlist have no model"

# Build
# The clock gates and the lockup latch are latches on purpose, so Verilator's LATCH warning is off.
start=$(date +%s)
verilator --binary --timing -j 4 -Wno-fatal -Wno-LATCH \
  --top-module scan_shift -Mdir "$out_dir/obj" -CFLAGS -O1 \
  scripts/scan_shift.sv scripts/scan_shift_clock_gate.v "$out_dir/cells.v" "$out_dir/srams.v" "$netlist" \
  > "$out_dir/build.log" 2>&1 || { grep -E '%Error' "$out_dir/build.log" | head -n 20; fail "Verilator did not build the simulation"; }
echo "Build: $(( $(date +%s) - start )) s"

# Shift
status=0
"$out_dir/obj/Vscan_shift" "${plusargs[@]}" > "$out_dir/run.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|SCAN SHIFT)' "$out_dir/run.log" || true
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
grep -q '^SCAN SHIFT PASS' "$out_dir/run.log" && exit 0
grep -q '^SCAN SHIFT FAIL' "$out_dir/run.log" || echo "SCAN SHIFT FAIL: no verdict from the simulation"
exit 1
