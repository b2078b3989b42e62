#!/usr/bin/env python3

import argparse
import gzip
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)|^fakeram")
GROUP_CELL = re.compile(r"^spare_(\d+)_(\d+|tie_low|tie_high)$")
TIE_NET = re.compile(r"^spare_\d+_(low|high)$")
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


def read_pins(paths):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[1] == "INPUT":
                    inputs[macro].add(pin)
    if not outputs:
        raise MapError("no output pins in the LEF files")
    return outputs, inputs


def liberty_cell(text, master):
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)", text)
    if not start:
        return None
    end = re.compile(r"\bcell\s*\(").search(text, start.end())
    return text[start.end():end.start() if end else len(text)]


# A flop's output function names its state variable, which is shown as the next state at its clock.
def read_functions(paths, masters):
    functions = {}
    for path in paths:
        missing = [master for master in masters if master not in functions]
        if not missing:
            break
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for master in missing:
            body = liberty_cell(text, master)
            if body is None:
                continue
            states = {}
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
            if flop:
                state, inverse, group = flop.groups()
                next_state = re.search(r'next_state\s*:\s*"([^"]*)"', group)
                clock = re.search(r'clocked_on\s*:\s*"([^"]*)"', group)
                if not next_state or not clock:
                    raise MapError(f"{path}: {master} has a flop without next_state or clocked_on")
                states[state] = f"{next_state.group(1)} at {clock.group(1)}"
                states[inverse] = f"!({next_state.group(1)}) at {clock.group(1)}"
            pins = {}
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
                following = body[match.end():match.end() + 4000]
                function = re.match(r'[^}]*?\bfunction\s*:\s*"([^"]*)"', following, re.S)
                direction = re.match(r"[^}]*?\bdirection\s*:\s*(\w+)", following, re.S)
                if function and direction and direction.group(1) == "output":
                    expression = function.group(1).strip()
                    pins[match.group(1)] = states.get(expression, expression)
            if not pins:
                raise MapError(f"{path}: {master} has no output function")
            functions[master] = pins
    missing = [master for master in masters if master not in functions]
    if missing:
        raise MapError(f"no Liberty function for {', '.join(sorted(missing))}")
    return functions


def read_labels(path):
    labels = {}
    for line in Path(path).read_text().splitlines():
        match = GROUP_LINE.match(line)
        if match:
            labels[int(match.group(1))] = match.group(2)
    if not labels:
        raise MapError(f"{path}: no spare group lines")
    return labels


def level_map(level, def_path, log_path, mix, blocks, outputs, inputs, changed):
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
    used = []
    free = {}
    for index in sorted(groups):
        members = groups[index]
        masters = Counter(master for slot, (master, _, _) in members.items() if not slot.startswith("tie"))
        if masters != Counter(mix):
            problems.append(f"spare_{index} holds {sorted(masters.elements())}")
        if "tie_low" not in members or "tie_high" not in members:
            problems.append(f"spare_{index} lacks a tie cell")
        tie_nets = {f"spare_{index}_low", f"spare_{index}_high"}
        free[index] = []
        for slot in sorted(members, key=lambda slot: (slot.startswith("tie"), int(slot) if slot.isdigit() else 0)):
            name = f"spare_{index}_{slot}"
            connected = pins.get(name, [])
            master = members[slot][0]
            if master not in outputs:
                problems.append(f"{name}: no LEF for {master}")
            if slot.startswith("tie"):
                for pin, net in connected:
                    if net not in tie_nets:
                        problems.append(f"{name}/{pin} is on {net}, not on a tie net of its group")
                continue
            if not connected:
                problems.append(f"{name} has no input tied")
            wired = [(pin, net) for pin, net in connected if pin in outputs.get(master, ())]
            moved = [(pin, net) for pin, net in connected if pin not in outputs.get(master, ()) and net not in tie_nets]
            if not changed:
                for pin, net in wired:
                    problems.append(f"{name}/{pin} is an output on {net}")
                for pin, net in moved:
                    problems.append(f"{name}/{pin} is on {net}, not on a tie net of its group")
            if not changed or not (wired or moved):
                free[index].append((name, master))
                continue
            for pin, net in wired:
                if TIE_NET.match(net):
                    problems.append(f"{name}/{pin} drives the tie net {net}")
            open_pins = sorted(inputs.get(master, set()) - {pin for pin, _ in connected})
            for pin in open_pins:
                problems.append(f"{name}/{pin} is a used spare's open input")
            used.append((name, master, sorted(connected), sorted(wired), tie_nets))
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
    return rows, reach, len(logic), used, free, problems


def short(master):
    return master.split("_ASAP7")[0]


def input_text(connected, wired, tie_nets, group):
    words = []
    for pin, net in connected:
        if (pin, net) in wired:
            continue
        if net == f"spare_{group}_low":
            words.append(f"{pin} low")
        elif net == f"spare_{group}_high":
            words.append(f"{pin} high")
        else:
            words.append(f"{pin} ``{net}``")
    return ", ".join(words)


def write_map(out, levels, mix, functions):
    lines = [
        "Spare cell map",
        "==============",
        "",
        ".. Generated by scripts/spare_map.py (make spare-map) from "
        + ", ".join(f"{source} ({level})" for level, (source, *_) in levels.items()) + ".",
        "",
        "Every level carries groups of spare cells for a later change in the metal layers. "
        "A group holds the cells below, placed with every input tied to the group's own TIELO or TIEHI "
        "cell and every output open. The groups beside the control logic are placed at the "
        "registers of the named set, and the grid groups at the logic cell that stood farthest "
        "from every group so far. Positions are the mean of the group's cells after legalization.",
        "",
    ]
    changed_levels = [level for level, entry in levels.items() if entry[6]]
    if changed_levels:
        lines += [
            "A level that a metal-only change has touched is mapped from the DEF after the change "
            f"({', '.join(changed_levels)}). There a spare counts as used once an input has left its "
            "group's tie nets or an output is wired, and the used cells are listed with the nets they "
            "now read and drive. Inputs still on a tie net are named low or high.",
            "",
        ]
    lines += [
        ".. list-table:: Cells of one group",
        "   :header-rows: 1",
        "",
        "   * - Cell",
        "     - Count",
    ]
    for master, count in sorted(Counter(mix).items()):
        lines += [f"   * - ``{master}``", f"     - {count}"]
    lines += ["   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``", "     - 1 each", ""]

    for level, (source, rows, reach, logic_count, limit, (used, free), changed) in levels.items():
        spare_count = sum(row[4] for row in rows)
        lines += [
            level,
            "-" * len(level),
            "",
            f"{len(rows)} groups, {spare_count} cells against {logic_count} logic cells "
            f"({100.0 * spare_count / logic_count:.2f}%). The farthest logic cell stands "
            f"{reach:.1f} um from a group's centre, against {limit:.1f} um.",
            "",
        ]
        if changed:
            used_groups = sorted({int(GROUP_CELL.match(entry[0]).group(1)) for entry in used})
            free_count = sum(len(cells) for cells in free.values())
            names = [f"``spare_{index}``" for index in used_groups]
            where = " and ".join(filter(None, [", ".join(names[:-1]), names[-1]])) if names else "no group"
            lines += [f"{len(used)} spare cells are used, in {where}, and {free_count} are free.", ""]
        lines += [
            f".. list-table:: Spare groups of {level}",
            "   :header-rows: 1",
            "",
            "   * - Group",
            "     - Placed for",
            "     - x (um)",
            "     - y (um)",
            "     - Farthest cell from the centre (um)",
        ]
        if changed:
            lines += ["     - Used", "     - Free"]
        for index, label, centre, spread, _ in rows:
            lines += [f"   * - ``spare_{index}``", f"     - {label}", f"     - {centre[0]:.1f}",
                      f"     - {centre[1]:.1f}", f"     - {spread:.1f}"]
            if changed:
                count = sum(1 for entry in used if entry[0].startswith(f"spare_{index}_"))
                lines += [f"     - {count}", f"     - {len(free[index])}"]
        lines.append("")
        if not changed:
            continue

        if used:
            lines += [
                f".. list-table:: Used spare cells of {level}",
                "   :header-rows: 1",
                "",
                "   * - Cell",
                "     - Type",
                "     - Function",
                "     - Inputs",
                "     - Output drives",
            ]
            for name, master, connected, wired, tie_nets in used:
                group = int(GROUP_CELL.match(name).group(1))
                wired_pins = {pin for pin, _ in wired}
                shown = [pin for pin in sorted(functions[master]) if pin in wired_pins] or sorted(functions[master])
                function = ", ".join(f"{pin} = {functions[master][pin]}" for pin in shown)
                drives = ", ".join(f"{pin} ``{net}``" for pin, net in wired) or "open"
                lines += [f"   * - ``{name}``", f"     - ``{short(master)}``", f"     - ``{function}``",
                          f"     - {input_text(connected, wired, tie_nets, group)}", f"     - {drives}"]
            lines.append("")

        lines += [
            f".. list-table:: Free spare cells of {level}",
            "   :header-rows: 1",
            "",
            "   * - Group",
            "     - Free cells",
        ]
        for index in sorted(free):
            cells = ", ".join(f"{name.rsplit('_', 1)[1]} {short(master)}" for name, master in free[index])
            lines += [f"   * - ``spare_{index}``", f"     - {cells or 'none'}"]
        lines += ["", "Free cells are named by their index in the group (``spare_GROUP_INDEX``).", ""]
    Path(out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--level", action="append", required=True, help="LEVEL=DEF,PLACE_LOG")
    parser.add_argument("--changed", action="append", default=[],
                        help="a level whose spares a metal-only change may use")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        mix, reach_limits = read_settings(args.settings)
        outputs, inputs = read_pins(args.lef)
        levels = {}
        failed = False
        for entry in args.level:
            level, paths = entry.split("=", 1)
            def_path, log_path = paths.split(",", 1)
            changed = level in args.changed
            rows, reach, logic_count, used, free, problems = level_map(
                level, def_path, log_path, mix, set(args.block), outputs, inputs, changed)
            if level not in reach_limits:
                problems.append("no spare_reach_um in the settings")
            elif reach > reach_limits[level]:
                problems.append(f"a logic cell stands {reach:.1f} um from a group, over {reach_limits[level]:.1f} um")
            if not rows:
                problems.append("no spare group")
            for problem in problems:
                print(f"    {level}: {problem}")
            failed = failed or bool(problems)
            summary = f"spare map: {level} {len(rows)} groups, {sum(row[4] for row in rows)} cells, reach {reach:.1f} um"
            if changed:
                summary += f", {len(used)} used: {' '.join(entry[0] for entry in used) or 'none'}"
            print(summary)
            levels[level] = (def_path, rows, reach, logic_count, reach_limits.get(level, 0.0), (used, free), changed)
        used_masters = {entry[1] for level in levels.values() for entry in level[5][0]}
        if used_masters and not args.liberty:
            raise MapError("used spares need --liberty for their functions")
        functions = read_functions(args.liberty, used_masters) if used_masters else {}
    except (MapError, OSError) as error:
        print(f"spare map: {error}")
        return 1
    if failed:
        print("spare map: FAIL")
        return 1
    write_map(args.out, levels, mix, functions)
    print(f"spare map: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
