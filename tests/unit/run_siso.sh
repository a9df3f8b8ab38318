#!/usr/bin/env bash
# SISO core unit test: vectors from the reference model, then both core configurations
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SISO_WORK:-/var/cache/tdec/siso}
rtl=${SISO_RTL:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${SISO_THREADS:-4}

echo "run_siso: vectors in $work/vectors"
python3 "$root/tests/unit/siso_vectors.py" "$work/vectors"
halves=$(wc -l < "$work/vectors/cores2/halves.hex")

status=0
for cores in 2 1; do
  build=$work/obj_cores$cores
  echo "run_siso: building $cores core(s) from $rtl"
  verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    -j "$threads" --Mdir "$build" --top-module siso_core_tb \
    -GCORES="$cores" -GHALVES="$halves" \
    "$rtl"/siso_*.sv "$rtl/sram_metric.sv" "$rtl/clock_gate.sv" \
    "$root/tests/unit/sg13g2_slgcp_1.sv" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/unit/siso_core_tb.sv" > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }
  echo "run_siso: running $cores core(s)"
  if ! "$build/Vsiso_core_tb" +vectors="$work/vectors/cores$cores"; then
    status=1
  fi
done

# An input window one step short or long must trip the core's assertions
for check in 511:input_held 513:input_ended; do
  steps=${check%%:*}
  label=${check##*:}
  echo "run_siso: in_valid for $steps cycles, expecting $label"
  if "$work/obj_cores2/Vsiso_core_tb" +vectors="$work/vectors/cores2" +input_steps="$steps" > "$work/window_$steps.log" 2>&1; then
    echo "run_siso: ran to the end without an assertion"
    status=1
  elif grep -q "Assertion failed.*$label" "$work/window_$steps.log"; then
    grep -m1 "Assertion failed" "$work/window_$steps.log"
  else
    echo "run_siso: failed without the $label assertion"
    tail -5 "$work/window_$steps.log"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "run_siso: PASS"
else
  echo "run_siso: FAIL"
fi
exit "$status"
