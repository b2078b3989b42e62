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
REPEATED = {"port_reference", "endpoint", "bounded", "unread"}


def partition_instances(top_netlist, partitions):
    text = Path(top_netlist).read_text()
    found = []
    for partition in partitions:
        for name in re.findall(rf"^\s*{partition}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
            found.append((name, partition))
    return found


def read_result(path):
    values = {key: [] for key in REPEATED}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key in REPEATED:
            values[key].append(value)
        elif key in KEYS:
            values[key] = value
        else:
            raise ValueError(f"unparsed line in {path}: {line}")
    if "end" not in values:
        raise ValueError(f"{path} stops before its end")
    return values


def read_allowed(path):
    """Endpoints that may stay unconstrained: {mode: {endpoint: reason}}."""
    allowed = {mode: {} for mode in MODES}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise ValueError(f"{path}:{number}: modes, endpoint and reason are needed: {line}")
        modes, endpoint, reason = fields
        modes = MODES if modes == "all" else modes.split(",")
        unknown = [mode for mode in modes if mode not in MODES]
        if unknown:
            raise ValueError(f"{path}:{number}: unknown mode {', '.join(unknown)}")
        for mode in modes:
            if endpoint in allowed[mode]:
                raise ValueError(f"{path}:{number}: {endpoint} is listed twice for {mode}")
            allowed[mode][endpoint] = reason
    return allowed


def endpoint_problems(mode, lines, allowed, unread):
    """Unconstrained endpoints that the list does not allow, and listed ones that are not unconstrained.

    An input port without a load is no endpoint. Each one must be listed, whether or not
    check_setup names it, and a listed port must still be without a load."""
    problems = []
    stale = []
    found = {}
    for name in sorted(unread):
        if name not in allowed[mode]:
            problems.append(f"unlisted input without a load {name}")
    for line in lines:
        name, kind, *rest = line.split(" ", 2)
        found[name] = (kind, rest[0] if rest else "")
    for name, (kind, detail) in sorted(found.items()):
        if name not in allowed[mode]:
            problems.append(f"unlisted unconstrained endpoint {name} ({' '.join(filter(None, (kind, detail)))})")
        elif kind == "loads" and detail != "0":
            problems.append(f"{name} is listed as unread but has {detail} loads")
        elif kind == "from" and not all(re.fullmatch(r"scan_in\[\d+\]", source) for source in detail.split(",")):
            problems.append(f"{name} is listed as fed from scan_in alone but is fed from {detail}")
        elif kind == "output":
            problems.append(f"{name} is listed but is an output port, which always has a load")
        elif kind not in ("loads", "from"):
            problems.append(f"unread endpoint line {line}")
    for name in sorted(set(allowed[mode]) - set(found) - set(unread)):
        stale.append(f"listed endpoint {name} is not unconstrained in {mode}")
    return problems, stale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATTERN",
                        help="parasitics of a level, {corner} standing for SS or FF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--allowed", required=True,
                        help="endpoints that may stay unconstrained, each with its modes and reason")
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
    missing = [path for path in list(netlists.values()) + [arguments.sdc, arguments.allowed] if not Path(path).is_file()]
    if missing:
        sys.exit(f"missing files: {', '.join(missing)}")
    try:
        allowed = read_allowed(arguments.allowed)
    except ValueError as error:
        sys.exit(str(error))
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
    print(f"    allowed unconstrained endpoints: {arguments.allowed}")
    print(f"{'mode':<14} {'corner':<7} {'clocks':<11} {'setup ps':>9} {'setup TNS':>10} {'hold ps':>8} {'hold TNS':>9} "
          f"{'unconstrained':>14} {'allowed':>8}")
    failed = []
    notes = []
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
        # The list is written for the routed levels. Earlier netlists have other
        # port buffers and scan chains, so there a listed endpoint that is not
        # unconstrained is only reported.
        problems, stale = endpoint_problems(mode, values["endpoint"], allowed, set(values["unread"]))
        if arguments.stage == "final":
            problems += stale
        else:
            notes += [f"{mode}/{corner}: {line}" for line in stale]
        if unconstrained != len(values["endpoint"]):
            problems.append(f"{unconstrained} unconstrained endpoints counted, {len(values['endpoint'])} named")
        if spef_patterns and not values["port_reference"]:
            problems.append("no port reference register recorded")
        print(f"{mode:<14} {corner:<7} {values['clocks']:<11} "
              f"{'' if setup is None else f'{setup:.1f}':>9} {values.get('setup_tns_ps', ''):>10} "
              f"{hold:>8.1f} {values['hold_tns_ps']:>9} {unconstrained:>14} {len(allowed[mode]):>8}")
        for line in values["bounded"]:
            fields = line.split()
            if len(fields) != 2 or not re.fullmatch(r"-?\d+(\.\d+)?", fields[1]):
                problems.append(f"unread bounded endpoint line {line}")
                continue
            name, slack = fields[0], float(fields[1])
            notes.append(f"{mode}/{corner}: {name} is bounded only by a path delay, slack {slack:.1f} ps")
            if slack < 0:
                problems.append(f"{name} misses its path delay bound by {-slack:.1f} ps")
        for reference in values["port_reference"]:
            clock, pin, mean = reference.split()
            notes.append(f"{mode}/{corner}: ports of {clock} count from {pin}, mean arrival {mean} ps")
        for problem in problems:
            print(f"{'':<22} {problem}")
        # A slack this large means that no path was timed at all.
        if any(slack is not None and abs(slack) > 1e6 for slack in (setup, hold)):
            print(f"{'':<22} no timed path")
            failed.append(f"{mode}/{corner}")
        elif (setup is not None and setup < 0) or hold < 0 or problems:
            failed.append(f"{mode}/{corner}")
    for note in notes:
        print(note)
    if failed:
        print(f"FLAT-TIMING FAIL: {', '.join(failed)}")
        sys.exit(1)
    print("FLAT-TIMING PASS")


if __name__ == "__main__":
    main()
