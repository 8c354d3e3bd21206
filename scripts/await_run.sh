#!/bin/bash
# usage: scripts/await_run.sh MARKER RUN_DIR MINUTES FILE...
# Waits until a sign-off run that started after MARKER was made has written
# each FILE (relative to RUN_DIR) and left it unchanged for half a minute.
# Fails when the run's report appears without them, or after MINUTES.
set -u
marker=$1 run=$2 minutes=$3
shift 3
deadline=$(( $(date +%s) + minutes * 60 ))
test -f "$marker" || { echo "await: no marker $marker"; exit 1; }

fresh() {  # FILE: newer than the marker, with its size
  [ -f "$1" ] && [ "$1" -nt "$marker" ] && stat -c %s "$1"
}

for file in "$@"; do
  path=$run/$file
  while true; do
    before=$(fresh "$path")
    if [ -n "$before" ]; then
      sleep 30
      [ "$(fresh "$path")" = "$before" ] && break
      continue
    fi
    if [ -f "$run/report.json" ] && [ "$run/report.json" -nt "$marker" ]; then
      echo "await: the run in $run ended without $file"
      exit 1
    fi
    if [ "$(date +%s)" -ge "$deadline" ]; then
      echo "await: no $file in $run after $minutes minutes"
      exit 1
    fi
    sleep 20
  done
  echo "await: $file is written"
done
