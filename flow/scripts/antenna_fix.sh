#!/usr/bin/env bash
# Strict antenna check of a routed variant after its ECO stage, with diodes where it fails
#
#   antenna_fix.sh VARIANT STAGE [RCX_RULES]
#
# STAGE is the stamp name of the ECO stage that wrote VARIANT (main/closing2, eco_kit2). Its outputs are
# taken by the digests that the stage recorded: on the first run they are kept aside in
# VARIANT/before_antenna_fix, and a later run (after a change to this step alone) starts again from that
# copy, so the result never depends on an earlier run of this step. Then make antenna-check judges the
# variant's GDS; while it fails, flow/scripts/antenna_fix.tcl puts a diode beside each gate under its
# markers and reroutes their nets, and the final report and GDS are written again, for at most two
# rounds. The step fails when the check still fails, or when it cannot run.
set -euo pipefail

variant=$1
stage=$2
rcx_rules=${3:-}
results=build/tdec/results/ihp-sg13g2/tdec/$variant
keep=$results/before_antenna_fix
sums=build/tdec/stamps/$stage.sha256
outputs=(6_final.gds 6_final.odb 6_final.v 6_final.def)

if [[ ! -f $sums ]]; then
  echo "antenna_fix.sh: no recorded outputs of $stage ($sums)" >&2
  exit 2
fi
if sha256sum --quiet --check "$sums"; then
  rm -rf "$keep"
  mkdir -p "$keep"
  for file in "${outputs[@]}"; do
    cp "$results/$file" "$keep/$file"
  done
  echo "antenna_fix.sh: outputs of $stage kept in $keep"
else
  while read -r digest path; do
    kept=$keep/$(basename "$path")
    if [[ ! -f $kept || $(sha256sum "$kept" | cut -d' ' -f1) != "$digest" ]]; then
      echo "antenna_fix.sh: $path is not the output of $stage, and $keep holds no copy of it" >&2
      exit 2
    fi
  done < "$sums"
  for file in "${outputs[@]}"; do
    cp "$keep/$file" "$results/$file"
  done
  echo "antenna_fix.sh: outputs of $stage restored from $keep"
fi

# The stock flow's call, as flow/flow.mk passes it in ORFS
if [[ -z ${ORFS:-} ]]; then
  echo "antenna_fix.sh: ORFS, the stock flow's call, is not set" >&2
  exit 2
fi
read -r -a orfs <<< "$ORFS"
orfs+=(FLOW_VARIANT="$variant")

round=0
while ! make --no-print-directory antenna-check FINAL_VARIANT="$variant"; do
  if [[ $round -ge 2 ]]; then
    echo "antenna_fix.sh: $variant still fails the strict antenna check after $round rounds" >&2
    exit 1
  fi
  round=$((round + 1))
  report=build/antenna/$variant/antenna.lyrdb
  points=$(python3 - "$report" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ET

# The centre of each marker's polygon, in microns
items = ET.parse(sys.argv[1]).getroot().find("items")
if items is None:
    sys.exit("no items in " + sys.argv[1])
points = []
for item in items:
    for value in item.find("values"):
        text = value.text or ""
        if text.startswith("polygon:") or text.startswith("box:"):
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text)]
            xs, ys = numbers[0::2], numbers[1::2]
            points.append("%.3f %.3f" % ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
if not points:
    sys.exit("no marker polygon in " + sys.argv[1])
print(" ".join(points))
EOF
  )
  echo "antenna_fix.sh: round $round, markers at $points"
  rm -f "$results/6_1_fill.odb"
  TDEC_ECO_BASE=$results TDEC_ECO_SDC=constraints/flow.sdc TDEC_ANTENNA_POINTS=$points \
    "${orfs[@]}" run RUN_SCRIPT=flow/scripts/antenna_fix.tcl RUN_LOG_NAME_STEM=6_0_antenna_fix_$round
  if [[ ! -f $results/6_1_fill.odb ]]; then
    echo "antenna_fix.sh: round $round wrote no database" >&2
    exit 1
  fi
  "${orfs[@]}" SKIP_REPORT_METRICS=1 ${rcx_rules:+RCX_RULES=$(realpath "$rcx_rules")} do-6_report do-gds
done
echo "antenna_fix.sh: $variant passes the strict antenna check after $round rounds"
