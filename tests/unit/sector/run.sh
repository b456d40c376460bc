#!/bin/bash
# Extra arguments go to gen.py, for example --corrupt 500 to check that a wrong expected value fails.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="${BUILD_DIR:-/var/cache/rdch/work/sector}/unit"
mkdir -p "$out"

result() {
  echo "sector: $1 passed, $2 failed"
  [ "$2" -eq 0 ]
  exit
}

if ! cycles=$(python3 "$here/gen.py" --out "$out" "$@"); then
  echo "vector generation failed"
  result 0 1
fi

if ! verilator --binary --timing -Wno-fatal -j 2 --Mdir "$out/obj" --top-module tb_sector \
    --x-assign unique --x-initial unique \
    "$root/rtl/rdch_pkg.sv" \
    "$root/tests/unit/common/icg_model.sv" \
    "$here/fakeram7_256x32.sv" \
    "$root/rtl/rdch_clock_gate.sv" \
    "$root/rtl/rdch_sram_256x32.sv" \
    "$root/rtl/rdch_sync.sv" \
    "$root/rtl/rdch_sample_buffer.sv" \
    "$root/rtl/rdch_sector.sv" \
    "$here/tb_sector.sv" > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "build failed"
  result 0 1
fi

if timeout 600 "$out/obj/Vtb_sector" +verilator+rand+reset+2 +verilator+seed+7 \
    +stimulus="$out/stimulus.hex" +expected="$out/expected.hex" +cfg="$out/cfg.hex" \
    +cycles="$cycles" > "$out/sim.log" 2>&1 && grep -q '^PASS$' "$out/sim.log"; then
  head -30 "$out/sim.log"
  result 1 0
fi
head -30 "$out/sim.log"
result 0 1
