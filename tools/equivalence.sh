#!/bin/sh
set -eu

root=$(pwd -P)
top=$EQUIV_TOP
clocks=${EQUIV_CLOCKS:-core_clk}
budget=${EQUIV_BUDGET_S:-1800}

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder behind build/ with its inputs in in/.
mkdir -p "$EQUIV_WORK"
work=$(cd "$EQUIV_WORK" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# REFERENCE
lib_options=""
for lib in $EQUIV_LIBS; do
    lib_options="$lib_options --lib $lib"
done
rtl=""
for file in $EQUIV_RTL; do
    rtl="$rtl $root/$file"
done
$EQUIV_REFERENCE --top "$top" $lib_options --remove-port scan_out --threads "$EQUIV_THREADS" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $rtl \
    > "$work/reference.log" 2>&1 || { tail -n 20 "$work/reference.log"; exit 1; }

# Any x, undriven net or full_case in the RTL lets the netlist take either value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
    golden_x=dont_care
fi

# NETLIST AND HINTS
python3 "$root/tools/remove_ports.py" --top "$top" --port scan_out "$root/$EQUIV_NETLIST" "$work/in/netlist.v"
cp -r "$root/$EQUIV_STAGES" "$work/in/stages"

# JOB
libs=$(printf "'%s', " $EQUIV_LIBS | sed 's/, $//')
clock_list=$(printf "'%s', " $clocks | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$libs|" -e "s|@CLOCKS@|$clock_list|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET@|$budget|" \
    "$root/tools/equivalence.yaml" > "$work/job.yaml"

# The pulse guard works for one clock only.
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 and up a refusal.
cd "$work"
status=0
$EQUIV_CHECK --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence of $top failed with exit $status (see $work/run.log)"
    exit 1
fi
