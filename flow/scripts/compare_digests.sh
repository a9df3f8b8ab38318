#!/usr/bin/env bash
# Stage digests of the build folder against a list in sha256sum's format
set -uo pipefail

list=$1
failed=0
compared=0
while read -r digest path; do
  [[ -z $digest || $digest == \#* ]] && continue
  compared=$((compared + 1))
  if [[ ! -f $path ]]; then
    echo "missing  $path"
    failed=1
    continue
  fi
  if [[ $(sha256sum "$path" | cut -d' ' -f1) == "$digest" ]]; then
    echo "equal    $path"
    continue
  fi

  # Compare a GDS again without its dates, against the reference kept beside it
  reference=${COMPARE_REFERENCE:-}
  if [[ $path == *.gds && -n $reference && -f $reference/${path#build/} ]]; then
    if strmcmp "$reference/${path#build/}" "$path" > /dev/null 2>&1; then
      echo "same layout, other digest (write dates)  $path"
      continue
    fi
  fi
  echo "differs  $path"
  failed=1
done < "$list"

if [[ $compared -eq 0 ]]; then
  echo "compare_digests.sh: no digest in $list" >&2
  exit 2
fi
echo "compare_digests.sh: $compared outputs compared, $([[ $failed -eq 0 ]] && echo 'none differs' || echo 'some differ or are missing')"
exit $failed
