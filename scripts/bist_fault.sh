#!/usr/bin/env bash
# Memory BIST in Verilator on the RTL with the kit's SRAM models, fault-free and with one stuck cell
set -euo pipefail
cd "$(dirname "$0")/.."

out_dir="${BIST_FAULT_DIR:-build/owncheck/bist_fault}"
jobs="${BIST_FAULT_JOBS:-3}"
mkdir -p "$out_dir"

fail() {
  echo "BIST FAULT FAIL: $1"
  exit 1
}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Single-port core with a stuck cell
# The kit's behavioral core is copied and every write goes through stuck_cell(), which holds one bit of one word
# at a fixed value in the instance that +stuck_memory names. The other instances behave as the kit's model.
python3 - "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$out_dir/sram_1p_core_stuck.v" <<'EOF' ||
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

# Sources
rtl_files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  rtl_files+=("$file")
done
model_files=(
  "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$out_dir/sram_1p_core_stuck.v"
  scripts/scan_shift_clock_gate.v
)

# Build
# The clock gate's latch is on purpose, so Verilator's LATCH warning is off.
start=$(date +%s)
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --top-module bist_fault -Mdir "$out_dir/obj" -CFLAGS -O1 \
  scripts/bist_fault.sv "${rtl_files[@]}" "${model_files[@]}" \
  > "$out_dir/build.log" 2>&1 || { grep -E '%Error' "$out_dir/build.log" | head -n 20; fail "Verilator did not build the simulation"; }
echo "Build: $(( $(date +%s) - start )) s"

# Runs: fault-free, and one stuck cell each in a run buffer (stuck at 1) and a label table (stuck at 0)
cases=(
  "fault_free"
  "rb3_stuck_1 +stuck_memory=u_rb3 +stuck_address=341 +stuck_bit=37 +stuck_value=1"
  "lt1_stuck_0 +stuck_memory=u_lt1 +stuck_address=163 +stuck_bit=0 +stuck_value=0"
)
failed=()
for entry in "${cases[@]}"; do
  read -r name plusargs <<< "$entry"
  status=0
  # shellcheck disable=SC2086
  "$out_dir/obj/Vbist_fault" $plusargs > "$out_dir/$name.log" 2>&1 || status=$?
  echo "Case $name"
  grep -E '^BIST FAULT' "$out_dir/$name.log" | sed 's/^/  /' || true
  if [ "$status" -ne 0 ] || ! grep -q '^BIST FAULT CASE PASS' "$out_dir/$name.log"; then
    failed+=("$name")
  fi
done
if [ "${#failed[@]}" -ne 0 ]; then
  fail "${failed[*]}"
fi
echo "BIST FAULT PASS"
