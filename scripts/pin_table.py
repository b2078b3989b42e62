#!/usr/bin/env -S python3 -u
import argparse
import re
import sys
from pathlib import Path

SIDES = ("south", "north", "west", "east")

# Port edge of each partition in its own coordinates. Tiles 0 and 1 stand north of the
# spine unmirrored and tiles 2 and 3 are mirrored about x, and the seed stands south of
# it (specification, section "Floorplan"). Partitions route on M1 to M6.
PORT_EDGE = {"inverse_tile": "south", "seed_engine": "north"}
TOP_SIGNAL_LAYER = 6
SUPPLY_LAYER = "M6"

# The top routes signals up to M7 and has its supply pins on M9. Its table in the
# integration notes stands between these two comments, edges in the order of the data.
TOP_LEVEL_SIGNAL_LAYER = 7
TOP_SUPPLY_LAYER = "M9"
TOP_EDGES = ("west", "east", "north", "south")
TOP_BEGIN = ".. begin generated top pins"
TOP_END = ".. end generated top pins"

# DEF orientations as (mirror x, mirror y) of the placed box: FS is MX, FN is MY.
FLIPS = {"N": (False, False), "S": (True, True), "FS": (False, True), "FN": (True, False)}


def fail(message):
    sys.exit(f"pin table: {message}")


# SPECIFICATION
def list_table(text, title):
    match = re.search(rf"\.\. list-table:: {re.escape(title)}\n(.*?)(?:\n\S|\Z)", text, re.S)
    if not match:
        fail(f"the specification has no table '{title}'")
    rows = []
    for line in match.group(1).splitlines():
        cell = re.match(r"\s+(\*)?\s*- (.*)", line)
        if not cell:
            continue
        if cell.group(1):
            rows.append([])
        rows[-1].append(cell.group(2).strip())
    return rows[0], rows[1:]


def picoseconds(cell):
    number = re.match(r"([\d,.]+)( ps)?$", cell)
    if not number:
        fail(f"'{cell}' in the budget table is not a delay")
    return float(number.group(1).replace(",", ""))


# One rule a row: which directions it covers, the ports it leaves out, and its delays.
def read_budgets(spec_path):
    text = Path(spec_path).read_text()
    header, rows = list_table(text, "Port budgets of ``inverse_tile`` and ``seed_engine``")
    if [cell.lower() for cell in header[:2]] != ["ports", "clock"] or len(header) != 5:
        fail(f"unexpected columns in the budget table: {header}")
    rules = []
    for ports, clock, outside_max, outside_min, inside in rows:
        clock_name = re.match(r"``(\w+)``", clock)
        if not clock_name:
            fail(f"no clock in '{clock}'")
        for clause in ports.split(", "):
            kind = re.match(r"(inputs|outputs)( but (.*))?$", clause)
            if not kind:
                fail(f"can't read the ports '{clause}' of the budget table")
            rules.append({
                "direction": kind.group(1)[:-1].upper(),
                "except": re.findall(r"``(\w+)``", kind.group(3) or ""),
                "clock": clock_name.group(1),
                "modes": "scan" if "scan" in clock else "func and MBIST",
                "max": picoseconds(outside_max),
                "min": picoseconds(outside_min),
                "inside": picoseconds(inside),
            })
    return rules


def spec_clock_ports(spec_path):
    text = Path(spec_path).read_text()
    section = re.search(r"\nClocks, resets and crossings\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.S)
    if not section:
        fail("the specification has no section 'Clocks, resets and crossings'")
    return set(re.findall(r"\n   \* - ``\w+``\n     - ``(\w+)``", section.group(1)))


# DEF
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        fail(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not head:
            continue
        body = head.group(3)
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        use = re.search(r"\+ USE (\w+)", body)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
        shapes = re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if not place or not shapes:
            fail(f"{path}: pin {head.group(1)} is not placed")
        pins.append({
            "name": head.group(1),
            "direction": direction.group(1) if direction else "NONE",
            "use": use.group(1) if use else "SIGNAL",
            "origin": (int(place.group(1)), int(place.group(2))),
            "orientation": place.group(3),
            "shapes": [(layer, *map(int, box)) for layer, *box in shapes],
        })
    return {"design": design, "units": units, "die": die, "pins": pins, "text": text}


def components(layout, masters):
    found = {}
    for name, master, x, y, orientation in re.findall(
            r"\n\s+- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", layout["text"]):
        if master in masters:
            found[name] = (master, int(x) / layout["units"], int(y) / layout["units"], orientation)
    return found


def pin_box(pin, units):
    # Pin shapes in DEF are given for orientation N about the placement point.
    if pin["orientation"] != "N":
        fail(f"pin {pin['name']} has orientation {pin['orientation']}, which this script does not turn")
    x0, y0 = pin["origin"]
    layer, left, bottom, right, top = pin["shapes"][0]
    return layer, (x0 + left) / units, (y0 + bottom) / units, (x0 + right) / units, (y0 + top) / units


def side_of(box, die):
    _, left, bottom, right, top = box
    touching = []
    if abs(bottom - die[1]) < 1e-6:
        touching.append("south")
    if abs(top - die[3]) < 1e-6:
        touching.append("north")
    if abs(left - die[0]) < 1e-6:
        touching.append("west")
    if abs(right - die[2]) < 1e-6:
        touching.append("east")
    return touching[0] if len(touching) == 1 else None


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# Edge of the placed box that the partition's own edge lands on.
def placed_edge(edge, orientation):
    mirror_x, mirror_y = FLIPS[orientation]
    swap = {"south": "north", "north": "south", "west": "east", "east": "west"}
    if edge in ("south", "north") and mirror_y:
        return swap[edge]
    if edge in ("west", "east") and mirror_x:
        return swap[edge]
    return edge


# CHECKS
def check_partition(level, layout, rules, clocks):
    problems = []
    rows = []
    supplies = []
    expected = PORT_EDGE.get(level)
    if expected is None:
        problems.append(f"no port edge is known for {level}")
    die = layout["die"]
    for pin in sorted(layout["pins"], key=lambda pin: pin["name"]):
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            if layers != [SUPPLY_LAYER]:
                problems.append(f"supply pin {pin['name']} on {', '.join(layers)}, not {SUPPLY_LAYER}")
            supplies.append((pin["name"], pin["use"].lower(), ", ".join(layers), len(pin["shapes"])))
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"{pin['name']} has {len(pin['shapes'])} shapes")
        box = pin_box(pin, layout["units"])
        side = side_of(box, die)
        if side is None:
            problems.append(f"{pin['name']} does not lie on exactly one edge of the die")
        elif side != expected:
            problems.append(f"{pin['name']} is on the {side} side, and the port edge of {level} is {expected}")
        number = layer_number(box[0])
        if number is None or number > TOP_SIGNAL_LAYER:
            problems.append(f"{pin['name']} is on {box[0]}, above M{TOP_SIGNAL_LAYER}")
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        if bus in clocks and pin["direction"] == "INPUT":
            budgets = "clock"
        else:
            budgets = {rule["clock"]: rule for rule in rules
                       if rule["direction"] == pin["direction"] and bus not in rule["except"]}
            if not budgets:
                problems.append(f"{pin['name']} ({pin['direction'].lower()}) has no budget")
        rows.append({
            "name": pin["name"], "direction": pin["direction"].lower(), "side": side or "none",
            "layer": box[0], "x": (box[1] + box[3]) / 2, "y": (box[2] + box[4]) / 2, "budgets": budgets,
        })
    rows.sort(key=lambda row: (row["side"], row["x"] if row["side"] in ("south", "north") else row["y"], row["name"]))
    names = {}
    for row in rows:
        names.setdefault((row["layer"], round(row["x"], 3), round(row["y"], 3)), []).append(row["name"])
    for place, sharing in names.items():
        if len(sharing) > 1:
            problems.append(f"{', '.join(sharing)} share the position {place[1]}, {place[2]} on {place[0]}")
    return rows, supplies, problems


def check_placements(level, top, masters):
    problems = []
    blocks = components(top, masters)
    placed = {name: entry for name, entry in blocks.items() if entry[0] == level}
    if not placed:
        return [], [f"the top places no instance of {level}"]

    # The spine is the gap between the partitions north and south of the die's middle.
    middle = (top["die"][1] + top["die"][3]) / 2
    south = [entry for entry in blocks.values() if entry[2] <= middle]
    north = [entry for entry in blocks.values() if entry[2] > middle]
    if not north or not south:
        return [], ["the top has no partitions on both sides of the spine"]
    spine_bottom = max(entry[2] + masters[entry[0]][1] for entry in south)
    spine_top = min(entry[2] for entry in north)
    if spine_top <= spine_bottom:
        problems.append("the partitions leave no spine between them")

    rows = []
    for name, (master, x, y, orientation) in sorted(placed.items()):
        edge = placed_edge(PORT_EDGE[level], orientation)
        wanted = "north" if y < spine_bottom else "south"
        if edge != wanted:
            problems.append(f"{name} ({orientation}) turns its port edge {edge}, away from the spine")
        rows.append((name, x, y, orientation, edge))
    return rows, problems


# TABLE
def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def budget_cell(budgets, clock):
    if budgets == "clock":
        return "clock"
    rule = budgets.get(clock)
    if rule is None:
        return "none"
    return f"{rule['max']:,g} / {rule['min']:,g} / {rule['inside']:,g}"


def partition_table(level, def_path, spec_path, layout, rows, supplies, placements, rules):
    clocks = list(dict.fromkeys(rule["clock"] for rule in rules))
    die = layout["die"]
    per_side = {}
    for row in rows:
        per_side.setdefault((row["side"], row["layer"]), []).append(row)
    lines = [
        f".. Generated by scripts/pin_table.py (make pin-tables) from {def_path} and the budget table",
        f'   of {spec_path}, section "Partition budgets". Do not edit.',
        "",
        f"Pins of {level}",
        "=" * len(f"Pins of {level}"),
        "",
        f"The die of ``{level}`` is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. "
        f"Positions are pin centres in the partition's own coordinates, in um.",
        "",
    ]
    for (side, layer), group in sorted(per_side.items()):
        along = sorted(row["x"] if side in ("south", "north") else row["y"] for row in group)
        lines.append(f"- {len(group)} signal pins on the {side} edge on {layer}, from {along[0]:.3f} to {along[-1]:.3f} um.")
    for name, use, layers, count in supplies:
        lines.append(f"- ``{name}`` ({use}) is a pin of {count} stripes on {layers} across the block.")
    lines += ["", "Placements in the top", "---------------------", ""]
    lines += simple_table(["Instance", "x (um)", "y (um)", "Orientation", "Port edge in the top"],
                          [(name, f"{x:.3f}", f"{y:.3f}", orientation, edge)
                           for name, x, y, orientation, edge in placements])
    lines += [
        "",
        "Pins",
        "----",
        "",
        "Each budget gives the delay outside the partition, maximum then minimum, and the time left inside it,",
        "in ps from the mean clock arrival at the partition's registers. "
        + " ".join(f"The ``{clock}`` budget holds in the {next(rule['modes'] for rule in rules if rule['clock'] == clock)}"
                   " modes." for clock in clocks),
        "Pins are listed in their order along the edge.",
        "",
    ]
    header = ["Pin", "Direction", "Side", "Layer", "x", "y"] + [f"{clock} budget" for clock in clocks]
    table_rows = [(f"``{row['name']}``", row["direction"], row["side"], row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}",
                   *[budget_cell(row["budgets"], clock) for clock in clocks]) for row in rows]
    lines += simple_table(header, table_rows)
    return "\n".join(lines) + "\n"


# TOP
def check_top(layout, clocks):
    problems = []
    groups = {}
    supplies = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            if layers != [TOP_SUPPLY_LAYER]:
                problems.append(f"supply pin {pin['name']} on {', '.join(layers)}, not {TOP_SUPPLY_LAYER}")
            supplies.append((pin["name"], layers, *stripes(pin, layout["units"])))
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"{pin['name']} has {len(pin['shapes'])} shapes")
        box = pin_box(pin, layout["units"])
        side = side_of(box, layout["die"])
        if side is None:
            problems.append(f"{pin['name']} does not lie on exactly one edge of the die")
            continue
        number = layer_number(box[0])
        if number is None or number > TOP_LEVEL_SIGNAL_LAYER:
            problems.append(f"{pin['name']} is on {box[0]}, above M{TOP_LEVEL_SIGNAL_LAYER}")
        along = (box[1] + box[3]) / 2 if side in ("south", "north") else (box[2] + box[4]) / 2
        groups.setdefault((side, box[0]), []).append((pin["name"], along))
    families = {}
    for (side, layer), pins in groups.items():
        for name, _ in pins:
            families.setdefault(name.split("_")[0], set()).add((side, layer))
    for family, places in sorted(families.items()):
        if len(places) > 1:
            problems.append(f"the ports {family}_* lie on {', '.join(f'{side} {layer}' for side, layer in sorted(places))}")
    rows = []
    for (side, layer), pins in sorted(groups.items(), key=lambda item: (TOP_EDGES.index(item[0][0]), item[0][1])):
        positions = sorted(along for _, along in pins)
        if len(set(round(along, 3) for along in positions)) != len(positions):
            problems.append(f"two pins share a position on the {side} edge on {layer}")
        rows.append((side, layer, port_families([name for name, _ in pins], clocks), len(pins),
                     f"{'x' if side in ('south', 'north') else 'y'} {positions[0]:.3f} to {positions[-1]:.3f}"))
    return rows, supplies, problems


# Ports named by their prefix, with the clocks and active-low resets among them. A prefix
# of one or two ports names them all.
def port_families(names, clocks):
    families = {}
    for name in names:
        families.setdefault(name.split("_")[0], set()).add(re.sub(r"\[\d+\]$", "", name))
    cells = []
    for family, members in sorted(families.items()):
        if len(members) <= 2:
            cells += [f"``{member}``" for member in sorted(members)]
            continue
        inside = sorted(member for member in members if member in clocks or member.endswith("_rst_n"))
        cells.append(f"``{family}_*``" + (f" ({' and '.join(f'``{member}``' for member in inside)} included)"
                                             if inside else ""))
    return ", ".join(cells)


# Width of each stripe of a supply pin and the pitch between them.
def stripes(pin, units):
    spans = []
    for _, left, bottom, right, top in pin["shapes"]:
        upright = top - bottom > right - left
        spans.append(((left + right) / 2 if upright else (bottom + top) / 2,
                      (right - left if upright else top - bottom)))
    centres = sorted(centre for centre, _ in spans)
    pitches = sorted({round((later - earlier) / units, 3) for earlier, later in zip(centres, centres[1:])})
    widths = sorted({round(width / units, 3) for _, width in spans})
    return len(spans), widths, pitches


def value_range(values):
    return f"{values[0]:g}" if len(values) == 1 else f"{values[0]:g} to {values[-1]:g}"


def top_section(def_path, layout, rows, supplies):
    design = layout["design"]
    lines = [
        f"{TOP_BEGIN}: scripts/pin_table.py (make pin-tables) writes the table and the paragraph below",
        f"   from {def_path}. Do not edit them.",
        "",
        f".. list-table:: Signal pins of ``{design}`` (``{def_path}``)",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Layer",
        "     - Ports",
        "     - Pins",
        "     - Span along the edge (um)",
    ]
    for side, layer, ports, count, span in rows:
        lines += [f"   * - {side}", f"     - {layer}", f"     - {ports}", f"     - {count}", f"     - {span}"]
    layers = sorted({layer for _, found, *_ in supplies for layer in found})
    names = " and ".join(f"``{name}``" for name, *_ in supplies)
    counts = " and ".join(f"{count}{' stripes' if number == 0 else ''} of ``{name}``"
                          for number, (name, _, count, _, _) in enumerate(supplies))
    widths = sorted({width for *_, values, _ in supplies for width in values})
    pitches = sorted({pitch for *_, values in supplies for pitch in values})
    lines += [
        "",
        f"The supply pins {names} are on {', '.join(layers)}, {counts}, "
        f"each {value_range(widths)} um wide at a pitch of {value_range(pitches)} um for its net.",
        "",
        TOP_END,
    ]
    return "\n".join(lines)


def with_top_section(document, section):
    text = Path(document).read_text()
    begin = text.find(TOP_BEGIN)
    end = text.find(TOP_END)
    if begin < 0 or end < begin:
        fail(f"{document} has no lines '{TOP_BEGIN}' and '{TOP_END}' in that order")
    return text[:begin] + section + text[end + len(TOP_END):]


# Each file is written only where its text changes. With compare, a change fails.
def write_output(path, text, changed):
    path = Path(path)
    if path.is_file() and path.read_text() == text:
        print(f"    {path} unchanged")
        return
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"    {path} rewritten")
    changed.append(str(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--partition", action="append", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--out", required=True, help="folder of the tables")
    parser.add_argument("--integration", help="document that holds the top's table between its markers")
    parser.add_argument("--compare", action="store_true", help="fail where a table differs from the file")
    arguments = parser.parse_args()

    rules = read_budgets(arguments.spec)
    clocks = spec_clock_ports(arguments.spec)
    top = read_def(arguments.top)
    layouts = {}
    for entry in arguments.partition:
        level, _, path = entry.partition("=")
        if not Path(path).is_file():
            fail(f"no DEF {path} for {level}")
        layouts[level] = (path, read_def(path))
    masters = {level: (layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1])
               for level, (_, layout) in layouts.items()}

    failed = False
    changed = []
    for level, (path, layout) in layouts.items():
        if layout["design"] != level:
            fail(f"{path} holds {layout['design']}, not {level}")
        rows, supplies, problems = check_partition(level, layout, rules, clocks)
        placements, placement_problems = check_placements(level, top, masters)
        problems += placement_problems
        print(f"pin table of {level}: {len(rows)} signal pins, {len(supplies)} supply pins, "
              f"{len(placements)} placements, {len(problems)} problems")
        report(problems)
        write_output(Path(arguments.out) / f"{level}.rst",
                     partition_table(level, path, arguments.spec, layout, rows, supplies, placements, rules), changed)
        failed = failed or bool(problems)

    if arguments.integration:
        rows, supplies, problems = check_top(top, clocks)
        print(f"pin table of {top['design']}: {sum(row[3] for row in rows)} signal pins on {len(rows)} edges, "
              f"{len(supplies)} supply pins, {len(problems)} problems")
        report(problems)
        write_output(arguments.integration,
                     with_top_section(arguments.integration, top_section(arguments.top, top, rows, supplies)), changed)
        failed = failed or bool(problems)

    if arguments.compare and changed:
        print(f"pin table: differs from the layout: {', '.join(changed)}")
        failed = True
    sys.exit(1 if failed else 0)


def report(problems):
    for problem in problems[:20]:
        print(f"    {problem}")
    if len(problems) > 20:
        print(f"    and {len(problems) - 20} more")


if __name__ == "__main__":
    main()
