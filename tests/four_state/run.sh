#!/usr/bin/env bash
# Four-state simulation of the tdec netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-build/tdec/results/ihp-sg13g2/tdec/main/1_2_yosys.v}"
build="${FOUR_STATE_BUILD:-build/four_state}"
idle_cycles="${IDLE_CYCLES:-4000}"

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
for file in "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$build"
echo "== four-state simulation of $netlist in $build"

# Delay the flop outputs by 0.1 ns in a copy of the kit's cell models
# With zero-delay models, a flop behind a clock gate or a clock buffer samples
# data that the flops ahead of it changed in the same time step.
python3 - "$cells/sg13g2_stdcell.v" "$build/cells_delayed.v" <<'PYTHON' || fail "the cell models could not be prepared"
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
changed = 0

def delay(module):
    global changed
    if "ihp_dff" not in module.group(0):
        return module.group(0)
    body, count = re.subn(r"\bbuf \((QN?|Q_N), ", r"buf #0.1 (\1, ", module.group(0))
    changed += count
    return body

text = re.sub(r"^module .*?^endmodule", delay, text, flags=re.S | re.M)
if changed == 0:
    sys.exit("no flop output found")
open(target, "w").write(text)
print("delayed %d flop outputs" % changed)
PYTHON

# Compile the netlist with the kit's cells and memories
echo "== compiling"
iverilog -g2012 -gno-specify -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
  "$build/cells_delayed.v" "$cells/sg13g2_udp.v" \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$netlist" tests/four_state/four_state_tb.v > "$build/compile.log" 2>&1 \
  || { grep -v "ifnone" "$build/compile.log" | tail -20; fail "the netlist did not compile"; }

# Run and require the pass line
echo "== running $idle_cycles idle cycles and two ring reads"
vvp -n "$build/four_state.vvp" +idle_cycles="$idle_cycles" | tee "$build/run.log" || fail "the simulation stopped"
grep -q "^FOUR-STATE PASS" "$build/run.log" || fail "see $build/run.log"
