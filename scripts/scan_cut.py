#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def flop_at(description, chain, position):
    """The flop at a position of a chain, or its last flop where position is None."""
    inside = False
    found = None
    for line in Path(description).read_text().splitlines():
        if line.startswith("Chain "):
            inside = line.startswith(f"Chain {chain},")
            continue
        match = re.match(r"\s+(\d+)\s+flop\s+(\S+)$", line)
        if inside and match and (position is None or int(match.group(1)) == position):
            found = match.group(2)
    if found is None:
        sys.exit(f"{description}: chain {chain} has no flop at position {position}")
    return found


def cut_netlist(netlist, name, out):
    text = Path(netlist).read_text()
    start = text.find("\\" + name + " ")
    if start < 0:
        start = text.find(" " + name + " ")
    if start < 0:
        sys.exit(f"{netlist}: no instance {name}")
    end = text.index(";", start)
    instance, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"{netlist}: {name} has no SI connection")
    Path(out).write_text(text[:start] + instance + text[end:])


def shorten(description, chain, flops, out):
    lines = []
    changed = False
    for line in Path(description).read_text().splitlines():
        match = re.match(r"^(\s*)(\d+)(\s+\S+\s+\S+\s+)(\d+)(.*)$", line)
        if match and int(match.group(2)) == chain and not changed and "scan_in[" in line:
            width = len(match.group(4))
            line = f"{match.group(1)}{match.group(2)}{match.group(3)}{int(match.group(4)) - flops:>{width}}{match.group(5)}"
            changed = True
        lines.append(line)
    if not changed:
        sys.exit(f"{description}: no summary row for chain {chain}")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with one scan chain cut, or a description with one chain shortened.")
    parser.add_argument("--description", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--netlist", help="netlist to copy with SI of the flop at --position tied low")
    parser.add_argument("--position", type=int, help="position of the cut flop, the chain's last by default")
    parser.add_argument("--shorten", type=int, help="flops to take off the chain's row in a copy of the description")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.netlist:
        name = flop_at(arguments.description, arguments.chain, arguments.position)
        cut_netlist(arguments.netlist, name, arguments.out)
        print(f"chain {arguments.chain} cut at {name} in {arguments.out}")
    elif arguments.shorten:
        shorten(arguments.description, arguments.chain, arguments.shorten, arguments.out)
        print(f"chain {arguments.chain} shortened by {arguments.shorten} flops in {arguments.out}")
    else:
        sys.exit("give --netlist or --shorten")


if __name__ == "__main__":
    main()
