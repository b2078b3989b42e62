#!/bin/sh
set -eu
level=$1
database=$2
sdc=$3
folder=$4
mkdir -p "$folder"
status=0

for mode in flow func mbist scan_shift scan_capture; do
    log=$folder/$mode.log
    if ! env CHECK_DB="$database" CHECK_SDC="$sdc" CHECK_MODE="$mode" \
        $CHECK_PNR -log "$log" tools/check_placement.tcl > /dev/null 2>&1; then
        echo "$level $mode: placement checks failed"
        status=1
    fi
    grep '^CHECK-FAIL ' "$log" || true

    if ! grep -q '^CHECK-FAILURES 0$' "$log"; then
        echo "$level $mode: checks did not run to the end ($log)"
        status=1
    fi
    if sed -n '/^CHECK-SDC-BEGIN/,/^CHECK-SDC-END/p' "$log" | grep -i 'warning\|error'; then
        echo "$level $mode: a constraint above failed or named nothing"
        status=1
    fi
    if grep -A10 'unconstrained endpoints' "$log"; then
        echo "$level $mode: unconstrained endpoints"
        status=1
    fi
done

exit $status
