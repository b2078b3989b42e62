#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)|^fakeram")
GROUP_CELL = re.compile(r"^spare_(\d+)_(\d+|tie_low|tie_high)$")
GROUP_LINE = re.compile(r"^spare group spare_(\d+) \((\w+)\) at ")


class MapError(Exception):
    pass


def read_settings(path):
    text = Path(path).read_text()
    cells = re.search(r"^set spare_cells \{([^}]*)\}", text, re.M)
    if not cells:
        raise MapError(f"{path}: no spare_cells")
    reach = {level: float(value) for level, value in
             re.findall(r"^set spare_reach_um\((\w+)\) ([0-9.]+)", text, re.M)}
    return cells.group(1).split(), reach


def read_def(path, blocks):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise MapError(f"{path}: no UNITS")
    scale = float(units.group(1))

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise MapError(f"{path}: no COMPONENTS or NETS section")

    cells = {}
    for record in components.group(1).split(";"):
        record = record.strip()
        if not record:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         record, re.S)
        if not match:
            raise MapError(f"{path}: unplaced or unread component: {record[:80]}")
        name, master, x, y = match.groups()
        cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)

    pins = defaultdict(list)
    for record in nets.group(1).split(";"):
        record = record.strip()
        if not record:
            continue
        net = record.split()[1]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0]):
            pins[instance.replace("\\", "")].append((pin, net))
    logic = [(x, y) for name, (master, x, y) in cells.items()
             if not NOT_LOGIC.search(master) and master not in blocks and not name.startswith("spare_")]
    return cells, pins, logic


def read_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                outputs[macro].add(pin)
    if not outputs:
        raise MapError("no output pins in the LEF files")
    return outputs


def read_labels(path):
    labels = {}
    for line in Path(path).read_text().splitlines():
        match = GROUP_LINE.match(line)
        if match:
            labels[int(match.group(1))] = match.group(2)
    if not labels:
        raise MapError(f"{path}: no spare group lines")
    return labels


def level_map(level, def_path, log_path, mix, blocks, outputs):
    cells, pins, logic = read_def(def_path, blocks)
    labels = read_labels(log_path)
    problems = []

    groups = defaultdict(dict)
    for name, (master, x, y) in cells.items():
        match = GROUP_CELL.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = (master, x, y)
    if sorted(groups) != sorted(labels):
        problems.append(f"groups in the DEF {sorted(groups)} differ from the log {sorted(labels)}")

    rows = []
    for index in sorted(groups):
        members = groups[index]
        masters = Counter(master for slot, (master, _, _) in members.items() if not slot.startswith("tie"))
        if masters != Counter(mix):
            problems.append(f"spare_{index} holds {sorted(masters.elements())}")
        if "tie_low" not in members or "tie_high" not in members:
            problems.append(f"spare_{index} lacks a tie cell")
        tie_nets = {f"spare_{index}_low", f"spare_{index}_high"}
        for slot in members:
            name = f"spare_{index}_{slot}"
            connected = pins.get(name, [])
            if not slot.startswith("tie") and not connected:
                problems.append(f"{name} has no input tied")
            master = members[slot][0]
            if master not in outputs:
                problems.append(f"{name}: no LEF for {master}")
            for pin, net in connected:
                if pin in outputs.get(master, ()) and not slot.startswith("tie"):
                    problems.append(f"{name}/{pin} is an output on {net}")
                elif net not in tie_nets:
                    problems.append(f"{name}/{pin} is on {net}, not on a tie net of its group")
        for net in tie_nets:
            for instance, entries in pins.items():
                if any(net == entry[1] for entry in entries) and not instance.startswith(f"spare_{index}_"):
                    problems.append(f"{net} reaches {instance}")
        xs = [x for _, x, _ in members.values()]
        ys = [y for _, _, y in members.values()]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        spread = max(math.hypot(x - centre[0], y - centre[1]) for x, y in zip(xs, ys))
        rows.append((index, labels.get(index, "?"), centre, spread, len(members)))

    reach = 0.0
    for x, y in logic:
        reach = max(reach, min(math.hypot(x - row[2][0], y - row[2][1]) for row in rows))
    return rows, reach, len(logic), problems


def write_map(out, levels, mix):
    lines = [
        "Spare cell map",
        "==============",
        "",
        ".. Generated by scripts/spare_map.py (make spare-map) from the final DEF of each level.",
        "",
        "Every level carries groups of spare cells for a later change in the metal layers. "
        "A group holds the cells below, with every input tied to the group's own TIELO or TIEHI "
        "cell and every output open. The groups beside the control logic are placed at the "
        "registers of the named set, and the grid groups at the logic cell that stood farthest "
        "from every group so far. Positions are the mean of the group's cells after legalization.",
        "",
        ".. list-table:: Cells of one group",
        "   :header-rows: 1",
        "",
        "   * - Cell",
        "     - Count",
    ]
    for master, count in sorted(Counter(mix).items()):
        lines += [f"   * - ``{master}``", f"     - {count}"]
    lines += ["   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``", "     - 1 each", ""]

    for level, (rows, reach, logic_count, limit) in levels.items():
        spare_count = sum(row[4] for row in rows)
        lines += [
            level,
            "-" * len(level),
            "",
            f"{len(rows)} groups, {spare_count} cells against {logic_count} logic cells "
            f"({100.0 * spare_count / logic_count:.2f}%). The farthest logic cell stands "
            f"{reach:.1f} um from a group's centre, against {limit:.1f} um.",
            "",
            f".. list-table:: Spare groups of {level}",
            "   :header-rows: 1",
            "",
            "   * - Group",
            "     - Placed for",
            "     - x (um)",
            "     - y (um)",
            "     - Farthest cell from the centre (um)",
        ]
        for index, label, centre, spread, _ in rows:
            lines += [f"   * - ``spare_{index}``", f"     - {label}", f"     - {centre[0]:.1f}",
                      f"     - {centre[1]:.1f}", f"     - {spread:.1f}"]
        lines.append("")
    Path(out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--level", action="append", required=True, help="LEVEL=DEF,PLACE_LOG")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        mix, reach_limits = read_settings(args.settings)
        outputs = read_outputs(args.lef)
        levels = {}
        failed = False
        for entry in args.level:
            level, paths = entry.split("=", 1)
            def_path, log_path = paths.split(",", 1)
            rows, reach, logic_count, problems = level_map(level, def_path, log_path, mix, set(args.block), outputs)
            if level not in reach_limits:
                problems.append("no spare_reach_um in the settings")
            elif reach > reach_limits[level]:
                problems.append(f"a logic cell stands {reach:.1f} um from a group, over {reach_limits[level]:.1f} um")
            if not rows:
                problems.append("no spare group")
            for problem in problems:
                print(f"    {level}: {problem}")
            failed = failed or bool(problems)
            print(f"spare map: {level} {len(rows)} groups, {sum(row[4] for row in rows)} cells, reach {reach:.1f} um")
            levels[level] = (rows, reach, logic_count, reach_limits.get(level, 0.0))
    except (MapError, OSError) as error:
        print(f"spare map: {error}")
        return 1
    if failed:
        print("spare map: FAIL")
        return 1
    write_map(args.out, levels, mix)
    print(f"spare map: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
