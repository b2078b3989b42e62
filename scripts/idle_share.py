#!/usr/bin/env -S python3 -u
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

GATE_LINE = re.compile(r"IDLE (\S+) high (\d+) unknown (\d+) of (\d+) cycles")
# 51 register group gates and 30 SRAM macro gates (u_BANK.u_macro_gate).
GATES = 81

# Rows of the specification's table "Idle share of the gates in the workload run", with the
# SRAM macro gates grouped as the collars are.
GROUPS = [
    ("tile lanes, operands and results", ["lanes"]),
    ("tile write register", ["write"]),
    ("tile Gram bank collars", ["gram_bank0", "gram_bank1"]),
    ("tile inverse bank collars", ["inverse_bank0", "inverse_bank1"]),
    ("tile product bank collar", ["product_bank"]),
    ("tile anchor bank collar", ["anchor_bank"]),
    ("tile Gram bank macros", ["gram_bank0.macro", "gram_bank1.macro"]),
    ("tile inverse bank macros", ["inverse_bank0.macro", "inverse_bank1.macro"]),
    ("tile product bank macro", ["product_bank.macro"]),
    ("tile anchor bank macro", ["anchor_bank.macro"]),
    ("tile Gram input", ["gram_input"]),
    ("tile anchor input", ["anchor_input"]),
]
SEED_GROUPS = [
    ("seed lane and results", ["seed.lane", "seed.result"]),
    ("seed reciprocal", ["seed.reciprocal"]),
    ("seed work bank 0 and anchor queue collars", ["seed.work_bank0", "seed.anchor_queue"]),
    ("seed work banks 1 to 4 collars", ["seed.work_bank1", "seed.work_bank2", "seed.work_bank3", "seed.work_bank4"]),
    ("seed work bank 0 and anchor queue macros", ["seed.work_bank0.macro", "seed.anchor_queue.macro"]),
    ("seed work banks 1 to 4 macros", ["seed.work_bank1.macro", "seed.work_bank2.macro", "seed.work_bank3.macro",
                                       "seed.work_bank4.macro"]),
    ("seed Gram input", ["seed.gram_input"]),
    ("MBIST controller", ["top.mbist"]),
]


def share_range(shares):
    low, high = min(shares), max(shares)
    return f"{low:.2f}%" if f"{low:.2f}" == f"{high:.2f}" else f"{low:.2f} to {high:.2f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", default=".", help="folder that holds the rtl/ to simulate")
    parser.add_argument("models", nargs="*", help="simulation models of the kit cells and macros")
    arguments = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("SIMULATE is not set")
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path("design.json").read_text())
    rtl = Path(arguments.rtl)
    files = [rtl / name for name in design["files"] + arguments.models]
    files += [Path(name) for name in design["bench"]["files"]]
    files.append(Path("scripts/idle_share_probe.sv"))
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"missing files: {', '.join(missing)}")
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    log = folder / "workload.log"
    transcript = folder / "workload.txt"
    transcript.unlink(missing_ok=True)
    command = shlex.split(simulate) + [str(file_list), "idle_share_probe", str(log), str(transcript),
                                       "+test=workload", f"+period_ns={design['clocks'][0]['period_ns']}"]
    status = subprocess.run(command).returncode
    if not transcript.is_file():
        sys.exit(f"idle share: FAIL, no transcript written ({log})")
    lines = [line for line in transcript.read_text().splitlines() if line.strip()]

    problems = []
    counts = {}
    for line in lines:
        match = GATE_LINE.fullmatch(line)
        if match:
            counts[match.group(1)] = tuple(map(int, match.groups()[1:]))
    if status != 0:
        problems.append(f"simulator exit {status}")
    problems += [line for line in lines if line.startswith(("BENCH FAIL", "assertion failed", "fatal:"))]
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS")
    if len(counts) != GATES:
        problems.append(f"{len(counts)} gates counted, {GATES} expected")
    problems += [f"{name}: enable unknown in {unknown} cycles" for name, (_, unknown, _) in counts.items() if unknown]
    cycles = {total for _, _, total in counts.values()}
    if len(cycles) > 1 or 0 in cycles:
        problems.append(f"the gates were not all counted over the same cycles of the run: {sorted(cycles)}")

    def idle(name):
        high, _, total = counts[name]
        return 100.0 * (total - high) / total

    if len(counts) == GATES and len(cycles) == 1 and 0 not in cycles:
        print(f"idle share over {min(cycles):,} core cycles after the core reset of the workload run")
        for label, suffixes in GROUPS:
            shares = [idle(f"tile{tile}.{suffix}") for tile in range(4) for suffix in suffixes]
            print(f"  {label:<45} {share_range(shares)} (tiles 0 to 3)")
        for label, names in SEED_GROUPS:
            shares = [idle(name) for name in names]
            enabled = "" if label != "MBIST controller" else f", enabled for {counts['top.mbist'][0]} cycles"
            print(f"  {label:<45} {share_range(shares)}{enabled}")

    verdict = "pass" if not problems else "FAIL"
    print(f"idle share: {verdict}")
    for problem in problems[:8]:
        print(f"    {problem}")
    sys.exit(0 if not problems else 1)


if __name__ == "__main__":
    main()
