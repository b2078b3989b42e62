#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import ScanError, read_description


def main():
    parser = argparse.ArgumentParser(description="Fails when a chain of a scan description is too short against the longest.")
    parser.add_argument("description")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="largest shortfall against the longest chain, as a fraction")
    arguments = parser.parse_args()

    try:
        chains = read_description(arguments.description)
    except (OSError, ScanError) as problem:
        sys.exit(f"balance: {problem}")
    longest = max(chain["length"] for chain in chains.values())
    limit = (1.0 - arguments.tolerance) * longest
    short = [index for index, chain in sorted(chains.items()) if chain["length"] < limit]
    shortest = min(chain["length"] for chain in chains.values())
    print(f"balance: {len(chains)} chains of {shortest} to {longest} flops,"
          f" {shortest / longest:.1%} of the longest at the shortest, limit {limit:.1f}")
    for index in short:
        print(f"balance: chain {index} holds {chains[index]['length']} flops, below {limit:.1f}")
    if short or longest == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
