#!/bin/sh
set -u
log=$1

laypnr -no_init -no_splash -exit -threads 1 -log "$log" scripts/handoff_timing.tcl > /dev/null 2>&1
status=$?
if [ $status -ne 0 ]; then
    echo "timing session exit $status ($log)" >&2
    tail -n 2 "$log" >&2
    exit 1
fi

# The flat session reads no LEF (LPN-0068) and names taps, fillers and decaps that have
# no view (STA-0198), as in verify_flat_session.sh. Any other message fails the session,
# so the abstract and the timing model must load without a warning.
if grep -E '^\[(ERROR|WARNING|CRITICAL)' "$log" \
    | grep -v -E '^\[WARNING LPN-0068\]' \
    | grep -v -E '^\[WARNING STA-0198\] .*: (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* is neither a module nor a library cell' \
    > "$log.issues"; then
    echo "timing session reported problems ($log):" >&2
    head -n 3 "$log.issues" >&2
    exit 1
fi
rm -f "$log.issues"
