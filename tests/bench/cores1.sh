#!/usr/bin/env bash
# Bench runs with one SISO core
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${CORES1_BUILD:-$root/build/cores1}
# The RTL comes from COPY/rtl, as in build.sh
copy=${CORES1_COPY:-$root}
jobs=${JOBS:-4}
limit=${RUN_SECONDS:-120}
runs=${RUNS:-"+test=cut_block"}
fault="cores1: FAIL"

[ -f "$copy/rtl/tdec.sv" ] || { echo "cores1: no $copy/rtl/tdec.sv"; echo "$fault (not run)"; exit 1; }
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || { echo "cores1: $tool is missing"; echo "$fault (not run)"; exit 1; }
done

# Copy the RTL and set the default of CORES to 1. The sign-off's bench may not override a
# parameter, so the bench stays as it is and the copy carries the change.
rm -rf "$out"
mkdir -p "$out/copy"
cp -r "$copy/rtl" "$out/copy/rtl"
sed -i 's/^\(  parameter int CORES = \)2$/\11/' "$out/copy/rtl/tdec.sv"
if ! grep -q "^  parameter int CORES = 1$" "$out/copy/rtl/tdec.sv"; then
  echo "cores1: the CORES parameter of $copy/rtl/tdec.sv was not found"
  echo "$fault (not run)"
  exit 1
fi
echo "cores1: RTL of $copy with CORES = 1 in $out/copy"

# Build the bench on the copy
echo "cores1: building the bench ($jobs jobs)"
start=$(date +%s)
if ! bash "$root/tests/bench/build.sh" "$out/copy" "$out/obj" "$jobs" tdec_tb > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "cores1: the bench build failed"
  echo "$fault (not run)"
  exit 1
fi
echo "cores1: built in $(( $(date +%s) - start )) s"

# Run each entry from the project root with the one-core vectors
failed=0
number=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  number=$(( number + 1 ))
  log="$out/run$number.log"
  start=$(date +%s)
  # shellcheck disable=SC2086
  (cd "$root" && timeout "$limit" "$out/obj/bench" $plusargs +cores=1 +period_ns=8.333) > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  # Verilator's report follows the bench's last line, each of its lines starting with "- "
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
    verdict=PASS
  elif [ $status -eq 124 ]; then
    verdict="FAIL (stopped after $limit s)"
  elif grep -q "^BENCH FAIL" "$log"; then
    verdict="FAIL ($(grep -c "^BENCH FAIL" "$log") failure lines, first: $(grep -m 1 "^BENCH FAIL" "$log" | cut -c 12-))"
  else
    verdict="FAIL (ended without a verdict, exit status $status)"
  fi
  echo "cores1: $plusargs $verdict, $seconds s, log $log"
  [ "$verdict" = PASS ] || failed=$(( failed + 1 ))
done <<< "$(tr ',' '\n' <<< "$runs")"

if [ $number -eq 0 ]; then
  echo "cores1: no run given"
  echo "$fault (not run)"
  exit 1
fi
if [ $failed -gt 0 ]; then
  echo "$fault ($failed of $number runs)"
  exit 1
fi
echo "cores1: PASS ($number runs)"
