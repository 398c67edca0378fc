#!/usr/bin/env bash
# Check the bench's reference functions against the model, bit for bit.
#
# Vectors come from the model (the fp unit vectors and the lane-word vectors)
# into a build folder. Give --vectors DIR to check an existing folder instead,
# for example one with a vector edited by hand.
set -euo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
work=${REFERENCE_CHECK_DIR:-$repository/build/bench/reference}
vectors=$work/vectors
seed=${REFERENCE_CHECK_SEED:-1}

if [[ "${1:-}" == "--vectors" ]]; then
  vectors=$2
else
  mkdir -p "$vectors"
  python3 "$repository/model/vectors.py" --out "$vectors" --seed "$seed"
  python3 "$repository/tests/reference_lane_vectors.py" --out "$vectors" --seed "$seed"
fi

mkdir -p "$work"
verilator --binary -j 3 --top-module reference_check_tb -Wno-fatal \
  --Mdir "$work/obj" -o reference_check_tb \
  "$repository/tb/fp_reference_pkg.sv" "$repository/tests/reference_check_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -n 40 "$work/build.log"; echo "0 passed, 1 failed"; exit 1; }

log=$work/run.log
"$work/obj/reference_check_tb" "+vectors=$vectors" 2>&1 | tee "$log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if [[ -z "$summary" || "$summary" != *" 0 failed" || "$summary" == "0 passed,"* ]]; then
  [[ -n "$summary" ]] || echo "0 passed, 1 failed"
  exit 1
fi
