#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Delay and check tables are shifted, transitions are left as written.
SHIFTED_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def main():
    parser = argparse.ArgumentParser(description="copy a timing model with the tables of one arc shifted")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--check", required=True, help="timing_type of the arc, such as setup_rising or combinational")
    parser.add_argument("--related-pin", help="the arc's related pin, where the pin has arcs of that type from several")
    parser.add_argument("--shift", type=float, required=True, help="ps added to every value of its tables")
    parser.add_argument("model")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    lines = Path(arguments.model).read_text().splitlines(keepends=True)
    in_pin = False
    group = []
    shifted = 0

    # A timing group is held until its end, since its related pin may follow its tables.
    def write_group():
        nonlocal shifted
        text = "".join(lines[number] for number in group)
        related = re.search(r'^\s*related_pin : "([^"]+)";', text, re.M)
        if not re.search(rf"^\s*timing_type : {re.escape(arguments.check)};", text, re.M) \
                or (arguments.related_pin and (not related or related[1] != arguments.related_pin)):
            return
        table = None
        for number in group:
            line = lines[number]
            if match := re.match(r"^\s*(\w+)\([^)]*\)\s*\{", line):
                table = match[1]
            if table in SHIFTED_TABLES and (match := re.match(r'^(.*?")([-0-9.,e]+)(".*)$', line, re.S)):
                values = ",".join(f"{float(value) + arguments.shift:.3f}" for value in match[2].split(","))
                lines[number] = match[1] + values + match[3]
                shifted += 1

    for number, line in enumerate(lines):
        text = line.rstrip("\n")
        if text == f'    pin("{arguments.pin}") {{':
            in_pin = True
        elif in_pin and text == "    }":
            in_pin = False
        elif in_pin and text == "      timing() {":
            group = [number]
        elif group and text == "      }":
            write_group()
            group = []
        elif group:
            group.append(number)
    if shifted == 0:
        related = f" from {arguments.related_pin}" if arguments.related_pin else ""
        sys.exit(f"{arguments.model}: no {arguments.check} table{related} of {arguments.pin}")
    Path(arguments.copy).write_text("".join(lines))
    print(f"{arguments.copy}: {shifted} table rows of the {arguments.check} arc"
          f"{f' from {arguments.related_pin}' if arguments.related_pin else ''} of {arguments.pin} shifted by "
          f"{arguments.shift:+g} ps")


if __name__ == "__main__":
    main()
