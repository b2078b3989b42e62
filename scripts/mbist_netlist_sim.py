#!/usr/bin/env -S python3 -u
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

BENCH_LINES = [
    r"test \S+, core_clk [\d.]+ ns, apb_clk phase [\d.]+ ns",
    r"fault in \S+, MBIST_RESULT 0x[0-9a-f]{8} expected",
    r"MBIST done in \d+ core cycles, result 0x[0-9a-f]{8}",
    r"FIGURE \w+ \d+",
    r"CHECK .+: (pass|FAIL)",
    r"\d+ core cycles",
    r"BENCH PASS",
    r"BENCH FAIL.*",
]


def judge(transcript, status, label):
    lines = [line for line in transcript.read_text().splitlines() if line.strip()]
    problems = []
    unparsed = [line for line in lines if not any(re.fullmatch(pattern, line) for pattern in BENCH_LINES)]
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.endswith(": FAIL")]
    checks = [line for line in lines if line.startswith("CHECK ")]
    if status != 0:
        problems.append(f"simulator exit {status}")
    if failures:
        problems.extend(failures[:8])
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed lines, the first: {unparsed[0]}")
    if lines[-1:] != ["BENCH PASS"]:
        problems.append("no BENCH PASS as the last line")
    if not checks:
        problems.append("no CHECK line")
    cycles = [line.split()[3] for line in lines if line.startswith("MBIST done in")]
    verdict = "pass" if not problems else "FAIL"
    print(f"{label:<100} {verdict}")
    print(f"    {len(checks)} checks, MBIST runs of {', '.join(cycles) or 'no'} core cycles")
    for problem in problems:
        print(f"    {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--label", required=True, help="synth, place or final")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", default="", help="plusargs added to every run")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("SIMULATE is not set")

    # RUN LIST
    # The runs are the main bench's MBIST entries, with the first clock's
    # period added as sign-off adds it.
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if re.match(r"\+test=mbist(_\w+)?(\s|$)", entry)]
    if not runs:
        sys.exit(f"{arguments.design} lists no +test=mbist run")
    period = design["clocks"][0]["period_ns"]

    files = [Path(name) for name in arguments.files] + [Path(name) for name in bench["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"missing files: {', '.join(missing)}")

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / f"{arguments.label}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    # RUNS
    passed = True
    names = []
    for entry in runs:
        plusargs = entry.split() + shlex.split(arguments.extra) + [f"+period_ns={period}"]
        name = re.match(r"\+test=(\w+)", entry).group(1)
        if name in names:
            name += f"_{len(names)}"
        names.append(name)
        log = folder / f"{arguments.label}_{name}.log"
        transcript = folder / f"{arguments.label}_{name}.txt"
        command = shlex.split(simulate) + [str(file_list), bench["top"], str(log), str(transcript)] + plusargs
        status = subprocess.run(command).returncode
        label = f"{arguments.label} {' '.join(plusargs)}"
        if not transcript.is_file():
            print(f"{label:<100} FAIL\n    no transcript written ({log})")
            passed = False
            continue
        passed = judge(transcript, status, label) and passed

    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
