#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${RDCH_BUILD:-/var/cache/rdch/work/registers}
mkdir -p "$build"

# RUNS: name, pclk cycles of random traffic, clk period in ps
runs=(
  "nominal ${PCLK_CYCLES:-30000} 1000"
  "slow_clk 6000 3000"
)

status=0
for run in "${runs[@]}"; do
  read -r name cycles period <<< "$run"
  vectors="$build/$name/vectors"
  echo "== $name: clk period $period ps"
  timeout 900 python3 "$here/gen.py" "$vectors" "$cycles" "$period"
  read -r clk_cycles pclk_cycles < "$vectors/counts.txt"

  verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps \
    --top-module tb_registers --Mdir "$build/$name/obj" -o tb_registers \
    -GCLK_CYCLES="$clk_cycles" -GPCLK_CYCLES="$pclk_cycles" \
    -GCLK_PERIOD="$(python3 -c "print($period / 1000)")" \
    "$root/rtl/rdch_pkg.sv" \
    "$root/tests/unit/common/icg_model.sv" \
    "$root/rtl/rdch_clock_gate.sv" \
    "$root/rtl/rdch_sync_2ff.sv" \
    "$root/rtl/rdch_apb_regs.sv" \
    "$root/rtl/rdch_cdc.sv" \
    "$here/tb_registers.sv" > "$build/$name/verilator.log" 2>&1 || {
      tail -n 40 "$build/$name/verilator.log"
      exit 1
    }

  timeout 600 "$build/$name/obj/tb_registers" +vectors="$vectors" | tee "$build/$name/sim.log" || true
  if ! grep -q "^registers: PASS" "$build/$name/sim.log"; then
    status=1
  fi
done
exit $status
