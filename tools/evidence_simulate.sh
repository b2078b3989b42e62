#!/bin/sh
set -u
list=$1
top=$2
log=$3
transcript=$4
shift 4

# A random two-state start of every instance of one module, and its assertions dropped.
start_options="--seed 1"
if [ "${1:-}" = random ]; then
    start_options="--seed $2 --two-state=random:$2 --two-state-module $3"
    shift 3
fi
if [ "${1:-}" = no-assertions ]; then
    start_options="$start_options --two-state-no-assert"
    shift
fi

$SIM -f "$list" --top "$top" --threads 1 --build-threads 1 $start_options "$@" > "$log" 2>&1
status=$?

# The transcript holds what the bench printed. A failed assertion or a fatal stop
# becomes one line of its own, known notes and warnings are dropped, and every
# other line of the simulator is left for the caller to refuse.
awk '
    pending != "" && /^ +Time: [0-9]+ +Scope: / {
        printf "%s %s at %s ps\n", pending, $4, $2
        pending = ""
        next
    }
    pending != "" { print pending; pending = "" }
    /^ERROR: [^ ]+: \[ProcAssertFail\] concurrent assertion failed$/ { pending = "assertion failed:"; next }
    /^FATAL: [^ ]+:[0-9]+: / { sub(/^FATAL: [^ ]+:[0-9]+: /, ""); pending = "fatal: " $0 " in"; next }
    /^poppy: note: --two-state is a trial in this release$/ { next }
    /^[^ ]+\.s?v:[0-9]+: warning: [A-Za-z0-9_]+ has no time unit, while other elements have one \[row [0-9]+\]$/ { next }
    { print }
    END { if (pending != "") print pending }
' "$log" > "$transcript"
exit $status
