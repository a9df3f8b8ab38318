#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs has changed since its last successful run.
#
#   stamped.sh NAME OUTPUTS INPUT... -- COMMAND...
#
# OUTPUTS is a comma-separated list of the stage's results. An INPUT of the form KEY=VALUE is a
# setting (the stage's thread count), taken as text. The stamp build/tdec/stamps/NAME holds the SHA-256
# of every input file and setting. The stage is skipped when the stamp equals the inputs' digest and
# the first output exists; otherwise COMMAND runs and, if it succeeds, the stamp is written, with the
# SHA-256 of each output in build/tdec/stamps/NAME.sha256 and the wall time in build/tdec/stamps/times.log.
# The stages after it take build/tdec/stamps/NAME.chain as their input: the same digests without the
# GDS, which carries its write date, so that a stage that writes the same databases again does not
# start the stages after it. A missing input or output is an error, never a skip.
set -euo pipefail

name=$1
IFS=, read -r -a outputs <<< "$2"
shift 2
inputs=()
settings=()
while [[ $# -gt 0 && $1 != -- ]]; do
  if [[ $1 == *=* ]]; then
    settings+=("$1")
  else
    inputs+=("$1")
  fi
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stamped.sh: no command after --" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "stamped.sh: $name: input $input is missing" >&2
    exit 2
  fi
done

stamps=build/tdec/stamps
mkdir -p "$(dirname "$stamps/$name")"
digest=$( { sha256sum "${inputs[@]}"; printf '%s\n' "${settings[@]}"; } | sha256sum | cut -d' ' -f1)
chain() {
  grep -v '\.gds$' "$stamps/$name.sha256" > "$stamps/$name.chain.part"
  mv "$stamps/$name.chain.part" "$stamps/$name.chain"
}
if [[ -f ${outputs[0]} && -f $stamps/$name && $(cat "$stamps/$name") == "$digest" ]]; then
  echo "$name: inputs unchanged since the last run, ${outputs[0]} kept"
  [[ -f $stamps/$name.chain ]] || chain
  exit 0
fi
# Under make -n, say what would run and leave the stamp alone
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != *=* && ${flags#-} == *n* ]]; then
  echo "$name: inputs changed, would run: $*"
  exit 0
fi

rm -f "$stamps/$name" "$stamps/$name.sha256" "$stamps/$name.chain"
start=$(date +%s)
"$@"
seconds=$(( $(date +%s) - start ))

# Record the outputs' digests, so that a rebuild can be compared stage by stage
echo "$name: digests of ${outputs[*]}"
sha256sum "${outputs[@]}" > "$stamps/$name.sha256.part"
mv "$stamps/$name.sha256.part" "$stamps/$name.sha256"
chain
echo "$digest" > "$stamps/$name"
printf '%s %s %d\n' "$(date -u +%FT%TZ)" "$name" "$seconds" >> "$stamps/times.log"
echo "$name: done in $seconds s"
