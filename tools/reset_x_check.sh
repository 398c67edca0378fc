#!/usr/bin/env bash
# Four-state reset check in Poppy on the netlist, or with --rtl on the RTL
set -euo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"

netlist=${NETLIST:-build/homer_ame/final.v}
# A pattern naming one flop runs the check on a copy of the netlist with that flop's reset pin tied off, which must
# fail.
cut=${RESET_CUT:-}
cycles=${RESET_CYCLES:-800}
threads=${CHECK_THREADS:-2}
time_limit=${CHECK_TIME_LIMIT:-1800}
sram=${SRAM:-RM_IHPSG13_1P_256x64_c2_bm_bist}
models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "RESET FAIL $*"
  exit 1
}

# The RTL needs the same models for the clock-gate cell and the SRAM that it instantiates
model_files=(
  "$models/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$models/sg13g2_sram/verilog/$sram.v"
)
for tool in poppy python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

if [[ "${1:-}" == "--rtl" ]]; then
  work=${RESET_CHECK_DIR:-build/checks/reset_rtl}
  mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${RESET_CHECK_DESIGN:-design.json}")
  [[ ${#design[@]} -gt 0 ]] || fail "no RTL files in design.json"
  [[ -z "$cut" ]] || fail "RESET_CUT applies to a netlist only"
  label=RTL
else
  work=${RESET_CHECK_DIR:-build/checks/reset}
  design=("$netlist")
  label=$netlist
fi
for file in "${design[@]}" "${model_files[@]}"; do
  [[ -f "$file" ]] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

if [[ -n "$cut" ]]; then
  python3 tests/corrupt_netlist.py "$netlist" "$work/bad_netlist.v" --cut-reset "$cut" || fail "no corrupted copy"
  design=("$work/bad_netlist.v")
  label=$work/bad_netlist.v
fi

# Cells run without timing from an unknown start; the SRAM's functional model needs no delayed pins.
start=$(date +%s)
status=0
timeout "$time_limit" poppy sim --top reset_x_tb --threads "$threads" --build-threads "$threads" \
  -nospecify -DFUNCTIONAL "${model_files[@]}" "${design[@]}" tests/reset_x_tb.sv \
  "+reset_cycles=$cycles" > "$work/sim.log" 2>&1 || status=$?
grep -E '^RESET (FAIL|checked|solver|scan_out|PASS)|ERROR|Error' "$work/sim.log" || true
echo "simulation: $(( $(date +%s) - start )) s, exit $status"

if [[ $status -ne 0 ]] || grep -q 'RESET FAIL' "$work/sim.log" || ! grep -q '^RESET PASS$' "$work/sim.log"; then
  fail "$label (log $work/sim.log)"
fi
echo "RESET PASS $label"
