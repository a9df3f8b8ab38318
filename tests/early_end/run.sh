#!/usr/bin/env bash
# Block after an early re-estimation end
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${EARLY_END_BUILD:-$root/build/early_end}
# The RTL comes from COPY/rtl: the working tree, or the ECO's patched copy
copy=${EARLY_END_COPY:-$root}
cases=${EARLY_END_CASES:-$root/tests/cases}
jobs=${JOBS:-3}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8 9 10"}
limit=${RUN_SECONDS:-300}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
fault="early-end: FAIL, a block that directly follows an early end of the re-estimation sweep is not decoded"

for tool in verilator timeout; do
  command -v $tool > /dev/null || { echo "early-end: $tool is missing"; echo "$fault (not run)"; exit 1; }
done
[ -d "$sram" ] || { echo "early-end: no SRAM models in $sram"; echo "$fault (not run)"; exit 1; }

rm -rf "$out"
mkdir -p "$out/run/tests/cases"

# Lay out the cases with the pair of the early_end case in place of qam1024 and mixed
pair=$cases/early_end
for case in "$cases"/*/; do
  name=$(basename "$case")
  [ "$name" = qam1024 ] || [ "$name" = mixed ] || ln -s "$case" "$out/run/tests/cases/$name"
done
echo "early-end: the notched block and the single-estimate block of $pair"
for index in 0 1; do
  slot=$([ $index = 0 ] && echo qam1024 || echo mixed)
  mkdir -p "$out/run/tests/cases/$slot"
  for file in config.hex block${index}_beats.hex block${index}_words.hex; do
    [ -s "$pair/$file" ] || { echo "early-end: $pair/$file is missing"; echo "$fault (not run)"; exit 1; }
  done
  cp "$pair/config.hex" "$out/run/tests/cases/$slot/"
  cp "$pair/block${index}_beats.hex" "$out/run/tests/cases/$slot/block0_beats.hex"
  cp "$pair/block${index}_words.hex" "$out/run/tests/cases/$slot/block0_words.hex"
done

# Build the bench on the RTL
echo "early-end: building the bench on $copy/rtl ($jobs jobs)"
start=$(date +%s)
if ! bash "$root/tests/bench/build.sh" "$copy" "$out/obj" "$jobs" tdec_tb \
     > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "early-end: the bench build failed"
  echo "$fault (not run)"
  exit 1
fi
echo "early-end: built in $(( $(date +%s) - start )) s"

# Run the gaps test on the pair with each seed
failed=()
for seed in $seeds; do
  log="$out/gaps_seed$seed.log"
  start=$(date +%s)
  (cd "$out/run" && timeout "$limit" "$out/obj/bench" +test=gaps +seed=$seed +period_ns=8.333) > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    verdict=PASS
  elif [ $status -eq 124 ]; then
    verdict="FAIL (stopped after $limit s)"
  elif grep -q "^BENCH FAIL" "$log"; then
    verdict="FAIL ($(grep -m 1 "^BENCH FAIL" "$log" | sed 's/^BENCH FAIL at [0-9.]* us (cycle [0-9]*): //'))"
  else
    verdict="FAIL (ended without a verdict, exit status $status)"
  fi
  blocks=$(grep -c "done as" "$log")
  echo "early-end: gaps +seed=$seed $verdict, $blocks of 2 blocks decoded, $seconds s"
  [ "$verdict" = PASS ] || failed+=("$seed")
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "$fault (gaps seeds ${failed[*]})"
  exit 1
fi
echo "early-end: PASS, both blocks decoded with every seed ($seeds)"
