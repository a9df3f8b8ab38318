#!/usr/bin/env bash
# Bench build with Verilator
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
[ $# -ge 4 ] || { echo "bench build: usage: build.sh COPY OBJ JOBS TOP [SOURCE ...]"; exit 1; }
# Take the RTL from COPY/rtl, which may be a patched copy, and leave the executable in OBJ/bench
copy=$1
obj=$2
jobs=$3
top=$4
shift 4
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -d "$sram" ] || { echo "bench build: no SRAM models in $sram"; exit 1; }

# List the RTL files in the order of design.json
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") \
  || { echo "bench build: design.json could not be read"; exit 1; }
sources=()
for file in $files; do
  sources+=("$copy/$file")
done

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module "$top" -Mdir "$obj" -o bench \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$root/tests/unit/sg13g2_slgcp_1.sv" "${sources[@]}" "$root/tb/tdec_tb.sv" "$@"
