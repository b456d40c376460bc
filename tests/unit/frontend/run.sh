#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
work="${RDCH_WORK:-/var/cache/rdch/work}/frontend"
vectors="$work/vectors"
mkdir -p "$work"

for tool in python3 verilator; do
  command -v "$tool" >/dev/null || { echo "error: $tool not found" >&2; exit 1; }
done

cd "$repo"
python3 -m model.interp_table --check
python3 "$here/make_vectors.py" "$vectors"

verilator --binary --timing -Wno-fatal -j 2 --threads 1 \
  --top-module tb_frontend -Mdir "$work/obj_dir" -o tb_frontend \
  rtl/rdch_pkg.sv \
  tests/unit/common/icg_model.sv \
  rtl/rdch_clock_gate.sv \
  rtl/rdch_frontend_coef_table.sv \
  rtl/rdch_frontend_interp.sv \
  rtl/rdch_frontend_timing.sv \
  rtl/rdch_frontend_level_step.sv \
  rtl/rdch_frontend_level.sv \
  rtl/rdch_frontend.sv \
  "$here/tb_frontend.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log" >&2; exit 1; }

"$work/obj_dir/tb_frontend" \
  +stimulus="$vectors/stimulus.hex" \
  +expected="$vectors/expected.hex" \
  +cycles="$(cat "$vectors/cycles.txt")" | tee "$work/sim.log"

grep -qx PASS "$work/sim.log"
