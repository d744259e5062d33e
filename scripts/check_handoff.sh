#!/usr/bin/env bash
# Hand-off folder check: scripts/check_handoff.sh FOLDER VIEW...
set -u

folder=${1:-}
shift
if [ ! -d "$folder" ]; then
  echo "handoff: no folder '$folder'"
  exit 1
fi
if [ $# = 0 ]; then
  echo "handoff: no views named"
  exit 1
fi

faults=0
for view in "$@"; do
  if [ ! -e "$folder/$view" ]; then
    echo "handoff: $view is missing"
    faults=$((faults + 1))
  elif [ ! -s "$folder/$view" ]; then
    echo "handoff: $view is empty"
    faults=$((faults + 1))
  fi
done

if [ $faults != 0 ]; then
  echo "handoff FAIL: $faults of $# views missing or empty in $folder"
  exit 1
fi
echo "handoff: all $# views in $folder"
