#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${RDCH_WORK:-/var/cache/rdch/work}/sova/unit
mkdir -p "$build"

python3 "$here/gen.py" --out "$build"
cycles=$(cat "$build/cycles")
for file in stimulus.hex expected.hex; do
  lines=$(wc -l < "$build/$file")
  if [ "$lines" -ne "$cycles" ]; then
    echo "sova: $file has $lines lines for $cycles cycles"
    exit 1
  fi
done

sources=(
  "$root/rtl/rdch_pkg.sv"
  "$root/rtl/rdch_clock_gate.sv"
  "$root/rtl/rdch_sram_128x64.sv"
  "$root/rtl/rdch_sova_step_pair.sv"
  "$root/rtl/rdch_sova_extract.sv"
  "$root/rtl/rdch_sova_buffer.sv"
  "$root/rtl/rdch_sova_flags.sv"
  "$root/rtl/rdch_sova.sv"
  "$root/tb/fakeram7_128x64.sv"
  "$root/tests/unit/common/icg_model.sv"
  "$here/tb_sova.sv"
)

verilator --binary --timing -Wno-fatal -j 2 --top-module tb_sova -Mdir "$build/obj" -o tb_sova \
  "${sources[@]}" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
"$build/obj/tb_sova" +vectors="$build" +cycles="$cycles" | tee "$build/sim.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/sim.log"

# Four-state run of the same vectors, so an unknown output after reset fails too
iverilog -g2012 -s tb_sova -o "$build/tb_sova.vvp" "${sources[@]}"
vvp -n "$build/tb_sova.vvp" +vectors="$build" +cycles="$cycles" | tee "$build/sim4.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/sim4.log"
