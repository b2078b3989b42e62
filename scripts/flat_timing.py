#!/usr/bin/env -S python3 -u
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ["func", "mbist", "scan_shift", "scan_capture"]
CORNERS = ["SS", "FF"]
KEYS = {"mode", "corner", "netlists", "parasitics", "clocks", "cells", "setup_slack_ps", "setup_tns_ps",
        "hold_slack_ps", "hold_tns_ps", "unconstrained_endpoints", "end"}


def partition_instances(top_netlist, partitions):
    text = Path(top_netlist).read_text()
    found = []
    for partition in partitions:
        for name in re.findall(rf"^\s*{partition}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
            found.append((name, partition))
    return found


def read_result(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key not in KEYS:
            raise ValueError(f"unparsed line in {path}: {line}")
        values[key] = value
    if "end" not in values:
        raise ValueError(f"{path} stops before its end")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATTERN",
                        help="parasitics of a level, {corner} standing for SS or FF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    session = os.environ.get("FLAT_SESSION")
    if not session:
        sys.exit("FLAT_SESSION is not set")
    libraries = {corner: os.environ.get(f"FLAT_LIBS_{corner}", "") for corner in CORNERS}
    for corner, value in libraries.items():
        if not value:
            sys.exit(f"FLAT_LIBS_{corner} is not set")

    netlists = dict(item.split("=", 1) for item in arguments.netlist)
    missing = [path for path in list(netlists.values()) + [arguments.sdc] if not Path(path).is_file()]
    if missing:
        sys.exit(f"missing files: {', '.join(missing)}")
    if arguments.top not in netlists:
        sys.exit(f"no netlist given for the top {arguments.top}")

    # Each copy of a partition takes its level's parasitics under its own
    # instance path, and the top takes its own at the root.
    partitions = [level for level in netlists if level != arguments.top]
    instances = partition_instances(netlists[arguments.top], partitions)
    if sorted({level for _, level in instances}) != sorted(partitions):
        sys.exit(f"the top netlist does not instantiate every partition: {instances}")
    spef_patterns = dict(item.split("=", 1) for item in arguments.spef)
    if spef_patterns and set(spef_patterns) != set(netlists):
        sys.exit(f"parasitics are given for {sorted(spef_patterns)}, netlists for {sorted(netlists)}")

    def parasitics(corner):
        if not spef_patterns:
            return []
        pairs = [("-", spef_patterns[arguments.top].format(corner=corner))]
        pairs += [(name, spef_patterns[level].format(corner=corner)) for name, level in instances]
        return pairs

    for corner in CORNERS:
        absent = [path for _, path in parasitics(corner) if not Path(path).is_file()]
        if absent:
            sys.exit(f"missing parasitics: {', '.join(sorted(set(absent)))}")

    # SESSIONS
    folder = Path(arguments.out)
    order = partitions + [arguments.top]

    def run(mode, corner):
        out = folder / f"{mode}_{corner}"
        out.mkdir(parents=True, exist_ok=True)
        result = out / "result.txt"
        result.unlink(missing_ok=True)
        environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(out), FLAT_TOP=arguments.top,
                           FLAT_NETLISTS=" ".join(netlists[level] for level in order), FLAT_LIBS=libraries[corner],
                           FLAT_SDC=arguments.sdc,
                           FLAT_PARASITICS=" ".join(f"{path} {spef}" for path, spef in parasitics(corner)))
        status = subprocess.run(shlex.split(session) + [str(out / "session.log")], env=environment).returncode
        return mode, corner, status, result

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        finished = list(pool.map(lambda pair: run(*pair), sessions))

    # REPORT
    source = "extracted parasitics" if spef_patterns else "no parasitics, pin loads only"
    print(f"flat timing of {arguments.top} from the {arguments.stage} netlists, {source}")
    for level in order:
        print(f"    {level}: {netlists[level]}")
    if spef_patterns:
        for level in order:
            print(f"    {level} parasitics: {spef_patterns[level]}")
    print(f"{'mode':<14} {'corner':<7} {'clocks':<11} {'setup ps':>9} {'setup TNS':>10} {'hold ps':>8} {'hold TNS':>9} {'unconstrained':>14}")
    failed = []
    for mode, corner, status, result in finished:
        if status != 0 or not result.is_file():
            print(f"{mode:<14} {corner:<7} session failed (exit {status}), see {result.parent / 'session.log'}")
            failed.append(f"{mode}/{corner}")
            continue
        try:
            values = read_result(result)
        except ValueError as error:
            print(f"{mode:<14} {corner:<7} {error}")
            failed.append(f"{mode}/{corner}")
            continue
        wanted = {"setup_slack_ps", "hold_slack_ps"} if corner == "SS" else {"hold_slack_ps"}
        if values.get("mode") != mode or values.get("corner") != corner or not wanted <= set(values) \
                or "unconstrained_endpoints" not in values:
            print(f"{mode:<14} {corner:<7} incomplete result {result}")
            failed.append(f"{mode}/{corner}")
            continue
        if (values["parasitics"] == "none") == bool(spef_patterns):
            print(f"{mode:<14} {corner:<7} parasitics read do not match the request: {values['parasitics']}")
            failed.append(f"{mode}/{corner}")
            continue
        setup = float(values["setup_slack_ps"]) if "setup_slack_ps" in values else None
        hold = float(values["hold_slack_ps"])
        unconstrained = int(values["unconstrained_endpoints"])
        print(f"{mode:<14} {corner:<7} {values['clocks']:<11} "
              f"{'' if setup is None else f'{setup:.1f}':>9} {values.get('setup_tns_ps', ''):>10} "
              f"{hold:>8.1f} {values['hold_tns_ps']:>9} {unconstrained:>14}")
        # A slack this large means that no path was timed at all.
        if any(slack is not None and abs(slack) > 1e6 for slack in (setup, hold)):
            print(f"{'':<22} no timed path")
            failed.append(f"{mode}/{corner}")
        elif (setup is not None and setup < 0) or hold < 0 or unconstrained > 0:
            failed.append(f"{mode}/{corner}")
    if failed:
        print(f"FLAT-TIMING FAIL: {', '.join(failed)}")
        sys.exit(1)
    print("FLAT-TIMING PASS")


if __name__ == "__main__":
    main()
