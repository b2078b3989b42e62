#!/usr/bin/env -S python3 -u
import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "mbist", "scan_shift", "scan_capture"]
CORNERS = ["SS", "FF"]
CHECKS = {"SS": ["setup", "hold"], "FF": ["hold"]}
CROSSING_MODES = {"func", "mbist"}
LINE = re.compile(r"path (\S+) (setup|hold) (\S+) (check|path_delay|unconstrained|other|none) (-|-?\d+\.\d) (\S+)")


def read_paths(path):
    paths = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = LINE.fullmatch(line)
        if not match:
            raise ValueError(f"unparsed line in {path}: {line}")
        pin, check, clock, kind, slack, start = match.groups()
        paths[(pin, check, clock)] = (kind, None if slack == "-" else float(slack), start)
    return paths


def judge(mode, corner, paths, pins, crossings):
    """Problems of one session: each pin timed by a clock check, the crossing by its path delay alone."""
    problems = []
    for pin in pins:
        for check in CHECKS[corner]:
            lines = {clock: value for (name, side, clock), value in paths.items() if name == pin and side == check}
            if not any(kind != "none" for kind, _, _ in lines.values()):
                problems.append(f"{pin} {check}: no path from any clock")
            for clock, (kind, slack, start) in sorted(lines.items()):
                crossing = mode in CROSSING_MODES and crossings.get(pin) == clock
                if crossing and check == "setup":
                    if kind != "path_delay":
                        problems.append(f"{pin} setup from {clock}: {kind} from {start}, not the crossing's path delay")
                    elif slack < 0:
                        problems.append(f"{pin} misses its crossing bound by {-slack:.1f} ps from {start}")
                elif crossing:
                    if kind not in ("none", "unconstrained"):
                        problems.append(f"{pin} hold from {clock}: {kind} from {start}, where the crossing has none")
                elif kind in ("unconstrained", "path_delay", "other"):
                    problems.append(f"{pin} {check} from {clock}: {kind} from {start}, not a clock check")
                elif kind == "check" and slack < 0:
                    problems.append(f"{pin} {check} from {clock}: slack {slack:.1f} ps from {start}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the flat timing folder, one MODE_CORNER folder a session")
    parser.add_argument("--pin", action="append", required=True, help="a pin whose paths were written")
    parser.add_argument("--crossing", action="append", default=[], metavar="PIN=CLOCK",
                        help="a pin bounded from CLOCK by a path delay in func and mbist, without a hold check")
    arguments = parser.parse_args()

    crossings = dict(item.split("=", 1) for item in arguments.crossing)
    unknown = sorted(set(crossings) - set(arguments.pin))
    if unknown:
        sys.exit(f"crossing pins not among the pins: {', '.join(unknown)}")

    folder = Path(arguments.folder)
    print(f"paths into the ECO's flops, from {folder}")
    print(f"{'mode':<13} {'corner':<7} {'check':<6} {'clock':<9} {'kind':<11} {'slack ps':>9}  pin")
    failed = []
    for mode in MODES:
        for corner in CORNERS:
            source = folder / f"{mode}_{corner}" / "pin_paths.txt"
            if not source.is_file():
                print(f"{mode:<13} {corner:<7} no {source}")
                failed.append(f"{mode}/{corner}")
                continue
            try:
                paths = read_paths(source)
            except ValueError as error:
                print(f"{mode:<13} {corner:<7} {error}")
                failed.append(f"{mode}/{corner}")
                continue
            for (pin, check, clock), (kind, slack, _) in sorted(paths.items(), key=lambda item: (
                    arguments.pin.index(item[0][0]) if item[0][0] in arguments.pin else len(arguments.pin), item[0])):
                if kind != "none":
                    print(f"{mode:<13} {corner:<7} {check:<6} {clock:<9} {kind:<11} "
                          f"{'' if slack is None else f'{slack:.1f}':>9}  {pin}")
            problems = judge(mode, corner, paths, arguments.pin, crossings)
            for problem in problems:
                print(f"{'':<22}{problem}")
            if problems:
                failed.append(f"{mode}/{corner}")
    if failed:
        print(f"ECO-FLOP-TIMING FAIL: {', '.join(failed)}")
        sys.exit(1)
    print("ECO-FLOP-TIMING PASS")


if __name__ == "__main__":
    main()
