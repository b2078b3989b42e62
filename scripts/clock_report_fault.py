#!/usr/bin/env python3
"""Verdict on the clock report's runs with registers' clock pins taken off their nets.

Each report must list every pin taken off (its DEBUG lines), end in a summary with at
least one failure, and hold a FAIL line that names each of the pins' registers. A missing
report, a missing summary or a register that no FAIL line names fails this check.
"""
import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def check(report, pins):
    problems = []
    if not report.is_file():
        return [f"{report}: missing"], 0
    lines = report.read_text().splitlines()
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if len(summaries) != 1:
        problems.append(f"{report}: {len(summaries)} summary lines, not one")
    elif int(summaries[0].group(2)) == 0:
        problems.append(f"{report}: the report failed nothing")
    fails = [line for line in lines if line.startswith("FAIL ")]
    for pin in pins:
        register = pin.rsplit("/", 1)[0]
        if not any(line.startswith("DEBUG ") and line.endswith(f" {pin} taken off its net") for line in lines):
            problems.append(f"{report}: no DEBUG line for {pin}")
        if not any(line.endswith(f"clock pin of {register}") for line in fails):
            problems.append(f"{report}: no FAIL line names {register}")
    return problems, len(fails)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pins", required=True, help="the pins taken off their nets, INSTANCE/PIN, space-separated")
    parser.add_argument("reports", nargs="+", type=Path)
    arguments = parser.parse_args()
    pins = arguments.pins.split()
    if not pins:
        print("clock report fault: no pin given")
        return 1
    problems = []
    for report in arguments.reports:
        found, fails = check(report, pins)
        problems += found
        if not found:
            print(f"{report}: failed, {fails} FAIL lines, every one of {len(pins)} registers named")
    for problem in problems:
        print(f"MISS {problem}")
    if problems:
        print(f"clock report fault: {len(problems)} misses")
        return 1
    print(f"clock report fault: caught in {len(arguments.reports)} reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
