#!/usr/bin/env -S python3 -u
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
SPARE = re.compile(r"spare_(\d+)_\d+")
# Pins that a spare flop of the metal-only changes keeps on its group's tie cells.
TIED = {"SE": "L", "SI": "L", "SETN": "H", "RESETN": "H"}


def read_instances(path):
    instances = {}
    for master, name, body in INSTANCE.findall(Path(path).read_text()):
        instances[name] = (master, {pin: (net or "").strip() for pin, net in CONNECTION.findall(body)})
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", action="append", required=True, help="a spare flop that the change uses")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        sys.exit(f"missing netlist {arguments.netlist}")
    instances = read_instances(arguments.netlist)
    problems = []
    print(f"tied pins of the ECO's spare flops in {arguments.netlist}")
    for flop in arguments.flop:
        group = SPARE.fullmatch(flop)
        if not group:
            problems.append(f"{flop} is not named as a spare cell")
            continue
        if flop not in instances:
            problems.append(f"{flop} is not in the netlist")
            continue
        master, pins = instances[flop]
        ties = {}
        for kind, pin in (("low", "L"), ("high", "H")):
            tie = f"spare_{group.group(1)}_tie_{kind}"
            if tie not in instances or pin not in instances[tie][1]:
                problems.append(f"{tie} with pin {pin} is not in the netlist")
                continue
            ties[pin] = instances[tie][1][pin]
        found = [pin for pin in TIED if pin in pins]
        if not found:
            problems.append(f"{flop} ({master}) has none of the pins {', '.join(TIED)}")
        for pin in found:
            expected = ties.get(TIED[pin])
            verdict = "tied" if expected and pins[pin] == expected else "NOT TIED"
            print(f"    {flop:<12} {master:<26} {pin:<7} {pins[pin]:<16} {verdict}")
            if verdict != "tied":
                problems.append(f"{flop}/{pin} is on {pins[pin]}, not on its group's tie net {expected}")
    for problem in problems:
        print(f"    {problem}")
    if problems:
        print("ECO-SPARE-TIES FAIL")
        sys.exit(1)
    print("ECO-SPARE-TIES PASS: no scan pin of these flops leaves its group's tie cell")


if __name__ == "__main__":
    main()
