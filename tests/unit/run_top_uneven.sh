#!/usr/bin/env bash
# Top-level blocks whose symbol-1 loadings differ from the tone map
set -euo pipefail
cd "$(dirname "$0")/../.."

work="${UNEVEN_WORK:-/var/cache/tdec/uneven}"
build="$work/obj"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

echo "run_top_uneven: writing model blocks to $work/cases"
python3 tests/unit/uneven_blocks.py --out "$work/cases"

echo "run_top_uneven: building with Verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --top-module top_smoke_tb -Mdir "$build" \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  tests/unit/sg13g2_slgcp_1.sv \
  rtl/*.sv \
  tests/unit/top_smoke_tb.sv > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

passed=0
failed=0
for folder in "$work"/cases/*/; do
  name="$(basename "$folder")"
  log="$work/$name.log"
  "$build/Vtop_smoke_tb" +beats="$folder/block0_beats.hex" +words="$folder/block0_words.hex" \
    +config="$folder/config.hex" > "$log" 2>&1 || true
  if grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "  $name: $(grep "^block cycles\|^PASS\|^FAIL" "$log" | tr '\n' ' ')"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
