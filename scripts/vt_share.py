#!/usr/bin/env -S python3 -u
import argparse
import re
import sys
from pathlib import Path

VT_SUFFIXES = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        definitions = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                definitions = False
            elif definitions:
                continue
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    for name, master in masters.items():
        if master["class"] is None or master["area"] is None:
            sys.exit(f"LEF entry {name} has no CLASS or SIZE")
    return masters


def verilog_instances(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            instances.append(match.group(1))
    if not instances:
        sys.exit(f"{path}: no instance found")
    return instances


def def_instances(path):
    instances = []
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[:1] == ["-"]:
            if len(words) < 3:
                sys.exit(f"{path}: unparsed component line: {line.strip()}")
            instances.append(words[2])
    if not instances:
        sys.exit(f"{path}: no COMPONENTS found")
    return instances


def share(level, path, masters, blocks):
    instances = def_instances(path) if path.endswith(".def") else verilog_instances(path)
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    areas = {"LVT": 0.0, "RVT": 0.0, "SLVT": 0.0}
    skipped = {"macros": 0, "partitions": 0, "physical": 0}
    unknown = set()
    for master in instances:
        if master in blocks:
            skipped["partitions"] += 1
            continue
        entry = masters.get(master)
        if entry is None:
            unknown.add(master)
            continue
        if entry["class"].startswith("BLOCK"):
            skipped["macros"] += 1
            continue
        if entry["class"] in ("CORE SPACER", "CORE WELLTAP"):
            skipped["physical"] += 1
            continue
        flavour = next((vt for suffix, vt in VT_SUFFIXES.items() if master.endswith(suffix)), None)
        if flavour is None:
            unknown.add(master)
            continue
        counts[flavour] += 1
        areas[flavour] += entry["area"]
    if unknown:
        sys.exit(f"{level}: masters that are no kit cell, macro or partition: {', '.join(sorted(unknown)[:10])}")
    cells = sum(counts.values())
    area = sum(areas.values())
    if cells == 0:
        sys.exit(f"{level}: no standard cell in {path}")
    return {"level": level, "path": path, "cells": cells, "slvt_cells": counts["SLVT"],
            "cell_share": counts["SLVT"] / cells, "area": area, "slvt_area": areas["SLVT"],
            "area_share": areas["SLVT"] / area, "counts": counts, "skipped": skipped}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cap", type=float, required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST")
    arguments = parser.parse_args()

    for path in arguments.lef:
        if not Path(path).is_file():
            sys.exit(f"missing LEF {path}")
    masters = read_lefs(arguments.lef)

    results = []
    for item in arguments.levels:
        level, _, path = item.partition("=")
        if not path or not Path(path).is_file():
            sys.exit(f"missing netlist for {level}: {path or '(none given)'}")
        results.append(share(level, path, masters, set(arguments.block)))

    # REPORT
    print(f"SLVT cap {100 * arguments.cap:.0f}% of the standard cells, by count and by area")
    print(f"{'level':<16} {'cells':>7} {'LVT':>6} {'RVT':>6} {'SLVT':>6} {'share':>7} {'area um2':>9} {'SLVT um2':>9} {'share':>7}  netlist")
    failed = []
    for result in results:
        counts = result["counts"]
        print(f"{result['level']:<16} {result['cells']:>7} {counts['LVT']:>6} {counts['RVT']:>6} {counts['SLVT']:>6} "
              f"{100 * result['cell_share']:>6.2f}% {result['area']:>9.1f} {result['slvt_area']:>9.1f} "
              f"{100 * result['area_share']:>6.2f}%  {result['path']}")
        skipped = result["skipped"]
        print(f"{'':<16} not counted: {skipped['macros']} macros, {skipped['partitions']} partitions, "
              f"{skipped['physical']} taps, fillers and decaps")
        if result["cell_share"] > arguments.cap or result["area_share"] > arguments.cap:
            failed.append(result["level"])
    if failed:
        print(f"VT-SHARE FAIL: SLVT above the cap in {', '.join(failed)}")
        sys.exit(1)
    print("VT-SHARE PASS")


if __name__ == "__main__":
    main()
