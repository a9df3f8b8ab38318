#!/usr/bin/env bash
# Build and run the wrapper and ring unit tests with Verilator
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/tdec/ring}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
status=0

# Build one bench: name, top, then source files
build_bench() {
  local name=$1
  local top=$2
  shift 2
  echo "== building $name"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps -DFUNCTIONAL --top-module "$top" \
      -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL: $name did not build, see $build/$name.build.log"
    tail -20 "$build/$name.build.log"
    return 1
  fi
}

# Run one bench and require its PASS line; an expected failure inverts it
run_bench() {
  local name=$1
  local expect=$2
  local pass_line=$3
  shift 3
  echo "== running $name $*"
  local log="$build/$name.$(echo "$*" | tr -c 'a-z0-9=\n' '_').log"
  "$build/$name/$name" "$@" > "$log" 2>&1
  local code=$?
  grep -v '^- ' "$log"
  if [ "$expect" = pass ]; then
    if [ $code -eq 0 ] && grep -qx "$pass_line" "$log" && ! grep -q "FAIL" "$log"; then
      echo "RESULT $name $*: PASS"
    else
      echo "RESULT $name $*: FAIL (exit $code)"
      status=1
    fi
  else
    if [ $code -ne 0 ] && grep -q "port_collision" "$log"; then
      echo "RESULT $name $*: PASS (the collision assertion fired)"
    else
      echo "RESULT $name $*: FAIL (the collision assertion did not fire)"
      status=1
    fi
  fi
}

wrapper_sources=(
  "$root/rtl/sram_carrier.sv" "$root/rtl/sram_llr.sv" "$root/rtl/sram_metric.sv" "$root/rtl/sram_ext.sv"
  "$root/rtl/clock_gate.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv"
  "$root/tests/unit/sg13g2_slgcp_1.sv" "$root/tests/unit/sram_single_check.sv" "$root/tests/unit/wrappers_tb.sv"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
ring_sources=(
  "$root/rtl/ring_node.sv" "$root/rtl/cfg_sync.sv" "$root/rtl/reset_sync.sv" "$root/tests/unit/ring_tb.sv"
)

# Wrappers
if build_bench wrappers_tb wrappers_tb "${wrapper_sources[@]}"; then
  run_bench wrappers_tb pass "wrappers_tb PASS" +verilator+seed+1
  run_bench wrappers_tb fail "" +verilator+seed+1 +collide=1
else
  status=1
fi

# Ring node and crossings, with the synchronizer as written and with one
# that resolves a changing input at random
if build_bench ring_tb ring_tb "${ring_sources[@]}" "$root/rtl/sync_2ff.sv"; then
  run_bench ring_tb pass "ring_tb PASS" +verilator+seed+1
else
  status=1
fi
if build_bench ring_tb_random ring_tb "${ring_sources[@]}" "$root/tests/unit/sync_2ff_random.sv"; then
  run_bench ring_tb_random pass "ring_tb PASS" +verilator+seed+2
else
  status=1
fi

if [ $status -eq 0 ]; then
  echo "run_ring: PASS"
else
  echo "run_ring: FAIL"
fi
exit $status
