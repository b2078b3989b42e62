#!/usr/bin/env python3
"""SLVT share of each unit of a level's netlist.

A register belongs to the unit that its name gives (the hierarchy before its last part,
with indices dropped, so that the four lanes form one unit). A cell that is no register
belongs to the units of the registers and macros whose inputs it reaches. A cell that
reaches one unit only is counted there, and one that reaches several is counted as
shared. Clock tree cells, taps, fillers and the like reach no register input through
data pins and form a group of their own.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
VT = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


def unit_of(name):
    name = name.lstrip("\\").split("$")[0]
    name = re.sub(r"\[\d+\]", "", name)
    parts = name.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(level)"


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells[name] = (master, pins)
    if not cells:
        sys.exit(f"{path}: no cell found")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--macro", action="append", default=[], help="macro master names")
    arguments = parser.parse_args()
    cells = read_netlist(arguments.netlist)

    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append((name, pin))

    # UNITS REACHED FORWARD
    reached = {}

    def units(name, stack):
        if name in reached:
            return reached[name]
        if name in stack:
            return set()
        stack.add(name)
        master, pins = cells[name]
        found = set()
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS or not net:
                continue
            for load, load_pin in loads[net]:
                load_master = cells[load][0]
                if REGISTER.match(load_master) or load_master in arguments.macro:
                    if load_pin not in ("CLK", "clk"):
                        found.add(unit_of(load))
                else:
                    found |= units(load, stack)
        stack.discard(name)
        reached[name] = found
        return found

    sys.setrecursionlimit(100000)
    counts = defaultdict(lambda: defaultdict(int))
    for name, (master, pins) in cells.items():
        if PHYSICAL.match(master) or master in arguments.macro:
            continue
        vt = next((value for suffix, value in VT.items() if master.endswith(suffix)), None)
        if vt is None:
            continue
        if REGISTER.match(master):
            group = unit_of(name)
        else:
            found = units(name, set())
            group = next(iter(found)) if len(found) == 1 else "(shared)" if found else "(clock and other)"
        counts[group][vt] += 1
        counts[group]["all"] += 1

    total = sum(entry["all"] for entry in counts.values())
    slvt = sum(entry["SLVT"] for entry in counts.values())
    print(f"{'unit':<40} {'cells':>7} {'SLVT':>6} {'share':>7}")
    for group in sorted(counts, key=lambda key: -counts[key]["all"]):
        entry = counts[group]
        print(f"{group:<40} {entry['all']:>7} {entry['SLVT']:>6} {100 * entry['SLVT'] / entry['all']:>6.1f}%")
    print(f"{'all':<40} {total:>7} {slvt:>6} {100 * slvt / total:>6.1f}%")


if __name__ == "__main__":
    main()
