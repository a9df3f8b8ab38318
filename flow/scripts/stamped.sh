#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs has changed since its last successful run.
#
#   stamped.sh NAME OUTPUT INPUT... -- COMMAND...
#
# The stamp build/tdec/stamps/NAME holds the SHA-256 of every input. The stage is skipped when the
# stamp equals the inputs' digest and OUTPUT exists; otherwise COMMAND runs and, if it succeeds,
# the stamp is written. A missing input is an error, never a skip.
set -euo pipefail

name=$1 output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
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
digest=$(sha256sum "${inputs[@]}" | sha256sum | cut -d' ' -f1)
if [[ -f $output && -f $stamps/$name && $(cat "$stamps/$name") == "$digest" ]]; then
  echo "$name: inputs unchanged since the last run, $output kept"
  exit 0
fi
# Under make -n, say what would run and leave the stamp alone
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != *=* && ${flags#-} == *n* ]]; then
  echo "$name: inputs changed, would run: $*"
  exit 0
fi

rm -f "$stamps/$name"
start=$(date +%s)
"$@"
seconds=$(( $(date +%s) - start ))
echo "$digest" > "$stamps/$name"
printf '%s %s %d\n' "$(date -u +%FT%TZ)" "$name" "$seconds" >> "$stamps/times.log"
echo "$name: done in $seconds s"
