#!/usr/bin/env bash
# Check every fp unit against the model's vectors, bit for bit.
#
# The bench is built with Verilator by default. SIMULATOR may name another
# command that takes the sources as arguments and runs the bench.
set -euo pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
work=${FPU_CHECK_DIR:-$repository/build/fpu/check}
vectors=$work/vectors
seed=${FPU_CHECK_SEED:-1}
mkdir -p "$work"

python3 "$repository/model/vectors.py" --out "$vectors" --seed "$seed"

sources=(
  "$repository/rtl/fp_recip_seed.sv"
  "$repository/rtl/fp_sqrt_seed.sv"
  "$repository/rtl/fp_add.sv"
  "$repository/rtl/fp_mul.sv"
  "$repository/rtl/fp_recip.sv"
  "$repository/rtl/fp_sqrt.sv"
  "$repository/rtl/fp_compare.sv"
  "$repository/tests/fpu/fpu_check_tb.sv"
)

log=$work/run.log
if [[ -n "${SIMULATOR:-}" ]]; then
  # shellcheck disable=SC2086
  $SIMULATOR "${sources[@]}" "+vectors=$vectors" 2>&1 | tee "$log"
else
  verilator --binary --timing -j 4 --top-module fpu_check_tb \
    --Mdir "$work/obj" -o fpu_check_tb "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -n 40 "$work/build.log"; echo "fp unit check: build failed"; exit 1; }
  "$work/obj/fpu_check_tb" "+vectors=$vectors" 2>&1 | tee "$log"
fi

# The bench's own exit is not trusted alone: the final line must be there and show no failure.
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
if [[ -z "$summary" ]]; then
  echo "fp unit check: no result line"
  exit 1
fi
if [[ "$summary" != *" 0 failed" || "$summary" == "0 passed,"* ]]; then
  exit 1
fi
