#!/bin/sh
set -eu

folder=$1
shift
mkdir -p "$folder"
printf '%s\n' "$@" > "$folder/files.f"
log=$folder/simulation.log
threads=${SCAN_THREADS:-3}

status=0
poppy sim -f "$folder/files.f" --top scan_shift_tb --seed 1 --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" > "$log" 2>&1 || status=$?

# Only a finished run whose closing line counts no mismatch passes.
if [ "$status" -ne 0 ] || ! grep -q '^scan shift of .*, 0 mismatches$' "$log"; then
    tail -n 20 "$log"
    echo "scan shift failed (simulator exit $status), log in $log"
    exit 1
fi
grep '^scan shift of ' "$log"
