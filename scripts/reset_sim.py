#!/usr/bin/env -S python3 -u
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# The top is reset by each of its resets alone and by both at once. A
# partition has one synchronous reset.
CASES = {
    "inverse_engine": ["both", "apb", "core"],
    "inverse_tile": [None],
    "seed_engine": [None],
}

BENCH_LINES = [
    r"reset case (both|apb|core), minimum length [\d.]+ ns",
    r"(tile|seed) reset, minimum length \d+ core cycles",
    r"RESET PASS \S+",
    r"RESET FAIL .*",
]


def judge(transcript, status, label):
    lines = [line for line in transcript.read_text().splitlines() if line.strip()]
    problems = []
    unparsed = [line for line in lines if not any(re.fullmatch(pattern, line) for pattern in BENCH_LINES)]
    failures = [line for line in lines if line.startswith("RESET FAIL")]
    passes = [line for line in lines if line.startswith("RESET PASS")]
    if status != 0:
        problems.append(f"simulator exit {status}")
    if failures:
        problems.extend(failures[:5])
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed lines, the first: {unparsed[0]}")
    if len(passes) != 1 or lines[-1:] != passes:
        problems.append("no RESET PASS as the last line")
    verdict = "pass" if not problems else "FAIL"
    print(f"{label:<40} {verdict}")
    for problem in problems:
        print(f"    {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CASES))
    parser.add_argument("--label", required=True, help="rtl, synth, place or final")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("SIMULATE is not set")
    bench = Path(f"tb/reset_{arguments.level}_tb.sv")
    files = [Path(name) for name in arguments.files] + [bench]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"missing files: {', '.join(missing)}")

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / f"{arguments.level}_{arguments.label}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    passed = True
    for case in CASES[arguments.level]:
        name = f"{arguments.level}_{arguments.label}" + (f"_{case}" if case else "")
        log = folder / f"{name}.log"
        transcript = folder / f"{name}.txt"
        plusargs = [f"+reset={case}"] if case else []
        command = shlex.split(simulate) + [str(file_list), f"reset_{arguments.level}_tb", str(log), str(transcript)] + plusargs
        status = subprocess.run(command).returncode
        if not transcript.is_file():
            print(f"{name:<40} FAIL\n    no transcript written ({log})")
            passed = False
            continue
        label = f"{arguments.level} {arguments.label}" + (f" reset={case}" if case else "")
        passed = judge(transcript, status, label) and passed

    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
