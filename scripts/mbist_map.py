#!/usr/bin/env -S python3 -u
import argparse
import re
import sys
from pathlib import Path

RESULT_REGISTER = "MBIST_RESULT"
RESULT_ADDRESS = "0x010"

# DEF orientation as flips of x and y, and the names that the floorplan uses for them.
FLIPS = {"N": (False, False), "S": (True, True), "FN": (True, False), "FS": (False, True)}
NAMES = {(False, False): "R0", (True, True): "R180", (True, False): "MY", (False, True): "MX"}


def fail(message):
    sys.exit(f"mbist map: {message}")


# RTL
def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            modules[name] = body
    return modules


def instances(body, modules):
    found = []
    for module, name, ports in re.findall(r"\b(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(\s*(\..*?)\);", body, re.S):
        if module in modules or module.startswith("fakeram"):
            connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", ports))
            found.append((module, name, connections))
    return found


def localparams(body):
    return {name: int(value) for name, value in re.findall(r"localparam\s+(?:\[[^]]*\]\s*)?(\w+)\s*=\s*(\d+)\s*;", body)}


def port_width(body, port):
    match = re.search(rf"\b(?:input|output)\s+(?:reg\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?{port}\b", body)
    if not match:
        return None
    return abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1


# Whole-vector copies (assign a = b, a <= b) from source to the named target.
def follows(body, source, target):
    copies = {}
    for left, right in re.findall(r"(?:assign\s+)?\b(\w+)\s*<?=\s*(\w+)\s*;", body):
        copies.setdefault(right, set()).add(left)
    seen = {source}
    frontier = [source]
    while frontier:
        name = frontier.pop()
        if name == target:
            return True
        for left in copies.get(name, ()):
            if left not in seen:
                seen.add(left)
                frontier.append(left)
    return False


# Wrapper modules hold one macro and drive their own bist_fail.
def wrappers(modules):
    found = {}
    for name, body in modules.items():
        macros = [(module, instance) for module, instance, _ in instances(body, modules) if module.startswith("fakeram")]
        if len(macros) == 1 and port_width(body, "bist_fail") == 1:
            found[name] = macros[0]
    return found


# Bit of the partition's bist_fail that each collar drives.
def partition_bits(level, modules, wrapped):
    body = modules[level]
    constants = localparams(body)
    bits = {}
    for module, instance, connections in instances(body, modules):
        if module not in wrapped:
            continue
        match = re.fullmatch(r"(\w+)\s*\[\s*(\w+)\s*\]", connections.get("bist_fail", ""))
        if not match:
            fail(f"{level}.{instance}: bist_fail is tied to '{connections.get('bist_fail')}', not a vector bit")
        vector, index = match.groups()
        index = int(index) if index.isdigit() else constants.get(index)
        if index is None:
            fail(f"{level}.{instance}: unknown index {match.group(2)}")
        if not follows(body, vector, "bist_fail"):
            fail(f"{level}: {vector} does not reach the output bist_fail")
        macro_module, macro_instance = wrapped[module]
        bits[instance] = (index, f"{instance}.{macro_instance}", macro_module)
    return bits


# Bit of the controller's result for each partition bit, through the top's concatenation.
def top_bits(top, modules, levels):
    body = modules[top]
    placed = {}
    for module, instance, connections in instances(body, modules):
        if module in levels:
            placed[instance] = (module, connections.get("bist_fail", ""))
        if "partition_fail" in connections and "result" in connections:
            controller = module
            gathered = connections["partition_fail"]
            result = connections["result"]
    concatenation = re.search(rf"assign\s+{gathered}\s*=\s*\{{([^}}]*)\}}\s*;", body)
    if not concatenation:
        fail(f"{top}: no concatenation drives {gathered}")
    if not follows(modules[controller], "partition_fail", "result"):
        fail(f"{controller}: partition_fail does not reach result")
    offsets = {}
    low = 0
    for wire in reversed([part.strip() for part in concatenation.group(1).split(",")]):
        owner = [name for name, (_, net) in placed.items() if net == wire]
        if len(owner) != 1:
            fail(f"{top}: {wire} in {gathered} is the bist_fail of {len(owner)} partitions")
        width = port_width(modules[placed[owner[0]][0]], "bist_fail")
        offsets[owner[0]] = low
        low += width
    return placed, offsets, gathered, result


# SPECIFICATION
def spec_numbering(spec_path, placed):
    text = Path(spec_path).read_text()
    table = re.search(r"\.\. list-table:: MBIST numbering\n(.*?)(?:\n\S|\Z)", text, re.S)
    if not table:
        fail(f"{spec_path} has no table 'MBIST numbering'")
    rows = []
    for line in table.group(1).splitlines():
        cell = re.match(r"\s+(\*)?\s*- (.*)", line)
        if cell:
            if cell.group(1):
                rows.append([])
            rows[-1].append(cell.group(2).strip())
    expected = {}
    tiles = sorted(name for name, (module, _) in placed.items() if module == "inverse_tile")
    seeds = [name for name, (module, _) in placed.items() if module == "seed_engine"]
    for numbers, macros in rows[1:]:
        names = re.findall(r"``(\w+)``", macros)
        if re.search(r"`` to ``", macros):
            stem, first = re.fullmatch(r"(\D+)(\d+)", names[0]).groups()
            last = int(re.fullmatch(r"\D+(\d+)", names[1]).group(1))
            names = [f"{stem}{index}" for index in range(int(first), last + 1)]
        if macros.startswith("tile k"):
            owners = [(name, int(re.search(r"(\d+)$", name).group(1))) for name in tiles]
        elif macros.startswith("seed"):
            owners = [(name, 0) for name in seeds]
        else:
            fail(f"can't read the owner in '{macros}'")
        for owner, k in owners:
            values = []
            for part in numbers.split(", "):
                if " to " in part:
                    first, last = map(int, part.split(" to "))
                    values += list(range(first, last + 1))
                else:
                    term = re.fullmatch(r"(?:(\d+)k \+ )?(\d+)", part)
                    if not term:
                        fail(f"can't read the MBIST number '{part}'")
                    values.append(int(term.group(1) or 0) * k + int(term.group(2)))
            if len(values) != len(names):
                fail(f"'{numbers}' and '{macros}' differ in length")
            for number, name in zip(values, names):
                expected[number] = f"{owner}.{name}"
    return expected


# LAYOUT
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    placed = {}
    for name, master, x, y, orientation in re.findall(
            r"\n\s+- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)
    return die, placed


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"\nMACRO (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def place_box(box, origin, size, orientation):
    left, bottom, right, top = box
    flip_x, flip_y = FLIPS[orientation]
    if flip_x:
        left, right = size[0] - right, size[0] - left
    if flip_y:
        bottom, top = size[1] - top, size[1] - bottom
    return left + origin[0], bottom + origin[1], right + origin[0], top + origin[1]


def compose(outer, inner):
    return tuple(a != b for a, b in zip(FLIPS[outer], FLIPS[inner]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--partition", action="append", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = read_modules(arguments.rtl)
    top, _, top_def = arguments.top.partition("=")
    levels = dict(entry.split("=", 1) for entry in arguments.partition)
    for level in [top, *levels]:
        if level not in modules:
            fail(f"no module {level} in the RTL")
    for path in [top_def, *levels.values()]:
        if not Path(path).is_file():
            fail(f"no DEF {path}")

    # NUMBERING FROM THE RTL
    wrapped = wrappers(modules)
    placed, offsets, gathered, result = top_bits(top, modules, levels)
    numbering = {}
    for instance, (level, _) in placed.items():
        for wrapper, (bit, path, macro) in partition_bits(level, modules, wrapped).items():
            number = offsets[instance] + bit
            if number in numbering:
                fail(f"MBIST number {number} is driven by {numbering[number]['path']} and {instance}.{path}")
            numbering[number] = {"level": level, "instance": instance, "wrapper": wrapper, "path": path,
                                 "macro": macro}

    problems = []
    expected = spec_numbering(arguments.spec, placed)
    for number in sorted(set(expected) | set(numbering)):
        found = numbering.get(number)
        wanted = expected.get(number)
        here = f"{found['instance']}.{found['wrapper']}" if found else None
        if here != wanted:
            problems.append(f"MBIST number {number}: RTL has {here}, the specification {wanted}")

    # PLACEMENT FROM THE LAYOUT
    sizes = lef_sizes(arguments.lef)
    top_die, top_placed = read_def(top_def)
    layouts = {level: read_def(path) for level, path in levels.items()}
    stray = [name for name, (master, *_) in top_placed.items() if master in sizes]
    if stray:
        problems.append(f"the top places macros with no MBIST number: {', '.join(stray[:5])}")
    for level, (die, cells) in layouts.items():
        macros = {name for name, (master, *_) in cells.items() if master in sizes}
        numbered = {entry["path"] for entry in numbering.values() if entry["level"] == level}
        for name in sorted(macros - numbered):
            problems.append(f"{level}: macro {name} has no MBIST number")
        if die[0] != 0 or die[1] != 0:
            problems.append(f"{level}: the die does not start at the origin")

    rows = []
    for number, entry in sorted(numbering.items()):
        die, cells = layouts[entry["level"]]
        cell = cells.get(entry["path"])
        block = top_placed.get(entry["instance"])
        if cell is None or cell[0] != entry["macro"]:
            problems.append(f"{entry['level']}: no macro {entry['macro']} named {entry['path']} in the layout")
            continue
        if block is None or block[0] != entry["level"]:
            problems.append(f"{top}: no instance {entry['instance']} of {entry['level']} in the layout")
            continue
        width, height = sizes[entry["macro"]]
        master, x, y, orientation = cell
        if orientation not in FLIPS or block[3] not in FLIPS:
            problems.append(f"{entry['path']}: orientation {orientation} in {block[3]} is not a plain flip")
            continue
        inner = (x, y, x + width, y + height)
        _, block_x, block_y, block_orientation = block
        box = place_box(inner, (block_x, block_y), (die[2], die[3]), block_orientation)
        rows.append((number, entry, box, NAMES[compose(block_orientation, orientation)], (x, y), NAMES[FLIPS[orientation]]))

    # TABLE
    lines = [
        f".. Generated by scripts/mbist_map.py (make mbist-map) from {top_def}, "
        + ", ".join(levels.values()) + ",",
        "   the RTL's collar connections and the MBIST numbering of doc/specification.rst. Do not edit.",
        "",
        "MBIST map",
        "=========",
        "",
        f"The MBIST number of each macro is its bit in {RESULT_REGISTER} (APB address {RESULT_ADDRESS}). "
        "The number was traced in the RTL from each collar's fail output through its partition's ``bist_fail`` port "
        f"and the top's ``{gathered}`` concatenation to the controller's ``{result}``, and checked against "
        'the specification, section "MBIST".',
        "",
        "Placements are the lower-left corner of the macro's box and its orientation, in um in the top's coordinates, "
        "through the placement and orientation of its partition. The partition's own coordinates are given beside them.",
        "",
    ]
    header = ["Number", "Level", "Instance path", "Macro", "x (um)", "y (um)", "Orientation",
              "In partition (um)", "Bit"]
    cells = [(str(number), entry["level"], f"``{entry['instance']}.{entry['path']}``", entry["macro"],
              f"{box[0]:.3f}", f"{box[1]:.3f}", orientation, f"{inner[0]:.3f}, {inner[1]:.3f} {inner_orientation}",
              f"{RESULT_REGISTER}[{number}]")
             for number, entry, box, orientation, inner, inner_orientation in rows]
    widths = [max(len(text) for text in column) for column in zip(header, *cells)]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells]
    lines += [rule, ""]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines))

    print(f"mbist map: {len(rows)} macros placed, numbers {min(numbering)} to {max(numbering)}, "
          f"{len(problems)} problems, written to {arguments.out}")
    for problem in problems[:20]:
        print(f"    {problem}")
    if len(rows) != len(expected):
        print(f"    {len(rows)} macros mapped against {len(expected)} numbers in the specification")
        problems.append("count")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
