#!/usr/bin/env bash
# Memory BIST with the kit's SRAM models, fault-free and with one stuck cell, on the RTL in Verilator or on the gate
# netlist given as the argument in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-}"
out_dir="${BIST_FAULT_DIR:-build/owncheck/bist_fault}"
jobs="${BIST_FAULT_JOBS:-3}"
minutes="${BIST_FAULT_MINUTES:-20}"
mkdir -p "$out_dir"

fail() {
  echo "BIST FAULT FAIL: $1"
  exit 1
}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit_dir="$PDK_ROOT/ihp-sg13g2/libs.ref"
model_dir="$out_dir/models"
mkdir -p "$model_dir"

# Kit models
# Each run takes fresh copies, so what was simulated stays beside its logs.
for file in sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
            sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_stdcell/verilog/sg13g2_udp.v; do
  cp "$kit_dir/$file" "$model_dir/" || fail "the kit has no $file"
done

# Flop and latch outputs of the cell models switch 100 ps after their clock. With no delay at all, a flop whose clock
# passes fewer tree buffers can change its output before a flop deeper in the tree has sampled it.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
  "$kit_dir/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$model_dir/sg13g2_stdcell.v" || fail "the kit has no cell models"
delayed_outputs=$(grep -c 'buf #0.1 (Q' "$model_dir/sg13g2_stdcell.v" || true)
[ "$delayed_outputs" -gt 0 ] || fail "no flop output found in the kit's cell models"
sram_files=(
  "$model_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$model_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$model_dir/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$model_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$model_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$model_dir/sram_1p_core_stuck.v"
)

# Single-port core with a stuck cell
# The kit's behavioral core is copied and every write goes through stuck_cell(), which holds one bit of one word
# at a fixed value in the instance that +stuck_memory names. The other instances behave as the kit's model.
python3 - "$model_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$model_dir/sram_1p_core_stuck.v" <<'EOF' ||
import sys

source, target = sys.argv[1:]
text = open(source).read()
written = "(memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)"
if text.count(written) != 2:
    sys.exit(f"{source}: expected the written word twice, found it {text.count(written)} times")
text = text.replace(written, f"stuck_cell(ADDR_MUX, {written})")
anchor = "reg [P_DATA_WIDTH-1:0]    dr_r;"
if text.count(anchor) != 1:
    sys.exit(f"{source}: no single '{anchor}'")
fault = """
// stuck cell of the BIST fault simulation
string stuck_memory;
bit stuck_enable = 1'b0;
int stuck_address = 0;
int stuck_bit = 0;
int stuck_value = 0;
string stuck_path;
string stuck_tail;
initial begin
  stuck_path = $sformatf("%m");
  if ($value$plusargs("stuck_memory=%s", stuck_memory)) begin
    stuck_tail = {".", stuck_memory, ".u_sram.i_SRAM_1P_behavioral_bm_bist"};
    stuck_enable = stuck_path.len() > stuck_tail.len()
      && stuck_path.substr(stuck_path.len() - stuck_tail.len(), stuck_path.len() - 1) == stuck_tail;
  end
  void'($value$plusargs("stuck_address=%d", stuck_address));
  void'($value$plusargs("stuck_bit=%d", stuck_bit));
  void'($value$plusargs("stuck_value=%d", stuck_value));
  if (stuck_enable && (stuck_bit < 0 || stuck_bit >= P_DATA_WIDTH || stuck_address >= 2 ** P_ADDR_WIDTH)) begin
    $fatal(1, "BIST FAULT: %s has no bit %0d in word %0d", stuck_path, stuck_bit, stuck_address);
  end
  if (stuck_enable) begin
    $display("BIST FAULT: bit %0d of word %0d stuck at %0d in %s", stuck_bit, stuck_address, stuck_value, stuck_path);
  end
end
function automatic [P_DATA_WIDTH-1:0] stuck_cell(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] data);
  stuck_cell = data;
  if (stuck_enable && address == stuck_address[P_ADDR_WIDTH-1:0]) begin
    stuck_cell[stuck_bit] = stuck_value[0];
  end
endfunction
"""
text = text.replace(anchor, anchor + "\n" + fault)
open(target, "w").write(text)
EOF
  fail "the kit's single-port core could not be given a stuck cell"

# Build
start=$(date +%s)
if [ -z "$netlist" ]; then
  rtl_files=()
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    rtl_files+=("$file")
  done
  # The clock gate's latch is on purpose, so Verilator's LATCH warning is off.
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH -Wno-MULTIDRIVEN -DFUNCTIONAL \
    --top-module bist_fault -Mdir "$out_dir/obj" -CFLAGS -O1 \
    scripts/bist_fault.sv "${rtl_files[@]}" "${sram_files[@]}" scripts/scan_shift_clock_gate.v \
    > "$out_dir/build.log" 2>&1 || { grep -E '%Error' "$out_dir/build.log" | head -n 20; fail "Verilator did not build the simulation"; }
  simulation=("$out_dir/obj/Vbist_fault")
else
  # Verilator is not used here. It ignores the specify blocks that drive the cells' delayed inputs, and with those
  # tied by hand it updated a UDP flop's output at once, so that an SRAM model on the same edge read the new value
  # and every memory failed on the placed netlist.
  [ -s "$netlist" ] || fail "no netlist $netlist"
  echo "Netlist: $netlist, $(awk '$1 ~ /^(sg13g2|RM_IHPSG13)_/' "$netlist" | wc -l) cells," \
    "sha256 $(sha256sum "$netlist" | cut -c1-16)"
  echo "Simulator: $(iverilog -V 2>&1 | head -n 1), the kit's cell models with $delayed_outputs flop and latch outputs" \
    "100 ps after their clock"
  if ! iverilog -g2012 -DFUNCTIONAL -s bist_fault -o "$out_dir/bist_fault.vvp" scripts/bist_fault.sv "$netlist" \
       "$model_dir/sg13g2_stdcell.v" "$model_dir/sg13g2_udp.v" "${sram_files[@]}" > "$out_dir/build.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out_dir/build.log" | head -n 20
    fail "Icarus did not build the simulation"
  fi
  simulation=(vvp -n "$out_dir/bist_fault.vvp")
fi
echo "Build: $(( $(date +%s) - start )) s"

# Runs: started by register and by pin, each fault-free and with one stuck cell, in a run buffer (stuck at 1) or
# a label table (stuck at 0)
cases=(
  "register_fault_free +start=register"
  "pin_fault_free +start=pin"
  "register_rb3_stuck_1 +start=register +stuck_memory=u_rb3 +stuck_address=341 +stuck_bit=37 +stuck_value=1"
  "pin_lt1_stuck_0 +start=pin +stuck_memory=u_lt1 +stuck_address=163 +stuck_bit=0 +stuck_value=0"
)
start=$(date +%s)
pids=()
for entry in "${cases[@]}"; do
  read -r name plusargs <<< "$entry"
  # shellcheck disable=SC2086
  timeout "${minutes}m" "${simulation[@]}" $plusargs > "$out_dir/$name.log" 2>&1 &
  pids+=("$!")
done
failed=()
for index in "${!cases[@]}"; do
  read -r name plusargs <<< "${cases[$index]}"
  status=0
  wait "${pids[$index]}" || status=$?
  echo "Case $name ($plusargs)"
  grep -E '^BIST FAULT' "$out_dir/$name.log" | sed 's/^/  /' || true
  if [ "$status" -eq 0 ] && [ "$(grep -c '^BIST FAULT CASE PASS$' "$out_dir/$name.log")" -eq 1 ]; then
    continue
  elif [ "$status" -eq 124 ]; then
    echo "  no verdict within $minutes minutes"
  elif [ "$status" -ne 0 ]; then
    echo "  the simulation ended with status $status"
  elif ! grep -q '^BIST FAULT CASE FAIL$' "$out_dir/$name.log"; then
    echo "  no verdict in $out_dir/$name.log"
  fi
  failed+=("$name")
done
echo "Runs: $(( $(date +%s) - start )) s for ${#cases[@]} cases side by side"
if [ "${#failed[@]}" -ne 0 ]; then
  fail "${failed[*]}"
fi
echo "BIST FAULT PASS"
