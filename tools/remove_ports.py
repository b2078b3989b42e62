#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of its top module turned into wires."""
import argparse
import re
import sys


def module_span(text, name):
    start = re.search(rf"^\s*module\s+\\?{re.escape(name)}\s*[(#;]", text, re.M)
    if start is None:
        sys.exit(f"module {name} not found")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if end is None:
        sys.exit(f"module {name} has no endmodule")
    return start.start(), end.end()


def remove_ports(module, ports):
    header_end = module.index(";") + 1
    header, body = module[:header_end], module[header_end:]
    found = set()

    def keep(item):
        words = re.findall(r"[\\\w$\[\]:]+", item)
        name = words[-1] if words else ""
        if name in ports:
            found.add(name)
            return False
        return True

    open_at = header.index("(")
    close_at = header.rindex(")")
    items = [item for item in header[open_at + 1:close_at].split(",") if item.strip()]
    kept = [item.strip() for item in items if keep(item)]
    header = header[:open_at + 1] + "\n    " + ",\n    ".join(kept) + "\n" + header[close_at:]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)([\\\w$]+)\s*;", re.M)

    def to_wire(match):
        if match.group(3) in ports:
            found.add(match.group(3))
            return f"{match.group(1)}wire{match.group(2).replace('wire', '', 1)}{match.group(3)};"
        return match.group(0)

    body = declaration.sub(to_wire, body)
    missing = set(ports) - found
    if missing:
        sys.exit(f"ports not found: {' '.join(sorted(missing))}")
    return header + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    start, end = module_span(text, arguments.top)
    module = remove_ports(text[start:end], set(arguments.port))
    with open(arguments.output, "w") as output:
        output.write(text[:start] + module + text[end:])


if __name__ == "__main__":
    main()
