#!/usr/bin/env bash
# Re-estimator unit test: model vectors, then every case with an ideal and a stalling read port
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${FRONT_WORK:-/var/cache/tdec/front}/reestimator"
cases="$work/cases"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$work"

echo "run_reestimator: writing model vectors to $cases"
python3 "$root/tests/unit/front_vectors.py" --out "$cases"

echo "run_reestimator: building with Verilator"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-MULTIDRIVEN -Wno-INITIALDLY \
  --top-module reestimator_tb -Mdir "$work/obj" -o reestimator_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$root/tests/unit/sg13g2_slgcp_1.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_carrier.sv" \
  "$root/rtl/demap_lane.sv" \
  "$root/rtl/demap_packer.sv" \
  "$root/rtl/demapper.sv" \
  "$root/rtl/reest_log_code.sv" \
  "$root/rtl/reest_decision.sv" \
  "$root/rtl/reest_symbol.sv" \
  "$root/rtl/reest_stream.sv" \
  "$root/rtl/reest_update.sv" \
  "$root/rtl/reestimator.sv" \
  "$root/tests/unit/reestimator_tb.sv" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

passed=0
failed=0
for folder in "$cases"/*/; do
  name="$(basename "$folder")"
  for port in "100 5 0" "60 5 6"; do
    set -- $port
    log="$work/$name.ready$1.log"
    if timeout 600 "$work/obj/reestimator_tb" +case="${folder%/}" +ready="$1" +latency="$2" +jitter="$3" \
        +seed=5 > "$log" 2>&1 && grep -q "reestimator_tb: PASS" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep "reestimator_tb:\|mismatch\|Error" "$log" | head -12 | sed "s|^|  |"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
