#!/usr/bin/env bash
# Scan shift check: chains traced on the layout, then shifted through its netlist in Poppy
set -euo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"

netlist=${NETLIST:-build/homer_ame/final.v}
def=${DEF:-build/homer_ame/final.def}
work=${SCAN_CHECK_DIR:-build/checks/scan}
compared=${SCAN_COMPARED:-}
# A chain number runs the check on a copy of the netlist in which that chain skips its middle flop, which must fail.
bad_chain=${SCAN_BAD_CHAIN:-}
threads=${CHECK_THREADS:-2}
time_limit=${CHECK_TIME_LIMIT:-1800}
sram=${SRAM:-RM_IHPSG13_1P_256x64_c2_bm_bist}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
lefs=${CHECK_LEFS:-$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef}
models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

# Inputs and tools
model_files=(
  "$models/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$models/sg13g2_sram/verilog/$sram.v"
)
for file in "$netlist" "$def" $lefs "${model_files[@]}"; do
  [[ -f "$file" ]] || fail "missing $file"
done
for tool in openroad poppy python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
rm -rf "$work"
mkdir -p "$work"

# Chain lengths and order from the layout
start=$(date +%s)
CHAIN_DEF=$def CHAIN_LEFS=$lefs CHAIN_REPORT=$work/chains.txt CHAIN_ORDER=$work/chain_order.txt \
  timeout "$time_limit" openroad -no_init -no_splash -threads "$threads" -exit tests/scan_chains.tcl \
  > "$work/trace.log" 2>&1 || { grep -E '^CHAIN FAIL|Error|ERROR' "$work/trace.log" | head -20; fail "chain trace on $def"; }
grep -E '^scan chain|^scan flops|^CHAIN' "$work/trace.log"
echo "trace: $(( $(date +%s) - start )) s"

# The bench takes each chain's length and inversion as plusargs
chains=$(wc -l < "$work/chains.txt")
[[ "$chains" -eq 16 ]] || fail "$chains chains in $work/chains.txt, 16 expected"
while read -r chain length inverted clock; do
  [[ "$chain" =~ ^[0-9]+$ && "$length" =~ ^[0-9]+$ && "$inverted" =~ ^[01]$ && -n "$clock" ]] \
    || fail "unparsed line in $work/chains.txt: $chain $length $inverted $clock"
  echo "+scan_length_$chain=$length +scan_invert_$chain=$inverted"
done < "$work/chains.txt" > "$work/chains.f"

if [[ -n "$bad_chain" ]]; then
  python3 tests/corrupt_netlist.py "$netlist" "$work/bad_netlist.v" \
    --skip-flop "$bad_chain" --chain-order "$work/chain_order.txt" || fail "no corrupted copy"
  netlist=$work/bad_netlist.v
fi

# Shift
# Cells run without timing from an unknown start; the SRAM's functional model needs no delayed pins.
start=$(date +%s)
status=0
timeout "$time_limit" poppy sim --top scan_shift_tb --threads "$threads" --build-threads "$threads" \
  -nospecify -DFUNCTIONAL "${model_files[@]}" "$netlist" tests/scan_shift_tb.sv \
  -f "$work/chains.f" ${compared:++scan_compared=$compared} > "$work/sim.log" 2>&1 || status=$?
grep -E 'SCAN|ERROR|Error' "$work/sim.log" || true
echo "shift: $(( $(date +%s) - start )) s, exit $status"

if [[ $status -ne 0 ]] || grep -q 'SCAN FAIL' "$work/sim.log" || ! grep -q '^SCAN PASS$' "$work/sim.log"; then
  fail "shift through $netlist (log $work/sim.log)"
fi
echo "SCAN PASS $netlist"
