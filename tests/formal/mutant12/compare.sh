#!/usr/bin/env bash
# Bench outputs of the original and mutant 12, cycle by cycle
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/formal/mutant12
out=${FORMAL_BUILD:-$root/build/formal}/mutant12_compare
jobs=${JOBS:-1}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in verilator python3 patch; do
  command -v $tool > /dev/null || { echo "compare: $tool is missing"; exit 1; }
done
[ -d "$sram" ] || { echo "compare: no SRAM models in $sram"; exit 1; }

rm -rf "$out"
mkdir -p "$out"

# Make the mutant copy under the original module name
mkdir -p "$out/original" "$out/mutant"
cp -r "$root/rtl" "$out/original/rtl"
cp -r "$root/rtl" "$out/mutant/rtl"
patch -s -p1 -d "$out/mutant" < "$here/mutant.patch" || { echo "compare: the mutant patch does not apply"; exit 1; }
sed -i 's/^module demapper_mutant (/module demapper (/' "$out/mutant/rtl/demapper.sv"
grep -q "13'd4100" "$out/mutant/rtl/demapper.sv" || { echo "compare: the mutant copy lacks its change"; exit 1; }

# Lay out the cases with the notched blocks in place of symbol0_overfill
mkdir -p "$out/run/tests/cases"
for case in "$root"/tests/cases/*/; do
  name=$(basename "$case")
  [ "$name" = symbol0_overfill ] || ln -s "$case" "$out/run/tests/cases/$name"
done
echo "compare: writing the notched blocks"
python3 "$here/blocks.py" "$out/run/tests/cases/symbol0_overfill" > "$out/blocks.log" 2>&1 \
  || { cat "$out/blocks.log"; echo "compare: the blocks could not be written"; exit 1; }
cat "$out/blocks.log"

# Build and run the bench on both copies
for copy in original mutant; do
  echo "compare: building the bench on the $copy RTL ($jobs jobs)"
  start=$(date +%s)
  if ! bash "$root/tests/bench/build.sh" "$out/$copy" "$out/$copy/obj" "$jobs" trace "$here/trace.sv" \
       > "$out/$copy/build.log" 2>&1; then
    tail -20 "$out/$copy/build.log"
    echo "compare: the $copy build failed"
    exit 1
  fi
  echo "compare: built in $(( $(date +%s) - start )) s"
  (cd "$out/run" && "$out/$copy/obj/bench" +test=fill_iters +period_ns=8.333) > "$out/$copy/run.log" 2>&1
  if ! grep -q "^BENCH PASS$" "$out/$copy/run.log" || grep -q "^BENCH FAIL" "$out/$copy/run.log"; then
    grep "^BENCH FAIL" "$out/$copy/run.log" | head -5
    echo "compare: the bench did not pass on the $copy RTL"
    exit 1
  fi
  grep "^OUT " "$out/$copy/run.log" > "$out/$copy/outputs.txt"
  [ -s "$out/$copy/outputs.txt" ] || { echo "compare: no outputs printed by the $copy run"; exit 1; }
done

# Report each block and each re-estimation sweep end
for copy in original mutant; do
  echo "compare: $copy"
  grep -E "done as symbol0_overfill|^SWEEP .* before" "$out/$copy/run.log" | sed 's/^/  /'
done

# Compare every output in every cycle
if cmp -s "$out/original/outputs.txt" "$out/mutant/outputs.txt"; then
  echo "compare: every output equal in every cycle ($(wc -l < "$out/original/outputs.txt") lines)"
else
  line=$(cmp "$out/original/outputs.txt" "$out/mutant/outputs.txt" | awk '{print $NF}')
  echo "compare: first difference at line $line of the output trace"
  echo "  original: $(sed -n "${line}p" "$out/original/outputs.txt")"
  echo "  mutant:   $(sed -n "${line}p" "$out/mutant/outputs.txt")"
  echo "compare: $(diff "$out/original/outputs.txt" "$out/mutant/outputs.txt" | grep -c '^<') of $(wc -l < "$out/original/outputs.txt") lines differ"
fi

# Compare the words and status taken by the MAC, whatever their cycle
for copy in original mutant; do
  awk '$2 == "clk" && $5 == "1" {print $6, $7, $8}' "$out/$copy/outputs.txt" | uniq > "$out/$copy/words.txt"
done
if cmp -s "$out/original/words.txt" "$out/mutant/words.txt"; then
  echo "compare: the same words and status offered in the same order"
else
  echo "compare: the words or status differ"
fi

# Run the gaps run on both copies with the 32-pair block, then a block with a single estimate
# beat before its data, in place of its qam1024 and mixed blocks
mkdir -p "$out/pair/tests/cases"
for case in "$root"/tests/cases/*/; do
  name=$(basename "$case")
  [ "$name" = qam1024 ] || [ "$name" = mixed ] || ln -s "$case" "$out/pair/tests/cases/$name"
done
echo "compare: writing the block pair"
python3 "$here/blocks.py" --pair "$out/pair/tests/cases/qam1024" "$out/pair/tests/cases/mixed" > "$out/pair.log" 2>&1 \
  || { cat "$out/pair.log"; echo "compare: the block pair could not be written"; exit 1; }
cat "$out/pair.log"
for seed in 1 2 3 4 5 6 7 8 9 10; do
  line="compare: gaps +seed=$seed"
  for copy in original mutant; do
    log="$out/$copy/pair_seed$seed.log"
    (cd "$out/pair" && timeout 300 "$out/$copy/obj/bench" +test=gaps +seed=$seed +period_ns=8.333) 2>&1 \
      | grep -v "^OUT " > "$log"
    if grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
      line+=", $copy PASS"
    elif grep -q "^BENCH FAIL" "$log"; then
      line+=", $copy FAIL ($(grep -m 1 "^BENCH FAIL" "$log" | sed 's/^BENCH FAIL at [0-9.]* us (cycle [0-9]*): //'))"
    else
      line+=", $copy ended without a verdict"
    fi
  done
  echo "$line"
done
