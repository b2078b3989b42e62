#!/usr/bin/env -S python3 -u
import argparse
import csv
import json
import os
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCHEDULE = "rtl/top/top_schedule.v"
REGISTERS = "rtl/top/top_registers.v"
DUE = "(since_start == SLOT_SPACING)"

# MUTANTS OF THE ECO LINES
# Name, file, line, text on that line, its replacement, and the reason for a mutant
# that no run can catch (empty for one that must be caught).
NO_DONE = ("not observable: the bit is read only while DONE is 1, which needs a run start, "
           "and every run start clears it")
MUTANTS = [
    ("reset_lost", SCHEDULE, 139, "if (!rst_n)", "if (1'b0)", NO_DONE),
    ("reset_held", SCHEDULE, 139, "if (!rst_n)", "if (1'b1)", ""),
    ("reset_value", SCHEDULE, 140, "input_late <= 1'b0;", "input_late <= 1'b1;", NO_DONE),
    ("start_clear_lost", SCHEDULE, 141, "if (run_start)", "if (1'b0)", ""),
    ("start_clear_held", SCHEDULE, 141, "if (run_start)", "if (1'b1)", ""),
    ("start_clear_value", SCHEDULE, 142, "input_late <= 1'b0;", "input_late <= 1'b1;", ""),
    ("carrier_run_1", SCHEDULE, 143, "carrier_run &&", "1'b1 &&",
     "equivalent: slot_round is 819 whenever carrier_run is 0, because a reset sets it and the "
     "last slot of a carrier reaches it before the carrier ends"),
    ("carrier_run_0", SCHEDULE, 143, "carrier_run &&", "1'b0 &&", ""),
    ("last_round_1", SCHEDULE, 143, "(slot_round != ROUND_AFTER_LAST)", "1'b1", ""),
    ("last_round_0", SCHEDULE, 143, "(slot_round != ROUND_AFTER_LAST)", "1'b0", ""),
    ("first_slot_1", SCHEDULE, 143, "!first_slot", "1'b1", ""),
    ("first_slot_0", SCHEDULE, 143, "!first_slot", "1'b0", ""),
    ("due_1", SCHEDULE, 144, DUE, "1'b1", ""),
    ("due_0", SCHEDULE, 144, DUE, "1'b0", ""),
] + [
    (f"due_bit{bit}", SCHEDULE, 144, DUE, f"(since_start == 9'd{275 ^ (1 << bit)})", "")
    for bit in range(9)
] + [
    ("gram_loaded_1", SCHEDULE, 144, "!gram_loaded[slot_tile]", "1'b1", ""),
    ("gram_loaded_0", SCHEDULE, 144, "!gram_loaded[slot_tile]", "1'b0", ""),
    ("gram_tile_bit0", SCHEDULE, 144, "gram_loaded[slot_tile]", "gram_loaded[slot_tile ^ 2'd1]", ""),
    ("gram_tile_bit1", SCHEDULE, 144, "gram_loaded[slot_tile]", "gram_loaded[slot_tile ^ 2'd2]", ""),
    ("set_value", SCHEDULE, 145, "input_late <= 1'b1;", "input_late <= 1'b0;", ""),
    ("status_bit_0", REGISTERS, 192, "{input_late,", "{1'b0,", ""),
    ("status_bit_1", REGISTERS, 192, "{input_late,", "{1'b1,", ""),
    ("sync_missing", REGISTERS, 196, "bit_index < 34;", "bit_index < 33;", ""),
    ("shown_done_1", REGISTERS, 216, "done & status_apb[33]", "status_apb[33]", ""),
    ("shown_late_1", REGISTERS, 216, "done & status_apb[33]", "done", ""),
    ("shown_0", REGISTERS, 216, "done & status_apb[33]", "1'b0", ""),
    ("status_position", REGISTERS, 217, "{19'd0, late_shown,", "{18'd0, late_shown, 1'b0,", ""),
]

# Runs that catch most mutants go first, and a mutant stops at its first failed run.
FIRST_RUNS = ["+test=input_late", "+test=workload"]


def plant(source, copy, mutant):
    name, path, line, text, replacement, _ = mutant
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    shutil.copytree(source / "rtl", copy / "rtl")
    shutil.copytree(source / "tb", copy / "tb")
    if name is None:
        return
    lines = (copy / path).read_text().splitlines(keepends=True)
    if lines[line - 1].count(text) != 1:
        raise SystemExit(f"mutant {name}: '{text}' is not once on {path}:{line}")
    lines[line - 1] = lines[line - 1].replace(text, replacement)
    (copy / path).write_text("".join(lines))


def bench_passes(simulate, copy, design, root, run, period):
    files = [copy / Path(path).relative_to(root) for path in design["files"]]
    files += sorted((copy / "rtl" / "models").glob("*.v")) + sorted((copy / "rtl" / "models").glob("*.sv"))
    files += [copy / Path(path).relative_to(root) for path in design["bench"]["files"]]
    label = run.replace("+", "").replace(" ", "_").replace("=", "-")
    file_list = copy / f"{label}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    log = copy / f"{label}.log"
    transcript = copy / f"{label}.txt"
    command = shlex.split(simulate) + [str(file_list), design["bench"]["top"], str(log), str(transcript)]
    try:
        status = subprocess.run(command + run.split() + [f"+period_ns={period}"], timeout=900).returncode
    except subprocess.TimeoutExpired:
        return False, "hangs"
    if not transcript.is_file():
        raise SystemExit(f"no transcript written for {copy.name} {run} ({log})")
    lines = transcript.read_text().splitlines()
    failures = [line for line in lines if line.startswith(("BENCH FAIL", "assertion failed", "fatal"))]
    if status == 0 and lines and lines[-1] == "BENCH PASS" and not failures:
        return True, "passes"
    return False, failures[0] if failures else f"exit {status}, last line '{lines[-1] if lines else ''}'"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched sources of make eco-src")
    parser.add_argument("--design", required=True, help="design description whose bench runs are taken")
    parser.add_argument("--root", default="build/eco/src", help="folder that the description's paths start with")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--fault", help="patch of tb/ that weakens the bench, which this check must then fail")
    arguments = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("SIMULATE is not set")
    source = Path(arguments.source)
    out = Path(arguments.out)
    design = json.loads(Path(arguments.design).read_text())
    period = design["clocks"][0]["period_ns"]
    missing = [run for run in FIRST_RUNS if run not in design["bench"]["plusargs"]]
    if missing:
        sys.exit(f"{arguments.design} has no run {missing[0]}")
    runs = FIRST_RUNS + [run for run in design["bench"]["plusargs"] if run not in FIRST_RUNS]

    if arguments.fault:
        shutil.rmtree(out / "source", ignore_errors=True)
        (out / "source").mkdir(parents=True)
        shutil.copytree(source / "rtl", out / "source" / "rtl")
        shutil.copytree(source / "tb", out / "source" / "tb")
        if subprocess.run(["patch", "-s", "-p1", "-d", str(out / "source"), "-i",
                           str(Path(arguments.fault).resolve())]).returncode != 0:
            sys.exit(f"{arguments.fault} does not apply")
        source = out / "source"

    def judge(mutant):
        copy = out / (mutant[0] or "unmutated")
        plant(source, copy, mutant)
        for run in runs:
            passed, text = bench_passes(simulate, copy, design, arguments.root, run, period)
            if not passed:
                return mutant, run, text
        return mutant, None, "every run passes"

    # UNMUTATED
    _, failed_run, text = judge((None, None, 0, "", "", ""))
    if failed_run:
        print(f"eco mutants: FAIL, the unmutated sources fail {failed_run}: {text}")
        sys.exit(1)
    print(f"unmutated: {len(runs)} runs pass")

    # MUTANTS
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(judge, MUTANTS))

    problems = []
    rows = []
    for (name, path, line, text, replacement, reason), failed_run, outcome in results:
        caught = failed_run is not None
        verdict = "caught" if caught else "survives"
        print(f"{name:18} {path}:{line:<4} {verdict:9} {failed_run or ''} {outcome if caught else ''}".rstrip())
        if not caught and not reason:
            problems.append(f"{name} survives every run")
        if caught and reason:
            problems.append(f"{name} is listed as a survivor but {failed_run} catches it")
        if not caught and reason:
            print(f"{'':18} {reason}")
        rows.append([name, f"{path}:{line}", f"'{text}' -> '{replacement}'", verdict, failed_run or "", outcome])
    with open(out / "mutants.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mutant", "place", "change", "verdict", "run", "outcome"])
        writer.writerows(rows)

    caught = sum(1 for row in rows if row[3] == "caught")
    print(f"eco mutants: {caught} of {len(rows)} caught, {len(rows) - caught} survive")
    for problem in problems:
        print(f"    {problem}")
    print(f"eco mutants: {'PASS' if not problems else 'FAIL'}")
    sys.exit(0 if not problems else 1)


if __name__ == "__main__":
    main()
