#!/bin/sh
set -eu
folder=$1
status=0

if ! python3 - "$folder/synth.run.json" <<'PYTHON'
import json, sys
record = json.load(open(sys.argv[1]))
if record.get("end") != "pass" or record.get("exit_code") != 0:
    print(f"synthesis ended {record.get('end')} ({record.get('cause')})")
    for reason in record.get("reasons", []):
        print(f"  {reason.get('code')}: {reason.get('detail')}")
    sys.exit(1)
PYTHON
then
    status=1
fi

# Synthesis only warns of an SDC line that failed or named nothing.
if grep -F '[SDC-002]' "$folder/synth.log"; then
    echo "constraints: a line above failed or named nothing"
    status=1
fi

# The slack by the layout estimate, from the closing note of the run.
if ! python3 - "$folder/synth.log" "$folder/synth_counts.txt" <<'PYTHON'
import re, sys
notes = [line for line in open(sys.argv[1]) if "[FLOW-040]" in line]
if not notes:
    sys.exit("synthesis log has no FLOW-040 note")
met = re.search(r"met with (-?[\d.]+) ps to spare", notes[-1])
missed = re.search(r"missed by (-?[\d.]+) ps", notes[-1])
if met:
    slack = float(met.group(1))
elif missed:
    slack = -float(missed.group(1))
else:
    sys.exit("no slack read from: " + notes[-1].strip())
with open(sys.argv[2], "a") as counts:
    counts.write(f"estimate_slack_ps {slack:.1f}\n")
PYTHON
then
    status=1
fi

for report in synth.v synth_counts.txt synth_results.txt synth_paths.txt; do
    if [ ! -s "$folder/$report" ]; then
        echo "missing $folder/$report"
        status=1
    fi
done

exit $status
