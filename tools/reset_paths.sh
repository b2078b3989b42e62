#!/bin/sh
set -u
folder=$1
netlist=$2
sdc=$3
mkdir -p "$folder"
status=0

for mode in func mbist scan_shift scan_capture; do
    log=$folder/$mode.log
    env PATHS_TOP=inverse_engine PATHS_NETLIST="$netlist" PATHS_SDC="$sdc" PATHS_MODE="$mode" \
        PATHS_REPORT="$folder/$mode.txt" \
        laypnr -no_init -no_splash -exit -threads 1 -log "$log" scripts/reset_paths.tcl > /dev/null 2>&1
    if [ $? -ne 0 ]; then
        echo "$mode: reset path session failed ($log)"
        status=1
    fi
    test -f "$folder/$mode.txt" && cat "$folder/$mode.txt"

    # LPN-0068: no LEF, the session only times. STA-0198 and STA-9702: the partitions
    # are empty boxes in the top's synthesized netlist, and their outputs undriven.
    if grep -E '^\[(ERROR|WARNING|CRITICAL)' "$log" \
        | grep -v -E '^\[WARNING LPN-0068\]' \
        | grep -v -E '^\[WARNING STA-0198\] .*: (inverse_tile|seed_engine) is neither a module nor a library cell' \
        | grep -v -E '^\[WARNING STA-9702\] Nothing drives [0-9]+ net' \
        > "$log.issues"; then
        echo "$mode: the session reported problems ($log):"
        head -n 5 "$log.issues"
        status=1
    fi
    rm -f "$log.issues"
done

exit $status
