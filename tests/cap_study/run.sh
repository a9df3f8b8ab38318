#!/usr/bin/env bash
# Capacitance study on a routed database
set -euo pipefail

db=${1:?usage: run.sh ROUTED.odb [corner ...]}
shift
corners=${*:-slow fast}
out=${STUDY_OUT:-build/cap_study}
margin=${STUDY_MARGIN:-0.3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
mkdir -p "$out"

declare -A corner_name=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
# The sign-off scales the SPEF of the kit's rules by this spread, and the derived rules carry it already
declare -A spread=([slow]=1.12 [fast]=0.88)

for corner in $corners; do
  name=${corner_name[$corner]:?unknown corner $corner}
  raised=build/kit/$name.rules
  [[ -f $raised ]] || { echo "FAIL no derived rules $raised; run make kit first"; exit 1; }

  # Extract with both rules side by side, unless an extraction newer than its inputs is there
  for rules in kit raised; do
    file=$kit_rules
    [[ $rules == raised ]] && file=$raised
    spef=$out/${corner}_$rules.spef
    if [[ -s $spef && $spef -nt $file && $spef -nt $db && -f $out/${corner}_$rules.capacitance ]]; then
      echo "== reuse $spef"
      cat "$out/${corner}_$rules.capacitance"
      continue
    fi
    echo "== extract $corner $rules with $file"
    STUDY_DB=$db STUDY_RULES=$file STUDY_SPEF=$out/${corner}_$rules.raw.spef \
      openroad -no_splash -no_init -threads 1 -exit tests/cap_study/extract.tcl > "$out/extract_${corner}_$rules.log" 2>&1 &
  done
  wait

  # Scale and rename as the sign-off does
  for rules in kit raised; do
    [[ -f $out/${corner}_$rules.raw.spef ]] || continue
    grep -q "^wrote" "$out/extract_${corner}_$rules.log" || { echo "FAIL extraction $corner $rules, see $out/extract_${corner}_$rules.log"; exit 1; }
    unit=1
    [[ $rules == kit ]] && unit=${spread[$corner]}
    sed -e "1,/^\*D_NET/{s/^\*C_UNIT 1 PF/*C_UNIT $unit PF/;s/^\*DIVIDER \//*DIVIDER |/}" \
      "$out/${corner}_$rules.raw.spef" > "$out/${corner}_$rules.spef"
    rm "$out/${corner}_$rules.raw.spef"
    awk -v unit="$unit" -v label="$corner $rules" '/^\*D_NET/ { total += $3; nets++ }
      END { if (!nets) { print "FAIL no nets in " label; exit 1 } printf "wire_capacitance %s %.1f pF over %d nets\n", label, total * unit, nets }' \
      "$out/${corner}_$rules.spef" | tee "$out/${corner}_$rules.capacitance"
  done

  # Time each extraction
  for rules in kit raised; do
    echo "== timing $corner $rules"
    STUDY_DB=$db STUDY_SPEF=$out/${corner}_$rules.spef STUDY_CORNER=$corner STUDY_MARGIN=$margin \
      openroad -no_splash -threads 2 -exit tests/cap_study/timing.tcl > "$out/timing_${corner}_$rules.log" 2>&1 || true
    grep -q "^STUDY FINISHED" "$out/timing_${corner}_$rules.log" || { echo "FAIL timing $corner $rules, see $out/timing_${corner}_$rules.log"; exit 1; }
    grep -E "^(worst slack|tns|total_negative_slack|failing_|violation_count|watched_cells|endpoints_below|worst_path_through|any_path_through|estimated_after)" \
      "$out/timing_${corner}_$rules.log" | sed "s/^/$corner $rules: /"
  done
done
