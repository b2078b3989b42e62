#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = "# FIRST SCAN FLOPS OF THE PARTITIONS"
CHAIN = re.compile(r"^Chain (\d+), scan_in\[\d+\] to scan_out\[\d+\]$")
FLOP = re.compile(r"^\s+1\s+flop\s+(\S+)$")

# Top chain of each partition segment, as the stitching numbers them.
INSTANCES = [("u_tile0", "tile", 0), ("u_tile1", "tile", 7), ("u_tile2", "tile", 14), ("u_tile3", "tile", 21),
             ("u_seed", "seed", 28)]


def first_flops(path):
    flops = {}
    chain = None
    for line in path.read_text().splitlines():
        match = CHAIN.match(line)
        if match:
            chain = int(match.group(1))
            continue
        match = FLOP.match(line)
        if match and chain is not None and chain not in flops:
            flops[chain] = match.group(1)
    if not flops or sorted(flops) != list(range(len(flops))):
        sys.exit(f"{path}: no first flop for every chain")
    return flops


def main():
    parser = argparse.ArgumentParser(description="rewrite the partitions' first scan flops in the flat timing allowed list")
    parser.add_argument("--tile", type=Path, required=True, help="chain description of inverse_tile")
    parser.add_argument("--seed", type=Path, required=True, help="chain description of seed_engine")
    parser.add_argument("--allowed", type=Path, required=True)
    arguments = parser.parse_args()

    chains = {"tile": first_flops(arguments.tile), "seed": first_flops(arguments.seed)}
    lines = []
    for instance, level, first_top_chain in INSTANCES:
        for chain, flop in sorted(chains[level].items()):
            endpoint = f"{instance}/{flop}/SI"
            reason = f"first flop of {level} chain {chain}, fed only by scan_in[{first_top_chain + chain}]"
            lines.append(f"{'func,mbist':<12}{endpoint:<39} {reason}")

    text = arguments.allowed.read_text().splitlines()
    if HEADER not in text:
        sys.exit(f"{arguments.allowed}: no section '{HEADER}'")
    start = text.index(HEADER) + 1
    while start < len(text) and text[start].startswith("#"):
        start += 1
    end = start
    while end < len(text) and text[end].startswith("func,mbist") and "first flop of" in text[end]:
        end += 1
    if end == start:
        sys.exit(f"{arguments.allowed}: the section '{HEADER}' lists no flop")
    text[start:end] = lines
    arguments.allowed.write_text("\n".join(text) + "\n")
    print(f"{arguments.allowed}: {len(lines)} first scan flops of the partitions")


if __name__ == "__main__":
    main()
