#!/usr/bin/env bash
# Equivalence proofs of surviving mutants
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
out=${FORMAL_BUILD:-$root/build/formal}

# Folder, task and the status that the task must end in
runs=(
  "mutant28 proof PASS"
  "mutant28 reach PASS"
  "mutant28 no_clock_rule FAIL"
  "mutant15 proof PASS"
  "mutant15 reach PASS"
  "mutant15 stage_enable_unreset FAIL"
  "mutant5 proof PASS"
  "mutant5 reach PASS"
  "mutant5 mutant96 FAIL"
  "mutant25 core PASS"
  "mutant25 core_base PASS"
  "mutant25 crossbar PASS"
  "mutant25 lockstep PASS"
  "mutant25 core_mutant21 FAIL"
  "mutant25 crossbar_free_fields FAIL"
  "mutant25 lockstep_mutant29 FAIL"
  "mutant30 banks PASS"
  "mutant30 banks_reach PASS"
  "mutant30 banks_free_meet FAIL"
  "mutant30 requesters PASS"
  "mutant30 requesters_reach PASS"
  "mutant30 requesters_free_start FAIL"
  "mutant12 proof PASS"
  "mutant12 same_end FAIL"
)
if [ $# -gt 0 ]; then
  selected=()
  for run in "${runs[@]}"; do
    for name in "$@"; do
      case " $run " in *" $name "*) selected+=("$run") ;; esac
    done
  done
  runs=("${selected[@]}")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "formal: no run matches $*"
  exit 1
fi

for tool in sby yosys yosys-abc yices-smt2 patch python3; do
  command -v $tool > /dev/null || { echo "formal: $tool is missing"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "formal: PDK_ROOT is not set, and tdec.f reads the SRAM macros from the PDK"; exit 1; }

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0
prepared=" "

for run in "${runs[@]}"; do
  read -r folder task expected <<< "$run"
  work=$out/$folder

  # Build the original, the mutant and the failing variants' sources once per folder
  if [[ "$prepared" != *" $folder "* ]]; then
    rm -rf "$work"
    mkdir -p "$work/original" "$work/mutant"
    cp -r "$root/rtl" "$work/original/rtl"
    cp -r "$root/rtl" "$work/mutant/rtl"
    if ! patch -s -p1 -d "$work/mutant" < "$here/$folder/mutant.patch"; then
      echo "formal: $folder: the mutant patch does not apply"
      echo "$folder $task ERROR patch" >> "$summary"
      failed=1
      continue
    fi
    # Give each other patch its own copy, named after the patch
    for variant in "$here/$folder"/*.patch; do
      name=$(basename "$variant" .patch)
      [ "$name" = mutant ] && continue
      mkdir -p "$work/$name"
      cp -r "$root/rtl" "$work/$name/rtl"
      if ! patch -s -p1 -d "$work/$name" < "$variant"; then
        echo "formal: $folder: the $name patch does not apply"
        echo "$folder $task ERROR patch" >> "$summary"
        failed=1
        continue 2
      fi
    done
    prepared+="$folder "
  fi

  # Run the task
  echo "formal: $folder $task (expected $expected) ..."
  start=$(date +%s)
  (cd "$here/$folder" && sby -f -d "$work/$task" proof.sby "$task") > "$work/$task.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  status=$(awk '{print $1}' "$work/$task/status" 2>/dev/null)
  status=${status:-ERROR}

  # Read the deepest frame that pdr built, or the step of a cover or a counterexample
  detail=""
  frame=""
  inducted=0
  if [ -f "$work/$task/engine_0/logfile.txt" ]; then
    frame=$( (grep -o "^ *[0-9]* :" "$work/$task/engine_0/logfile.txt" | tr -dc '0-9\n';
              grep -o "in frame [0-9]*" "$work/$task/engine_0/logfile.txt" | awk '{print $NF}') | sort -n | tail -1)
  fi
  # ABC skips pdr once its induction (ind) has proved the property, and sby then reports no status
  if [ "$status" != PASS ] && [ "$status" != FAIL ] \
     && grep -q "^Networks are equivalent" "$work/$task/engine_0/logfile.txt" 2>/dev/null; then
    status=PASS
    inducted=1
  fi
  if [ "$status" = PASS ] && [ $inducted -eq 1 ]; then
    detail="induction over one step"
  elif [ "$status" = PASS ]; then
    [ -n "$frame" ] && detail="frame $frame"
    reached=$(grep -o "reached cover statement.* step [0-9]*" "$work/$task.log" | tail -1 | awk '{print $NF}')
    [ -n "$reached" ] && detail="cover at step $reached"
  elif [ "$status" != FAIL ] && [ -n "$frame" ]; then
    detail="stopped in frame $frame"
  fi
  if [ "$status" = FAIL ]; then
    step=$(grep -o "failed assertion.* step [0-9]*" "$work/$task.log" | tail -1 | awk '{print $NF}')
    if [ -n "$step" ]; then
      detail="counterexample failing at step $step"
    else
      status=ERROR
      detail="no counterexample trace"
    fi
  fi

  if [ "$status" = "$expected" ]; then
    verdict=ok
  else
    verdict=MISS
    failed=1
  fi
  line="$folder $task $status $seconds s $detail ($verdict)"
  echo "formal: $line"
  echo "$line" >> "$summary"
done

echo "formal: summary in $summary"
if [ $failed -ne 0 ]; then
  echo "formal: FAILED"
  exit 1
fi
echo "formal: all runs ended as expected"
