#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="${BUILD_DIR:-/var/cache/rdch/work/detector}"
passed=0
failed=0
mkdir -p "$out"
rm -f "$out/sim.log" "$out/build.log"

# RTL AGAINST THE MODEL
if cycles=$(python3 "$here/gen.py" --out "$out" "$@") \
    && verilator --binary --timing -Wno-fatal -j 2 --Mdir "$out/obj" --top-module tb_detector \
      "$root/rtl/rdch_pkg.sv" \
      "$root/rtl/rdch_npbm.sv" \
      "$root/rtl/rdch_acs.sv" \
      "$here/tb_detector.sv" > "$out/build.log" 2>&1 \
    && timeout 300 "$out/obj/Vtb_detector" +stimulus="$out/stimulus.hex" +expected="$out/expected.hex" \
      +cycles="$cycles" > "$out/sim.log" 2>&1 \
    && grep -q '^PASS$' "$out/sim.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  tail -20 "$out/build.log" 2>/dev/null
fi
grep -v '^- ' "$out/sim.log" 2>/dev/null | head -30

# MODELS ON A SYNTHETIC CHANNEL
if timeout 600 python3 "$here/channel_check.py"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "detector: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
