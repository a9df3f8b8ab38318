#!/usr/bin/env bash
# Demapper unit test: model vectors, then every case with and without stalls
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${FRONT_WORK:-/var/cache/tdec/front}/demapper"
cases="$work/cases"
mkdir -p "$work"

echo "run_demapper: writing model vectors to $cases"
python3 "$root/tests/unit/front_vectors.py" --out "$cases"

echo "run_demapper: building with Verilator"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module demapper_tb -Mdir "$work/obj" -o demapper_tb \
  "$root/tests/unit/sg13g2_slgcp_1.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/demap_lane.sv" \
  "$root/rtl/demap_packer.sv" \
  "$root/rtl/demapper.sv" \
  "$root/tests/unit/demapper_tb.sv" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

passed=0
failed=0
for folder in "$cases"/*/; do
  name="$(basename "$folder")"
  for stalls in "100 0" "70 30"; do
    set -- $stalls
    log="$work/$name.ready$1.log"
    if "$work/obj/demapper_tb" +case="${folder%/}" +ready="$1" +gap="$2" +seed=7 > "$log" 2>&1 \
        && grep -q "demapper_tb: PASS" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep "demapper_tb:" "$log" | sed "s|^|  |"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
