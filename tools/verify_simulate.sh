#!/bin/sh
set -u
list=$1
top=$2
log=$3
transcript=$4
shift 4

# Timing checks and specify paths are off, so cell models act at zero delay
# and a netlist starts from X like the RTL.
$SIM -f "$list" --top "$top" -nospecify --threads 1 --seed 1 "$@" > "$log" 2>&1
status=$?

# The transcript holds what the bench printed. The simulator's own lines are
# taken out where they are known to be harmless, and every other one is left
# for the caller to refuse.
grep -v -E \
    -e '^[^ ]+\.s?v:[0-9]+: warning: [A-Za-z0-9_]+ has no time unit, while other elements have one \[row [0-9]+\]$' \
    "$log" > "$transcript"
exit $status
