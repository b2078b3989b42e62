#!/usr/bin/env -S python3 -u
import argparse
import fnmatch
import math
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["SS", "FF"]
KEYS = {"corner", "mode", "netlists", "parasitics", "period_ps", "budget_ps", "port_reference", "launch", "end"}
REPEATED = {"startpoint", "pin"}

SPARE_CELL = re.compile(r"^spare_\d+_\d+$")


def partition_instances(top_netlist, partitions):
    text = Path(top_netlist).read_text()
    found = []
    for partition in partitions:
        for name in re.findall(rf"^\s*{partition}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
            found.append((name.lstrip("\\"), partition))
    return found


def count_cells(netlist, patterns):
    """Instances of the cells that the patterns name, counted in the netlist's text."""
    count = 0
    for line in Path(netlist).read_text().splitlines():
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
            count += 1
    return count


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
    missing = KEYS - set(values)
    if missing:
        raise ValueError(f"{path} has no {', '.join(sorted(missing))}")
    return values


def read_pin(line):
    fields = line.split()
    if len(fields) != 9:
        raise ValueError(f"unparsed pin line: {line}")
    name, cell = fields[:2]
    try:
        late_rise, late_fall, early_rise, early_fall, slew, setup, hold = (float(field) for field in fields[2:])
    except ValueError:
        raise ValueError(f"unparsed pin line: {line}") from None
    late = max(late_rise, late_fall)
    early = min(early_rise, early_fall)
    return {"name": name, "cell": cell, "late": late if math.isfinite(late) else None,
            "early": early if math.isfinite(early) else None, "slew": slew,
            "setup": setup if math.isfinite(setup) else None, "hold": hold if math.isfinite(hold) else None}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", required=True, metavar="LEVEL=PATTERN",
                        help="parasitics of a level, {corner} standing for SS or FF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True, help="mode of the constraints in which the port is freed")
    parser.add_argument("--port", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--budget", type=float, required=True,
                        help="ps from the latest change of the port to the next rising clock edge")
    parser.add_argument("--cells", required=True, help="cell name patterns whose enable pin the port must reach")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    session = os.environ.get("SCAN_ENABLE_SESSION")
    if not session:
        sys.exit("SCAN_ENABLE_SESSION is not set")
    libraries = {corner: os.environ.get(f"SCAN_ENABLE_LIBS_{corner}", "") for corner in CORNERS}
    for corner, value in libraries.items():
        if not value:
            sys.exit(f"SCAN_ENABLE_LIBS_{corner} is not set")

    netlists = dict(item.split("=", 1) for item in arguments.netlist)
    missing = [path for path in list(netlists.values()) + [arguments.sdc] if not Path(path).is_file()]
    if missing:
        sys.exit(f"missing files: {', '.join(missing)}")
    if arguments.top not in netlists:
        sys.exit(f"no netlist given for the top {arguments.top}")
    partitions = [level for level in netlists if level != arguments.top]
    instances = partition_instances(netlists[arguments.top], partitions)
    if sorted({level for _, level in instances}) != sorted(partitions):
        sys.exit(f"the top netlist does not instantiate every partition: {instances}")
    spef_patterns = dict(item.split("=", 1) for item in arguments.spef)
    if set(spef_patterns) != set(netlists):
        sys.exit(f"parasitics are given for {sorted(spef_patterns)}, netlists for {sorted(netlists)}")

    def parasitics(corner):
        pairs = [("-", spef_patterns[arguments.top].format(corner=corner))]
        pairs += [(name, spef_patterns[level].format(corner=corner)) for name, level in instances]
        return pairs

    for corner in CORNERS:
        absent = [path for _, path in parasitics(corner) if not Path(path).is_file()]
        if absent:
            sys.exit(f"missing parasitics: {', '.join(sorted(set(absent)))}")

    # EXPECTED PINS
    # Counted in the netlists' text, apart from the timer, for the top's own cells and
    # for each partition instance.
    patterns = arguments.cells.split()
    counts = {level: count_cells(path, patterns) for level, path in netlists.items()}
    groups = [(arguments.top, arguments.top)] + [(name, level) for name, level in instances]
    expected = {name: counts[level] for name, level in groups}

    def group_of(pin):
        for name, _ in instances:
            if pin.startswith(name + "/"):
                return name
        return arguments.top

    # SESSIONS
    folder = Path(arguments.out)
    order = partitions + [arguments.top]

    def run(corner):
        out = folder / corner
        out.mkdir(parents=True, exist_ok=True)
        result = out / "result.txt"
        result.unlink(missing_ok=True)
        environment = dict(os.environ, SCAN_ENABLE_TOP=arguments.top,
                           SCAN_ENABLE_NETLISTS=" ".join(netlists[level] for level in order),
                           SCAN_ENABLE_LIBS=libraries[corner], SCAN_ENABLE_SDC=arguments.sdc,
                           SCAN_ENABLE_PARASITICS=" ".join(f"{path} {spef}" for path, spef in parasitics(corner)),
                           SCAN_ENABLE_MODE=arguments.mode, SCAN_ENABLE_CORNER=corner,
                           SCAN_ENABLE_BUDGET=f"{arguments.budget}", SCAN_ENABLE_PORT=arguments.port,
                           SCAN_ENABLE_CLOCK=arguments.clock, SCAN_ENABLE_CELLS=arguments.cells,
                           SCAN_ENABLE_PIN=arguments.pin, SCAN_ENABLE_OUT=str(out))
        status = subprocess.run(shlex.split(session) + [str(out / "session.log")], env=environment).returncode
        return corner, status, result

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        finished = list(pool.map(run, CORNERS))

    # REPORT
    print(f"{arguments.port} from its port to the {arguments.pin} pin of every {' and '.join(patterns)} cell of "
          f"{arguments.top}, mode {arguments.mode} with {arguments.port} free")
    for level in order:
        print(f"    {level}: {netlists[level]}")
        print(f"    {level} parasitics: {spef_patterns[level]}")
    print(f"    budget: {arguments.port} changes {arguments.budget:.1f} ps before the next rising {arguments.clock} edge")
    failed = []
    notes = []
    for corner, status, result in finished:
        if status != 0 or not result.is_file():
            print(f"{corner}: session failed (exit {status}), see {result.parent / 'session.log'}")
            failed.append(corner)
            continue
        try:
            values = read_result(result)
            pins = [read_pin(line) for line in values["pin"]]
            launch = [float(field) for field in values["launch"].split()]
            if len(launch) != 4 or not all(math.isfinite(value) for value in launch):
                raise ValueError(f"{arguments.port} has no arrival: {values['launch']}")
        except ValueError as error:
            print(f"{corner}: {error}")
            failed.append(corner)
            continue
        if values["corner"] != corner or values["mode"] != arguments.mode:
            print(f"{corner}: result of another session: {values['corner']} {values['mode']}")
            failed.append(corner)
            continue
        if abs(float(values["budget_ps"]) - arguments.budget) > 0.05:
            print(f"{corner}: session budget {values['budget_ps']} ps, expected {arguments.budget:.1f}")
            failed.append(corner)
            continue
        late_launch = max(launch[:2])
        early_launch = min(launch[2:])
        reference, mean = values["port_reference"].split()
        notes.append(f"{corner}: {arguments.port} changes {float(values['period_ps']) - arguments.budget:.1f} ps after "
                     f"the {arguments.clock} edge at {reference}, mean arrival {float(mean):.1f} ps")

        problems = []
        starts = sorted(start for start in values["startpoint"]
                        if "/" not in start or not SPARE_CELL.match(start.rsplit("/", 2)[-2]))
        if starts != [arguments.port]:
            problems.append(f"the pins are reached from {', '.join(starts[:5])} and not from {arguments.port} alone")
        found = {}
        for pin in pins:
            found.setdefault(group_of(pin["name"]), []).append(pin)
        print(f"{corner:<4} {'instance':<16} {'pins':>6} {'expected':>8} {'latest ps':>10} {'earliest ps':>12} "
              f"{'slew ps':>8} {'setup ps':>9} {'hold ps':>8}")
        for name, _ in groups:
            members = found.get(name, [])
            # Spare scan flops of the metal-only changes have SE tied low, off the tree.
            spares = [pin for pin in members if SPARE_CELL.match(pin["name"].rsplit("/", 2)[-2])]
            for pin in spares:
                if pin["late"] is not None or pin["early"] is not None:
                    problems.append(f"spare {pin['name']} is reached from {arguments.port}")
            unreached = [pin for pin in members if pin not in spares
                         and None in (pin["late"], pin["early"], pin["setup"], pin["hold"])]
            reached = [pin for pin in members if pin not in unreached and pin not in spares]
            for pin in unreached[:3]:
                problems.append(f"{pin['name']} ({pin['cell']}) is not reached from {arguments.port}")
            if len(unreached) > 3:
                problems.append(f"{name}: {len(unreached)} pins not reached")
            if len(members) != expected[name]:
                problems.append(f"{name}: {len(members)} pins timed, {expected[name]} cells in its netlist")
            if not reached:
                print(f"{'':<4} {name:<16} {len(members):>6} {expected[name]:>8}   no pin reached")
                continue
            latest = max(reached, key=lambda pin: pin["late"])
            earliest = min(reached, key=lambda pin: pin["early"])
            setup = min(reached, key=lambda pin: pin["setup"])
            hold = min(reached, key=lambda pin: pin["hold"])
            slew = max(pin["slew"] for pin in reached)
            print(f"{'':<4} {name:<16} {len(members):>6} {expected[name]:>8} {latest['late'] - late_launch:>10.1f} "
                  f"{earliest['early'] - early_launch:>12.1f} {slew:>8.1f} {setup['setup']:>9.1f} {hold['hold']:>8.1f}")
            notes.append(f"{corner}: {name} latest at {latest['name']}, worst setup at {setup['name']}")
            # Setup is judged at the slow corner and hold at both, as in every sign-off mode.
            late_pins = [pin for pin in reached if pin["setup"] < 0] if corner == "SS" else []
            early_pins = [pin for pin in reached if pin["hold"] < 0]
            for pin in sorted(late_pins, key=lambda pin: pin["setup"])[:3]:
                problems.append(f"{pin['name']} misses the budget by {-pin['setup']:.1f} ps (setup)")
            for pin in sorted(early_pins, key=lambda pin: pin["hold"])[:3]:
                problems.append(f"{pin['name']} misses hold by {-pin['hold']:.1f} ps")
            if len(late_pins) > 3 or len(early_pins) > 3:
                problems.append(f"{name}: {len(late_pins)} pins over the budget, {len(early_pins)} missing hold")
        strays = sorted(set(found) - set(expected))
        if strays:
            problems.append(f"pins outside every instance: {', '.join(strays)}")
        print(f"{'':<4} {'all':<16} {len(pins):>6} {sum(expected.values()):>8}")
        for problem in problems:
            print(f"     {problem}")
        if problems:
            failed.append(corner)
    for note in notes:
        print(note)
    if failed:
        print(f"SCAN-ENABLE-TIMING FAIL: {', '.join(failed)}")
        sys.exit(1)
    print("SCAN-ENABLE-TIMING PASS")


if __name__ == "__main__":
    main()
