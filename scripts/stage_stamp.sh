#!/usr/bin/env bash
# Stage input stamp

set -euo pipefail

if [ "$#" -lt 2 ]; then
  echo "usage: stage_stamp.sh STAMP [NAME=VALUE ...] -- FILE ..." >&2
  exit 2
fi
stamp=$1
shift

# Take the settings up to the separator
settings=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  settings+=("$1")
  shift
done
if [ "$#" -eq 0 ]; then
  echo "stage_stamp.sh: no -- before the files" >&2
  exit 2
fi
shift

# Hash every input file and list the settings
mkdir -p "$(dirname "$stamp")"
{
  sha256sum -- "$@"
  if [ "${#settings[@]}" -gt 0 ]; then
    printf '%s\n' "${settings[@]}"
  fi
} > "$stamp.new"

# Replace the stamp only when its content changes, so that its date moves
# only then and the stage behind it is redone only then
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
  exit 0
fi
if [ -f "$stamp" ]; then
  changed=$(grep -v -x -F -f "$stamp" "$stamp.new" | sed -E 's/^[0-9a-f]{64}  //; s/=.*//' | tr '\n' ' ' || true)
  echo "stamp: $stamp: changed ${changed% }"
else
  echo "stamp: $stamp: new"
fi
mv "$stamp.new" "$stamp"
