#!/usr/bin/env bash
# Top-level smoke test: one block of a model case through tdec
set -euo pipefail
cd "$(dirname "$0")/../.."

case_name="${1:-workload}"
block="${2:-0}"
build="${BUILD_DIR:-build}/top_smoke"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Build the simulator
echo "== building the top-level smoke test in $build"
mkdir -p "$build"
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
  tests/unit/top_smoke_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run one block
echo "== running case $case_name block $block"
"$build/Vtop_smoke_tb" \
  +beats="tests/cases/$case_name/block${block}_beats.hex" \
  +words="tests/cases/$case_name/block${block}_words.hex" \
  +config="tests/cases/$case_name/config.hex" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
