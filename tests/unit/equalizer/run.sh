#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="${BUILD_DIR:-/var/cache/rdch/work/equalizer}"
passed=0
failed=0

for taps in 8 10 14; do
  out="$build/taps$taps"
  mkdir -p "$out"

  if ! cycles=$(python3 "$here/gen.py" --taps "$taps" --out "$out" "$@"); then
    echo "EQ_TAPS=$taps: vector generation failed"
    failed=$((failed + 1))
    continue
  fi

  if ! verilator --binary --timing -Wno-fatal -j 2 --Mdir "$out/obj" -GEQ_TAPS="$taps" \
      --top-module tb_equalizer \
      "$root/rtl/rdch_pkg.sv" \
      "$root/tests/unit/common/icg_model.sv" \
      "$root/rtl/rdch_clock_gate.sv" \
      "$root/rtl/rdch_equalizer_chain.sv" \
      "$root/rtl/rdch_equalizer.sv" \
      "$here/tb_equalizer.sv" > "$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "EQ_TAPS=$taps: build failed"
    failed=$((failed + 1))
    continue
  fi

  if timeout 300 "$out/obj/Vtb_equalizer" +stimulus="$out/stimulus.hex" +expected="$out/expected.hex" \
      +cycles="$cycles" > "$out/sim.log" 2>&1 && grep -q '^PASS$' "$out/sim.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -v '^- ' "$out/sim.log" | head -30
done

echo "equalizer: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
