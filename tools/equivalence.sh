#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL: reference by gatesyn, proofs by eqcheck
set -euo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
cd "$repository"

netlist=${NETLIST:-build/homer_ame/final.v}
# The RTL is proved against the placed netlist, and a later netlist against the placed one, register by register.
placed=${EQUIVALENCE_PLACED:-build/homer_ame/5_place.v}
synthesized=${EQUIVALENCE_SYNTHESIZED:-build/homer_ame/1_synth.v}
stages=${EQUIVALENCE_STAGES:-build/homer_ame/synth_stages}
# A commit here takes the reference RTL from that commit instead of the checkout, to prove a later RTL equal to a
# release's through its netlist.
reference_commit=${EQUIVALENCE_REFERENCE:-}
# 1 runs the check on a copy of the netlist with two inputs of one lane gate swapped, which must fail.
corrupt=${EQUIVALENCE_CORRUPT:-0}
threads=${EQUIVALENCE_THREADS:-4}
wall_limit=${EQUIVALENCE_WALL:-1200}
# eqcheck's search differs from run to run, and the proof of ECO 2's routed netlist ended undecided at the budget in one
# run of five. An undecided proof (exit 2) is therefore run once more, and only an equivalent verdict passes.
attempts=${EQUIVALENCE_ATTEMPTS:-2}
memory_limit=${EQUIVALENCE_MEMORY:-16}
lanes=${LANES:-$(sed -n 's/^LANES = //p' flow/settings.mk)}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
sram=${SRAM:-RM_IHPSG13_1P_256x64_c2_bm_bist}
cell_lib=${CELL_SLOW_LIB:-$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
sram_lib=${SRAM_SLOW_LIB:-$platform/lib/${sram}_slow_1p08V_125C.lib}

fail() {
  echo "EQUIVALENCE FAIL $*"
  exit 1
}

# Inputs and tools
for tool in gatesyn eqcheck python3 realpath; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in "$netlist" "$cell_lib" "$sram_lib" tools/equivalence.yaml tools/equivalence_layout.yaml tools/equivalence_release.yaml; do
  [[ -f "$file" ]] || fail "missing $file"
done
[[ -f "$stages/ladder.txt" ]] || fail "missing synthesis stages in $stages"
[[ "$lanes" =~ ^[0-9]+$ ]] || fail "no LANES setting"
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${EQUIVALENCE_DESIGN:-design.json}")
[[ ${#design[@]} -gt 1 ]] || fail "no RTL files in design.json"

# The synthesized and placed netlists are proved against the RTL alone, any later one through the placed one.
netlist=$(realpath "$netlist")
first=$netlist
if [[ "$netlist" != "$(realpath -m "$synthesized")" && "$netlist" != "$(realpath -m "$placed")" ]]; then
  [[ -f "$placed" ]] || fail "missing $placed"
  first=$(realpath "$placed")
fi

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real build folder
# with each run's inputs one folder below.
mkdir -p build/eq
work=$(realpath build/eq)
name=${EQUIVALENCE_NAME:-$(basename "$netlist" .v)}
if [[ "$corrupt" == 1 ]]; then
  name=${name}_corrupt
fi
if [[ -n "$reference_commit" ]]; then
  name=${name}_$reference_commit
fi
run=$work/$name
rm -rf "$run" "$work/$name".*
mkdir -p "$run"
start=$(date +%s)

# Reference RTL of an earlier commit, with that commit's file list
if [[ -n "$reference_commit" ]]; then
  git rev-parse --verify --quiet "$reference_commit^{commit}" > /dev/null || fail "no commit $reference_commit"
  mapfile -t design < <(git show "$reference_commit:design.json" | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))')
  [[ ${#design[@]} -gt 1 ]] || fail "no RTL files in design.json of $reference_commit"
  for file in "${design[@]}"; do
    mkdir -p "$run/reference_rtl/$(dirname "$file")"
    git show "$reference_commit:$file" > "$run/reference_rtl/$file" || fail "no $file in $reference_commit"
  done
  design=("${design[@]/#/$run/reference_rtl/}")
  echo "reference RTL: commit $(git rev-parse --short "$reference_commit")"
fi
liberty="'$(realpath "$cell_lib")', '$(realpath "$sram_lib")'"
fault=(--swap sg13g2_a21oi_1 A2 B1 'lane[0].u_arc_lane.u_mul_current.stage2_')

# One eqcheck job from a template, its summary, and a check that every output was compared
prove() {
  local step=$1 template=$2 golden=$3 candidate=$4
  local job=$name.$step status=0 compared=0
  sed -e "s|@GOLDEN@|$golden|g" -e "s|@CANDIDATE@|$candidate|g" -e "s|@RUN@|$name|g" -e "s|@LIBERTY@|$liberty|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall_limit|" -e "s|@MEMORY@|$memory_limit|" \
    -e "s|@REPORT@|$job.json|" -e "s|@LOG@|$job.log|" "$template" > "$work/$job.yaml"
  for (( attempt = 1; attempt <= attempts; attempt++ )); do
    status=0
    rm -f "$work/$job.json"
    (cd "$work" && eqcheck --config "$job.yaml") > "$work/$job.out" 2>&1 || status=$?
    if [[ $status -ne 2 || $attempt -eq $attempts ]]; then
      break
    fi
    echo "$step: undecided in attempt $attempt, eqcheck exit 2 (log kept as $work/$job.out.$attempt), running it again"
    mv "$work/$job.out" "$work/$job.out.$attempt"
  done
  grep -E 'Found difference|Verdict|diagnosis' "$work/$job.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' || true
  [[ -f "$work/$job.json" ]] || fail "$step: no report from eqcheck, exit $status (log $work/$job.out)"
  python3 - "$work/$job.json" "$work/$golden" <<'EOF' || compared=$?
import json
import re
import sys

report = json.load(open(sys.argv[1]))
counted = report.get("counted", {})
resources = report.get("resources", {})
print(f"verdict {report.get('verdict')}, exit {report.get('exit_code')}, "
      f"outputs {counted.get('outputs_compared')}, SRAM pins {counted.get('box_pins_compared')}, "
      f"registers {counted.get('stores')}, instances dropped {counted.get('instances_dropped')}, "
      f"wall {resources.get('wall_s', 0):.1f} s, peak memory {resources.get('peak_rss_mb')} MB")

declared = re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?\S+\s*;", open(sys.argv[2]).read(), re.M)
outputs = sum(abs(int(high) - int(low)) + 1 if high else 1 for high, low in declared)
if counted.get("outputs_compared") != outputs:
    sys.exit(f"{counted.get('outputs_compared')} outputs compared of the golden's {outputs}")
EOF
  # Only exit 0 is a proof; 2 is no answer.
  if [[ $status -ne 0 ]] || ! grep -q '"verdict": *"EQUIVALENT"' "$work/$job.json"; then
    fail "$step: $candidate against $golden, eqcheck exit $status (log $work/$job.out)"
  fi
  [[ $compared -eq 0 ]] || fail "$step: not every output compared"
  echo "$step: equivalent"
}

# Reference from the RTL. The RTL ties scan_out low and the layout drives it from the chains, so it is taken off
# both sides.
gatesyn ref --top homer_ame -G "LANES=$lanes" --lib "$(realpath "$cell_lib")" --lib "$(realpath "$sram_lib")" \
  --remove-port scan_out --findings "$run/reference.findings" -o "$run/reference.v" "${design[@]}" \
  > "$run/reference.log" 2>&1 || { tail -20 "$run/reference.log"; fail "reference from the RTL"; }
echo "reference findings: $(grep -c -v -E '^(wire|memory|module|file|box) ' "$run/reference.findings" || true)"
grep -E '^(x|z|undriven|latch|init|full_case|parallel_case|stop) ' "$run/reference.findings" || true
cp -r "$(realpath "$stages")" "$run/stages"

# RTL against the first netlist
options=(--top homer_ame --remove-output scan_out)
if [[ "$corrupt" == 1 && "$first" == "$netlist" ]]; then
  options+=("${fault[@]}")
fi
python3 tools/equivalence_netlist.py "$first" "$run/first.v" "${options[@]}" || fail "no copy of $first"
echo "reference: $first"
template=tools/equivalence.yaml
if [[ -n "$reference_commit" ]]; then
  template=tools/equivalence_release.yaml
fi
prove reference "$template" "$name/reference.v" "$name/first.v"

# Placed netlist against the later one, with scan_en free and scan_out compared
if [[ "$first" != "$netlist" ]]; then
  options=(--top homer_ame)
  if [[ "$corrupt" == 1 ]]; then
    options+=("${fault[@]}")
  fi
  python3 tools/equivalence_netlist.py "$first" "$run/placed.v" --top homer_ame || fail "no copy of $first"
  python3 tools/equivalence_netlist.py "$netlist" "$run/netlist.v" "${options[@]}" || fail "no copy of $netlist"
  echo "layout: $netlist against $first"
  prove layout tools/equivalence_layout.yaml "$name/placed.v" "$name/netlist.v"
fi

echo "total: $(( $(date +%s) - start )) s"
echo "EQUIVALENCE PASS $netlist"
