#!/usr/bin/env bash
# Scan shift simulation of the tdec netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

design="${1:-build/tdec/final.odb}"
build="${SCAN_SHIFT_BUILD:-build/scan_shift}"
jobs="${SCAN_SHIFT_JOBS:-3}"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in verilator yosys python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$design" ] || fail "$design is missing"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
[ -f "$liberty" ] || fail "$liberty is missing"
mkdir -p "$build"
echo "== scan shift simulation of $design in $build"

# Write the netlist from a database
netlist="$design"
case "$design" in
  *.odb)
    command -v openroad >/dev/null || fail "openroad is not installed"
    netlist="$build/netlist.v"
    echo "== writing $netlist"
    openroad -no_splash -exit -threads 1 <<EOF > "$build/write_verilog.log" 2>&1 || { tail -5 "$build/write_verilog.log"; fail "the netlist could not be written"; }
read_db $design
write_verilog $netlist
EOF
    ;;
esac

# Trace the chains for their lengths
python3 tests/scan_shift/chains.py "$netlist" "$build/lengths.txt" || fail "the chains could not be traced"

# Make the cell models from the kit's Liberty
# read_liberty skips the clock gate, whose model comes from the unit tests.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
  > "$build/cells.log" 2>&1 || fail "the cell models could not be written"

# Build the testbench without optimization
# The shift runs in well under a second, and the compiler takes most of the time.
echo "== building with Verilator"
start=$(date +%s)
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift \
  "$build/cells.v" tests/unit/sg13g2_slgcp_1.sv \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$netlist" tests/scan_shift/scan_shift_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "the testbench did not build"; }
echo "built in $(( $(date +%s) - start )) s"

# Shift and require the pass line
read -r -a lengths < "$build/lengths.txt"
"$build/obj/scan_shift" "${lengths[@]}" | tee "$build/run.log" || fail "the simulation stopped"
grep -q "^SCAN SHIFT PASS" "$build/run.log" || fail "see $build/run.log"
