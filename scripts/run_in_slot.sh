#!/usr/bin/env bash
# runs a command once one of N slots is free, so that no more than N such commands run side by side; a slot is a
# lock file held for the command's lifetime
set -u
if [ $# -lt 3 ]; then
  echo "usage: run_in_slot.sh SLOTS FOLDER COMMAND..." >&2
  exit 2
fi
slots=$1
folder=$2
shift 2
if ! [ "$slots" -ge 1 ] 2>/dev/null; then
  echo "run_in_slot.sh: SLOTS must be a whole number from 1 ($slots)" >&2
  exit 2
fi
mkdir -p "$folder"

while true; do
  for slot in $(seq 1 "$slots"); do
    exec {lock}>"$folder/slot$slot.lock"
    if flock -n "$lock"; then
      "$@"
      exit $?
    fi
    exec {lock}>&-
  done
  sleep 15
done
