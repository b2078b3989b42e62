#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="copy a timing model with the tables of one arc shifted")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--check", required=True, help="timing_type of the arc, such as setup_rising")
    parser.add_argument("--shift", type=float, required=True, help="ps added to every value of its tables")
    parser.add_argument("model")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    lines = Path(arguments.model).read_text().splitlines(keepends=True)
    in_pin = in_group = matched = False
    shifted = 0
    for number, line in enumerate(lines):
        if line.rstrip("\n") == f'    pin("{arguments.pin}") {{':
            in_pin = True
        elif in_pin and line.rstrip("\n") == "    }":
            in_pin = False
        elif in_pin and line.rstrip("\n") == "      timing() {":
            in_group, matched = True, False
        elif in_group and line.rstrip("\n") == "      }":
            in_group = False
        elif in_group and re.fullmatch(rf"\s*timing_type : {re.escape(arguments.check)};\n?", line):
            matched = True
        elif in_group and matched and (match := re.match(r'^(.*?")([-0-9.,e]+)(".*)$', line, re.S)):
            values = ",".join(f"{float(value) + arguments.shift:.3f}" for value in match[2].split(","))
            lines[number] = match[1] + values + match[3]
            shifted += 1
    if shifted == 0:
        sys.exit(f"{arguments.model}: no {arguments.check} table of {arguments.pin}")
    Path(arguments.copy).write_text("".join(lines))
    print(f"{arguments.copy}: {shifted} table rows of the {arguments.check} arc of {arguments.pin} shifted by "
          f"{arguments.shift:+g} ps")


if __name__ == "__main__":
    main()
