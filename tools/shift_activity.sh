#!/bin/sh
set -eu

folder=$1
from_ns=$2
shift 2
mkdir -p "$folder"
printf '%s\n' "$@" > "$folder/files.f"
log=$folder/simulation.log
threads=${SCAN_THREADS:-2}
rm -f "$folder/simulator.saif" "$folder/shift.saif"

# The activity window is counted in the simulator's precision, 1 ps.
status=0
poppy sim -f "$folder/files.f" --top scan_shift_tb --seed 1 --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" \
    --activity "$folder/simulator.saif" --activity-scope scan_shift_tb.dut \
    --activity-from "$((from_ns * 1000))" > "$log" 2>&1 || status=$?

if [ "$status" -ne 0 ] || ! grep -q '^scan shift of .*, 0 mismatches$' "$log"; then
    tail -n 20 "$log"
    echo "scan shift failed (simulator exit $status), log in $log"
    exit 1
fi
if [ ! -s "$folder/simulator.saif" ]; then
    echo "the simulator wrote no activity into $folder/simulator.saif"
    exit 1
fi
grep '^scan shift of ' "$log"

# The simulator escapes dots and dollars in names, and OpenSTA's SAIF reader would keep
# those backslashes, so only the escapes of bus brackets are kept.
sed -e 's/\\\([^][]\)/\1/g' "$folder/simulator.saif" > "$folder/shift.saif"
