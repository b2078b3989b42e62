#!/usr/bin/env python3
"""Failing setup endpoints of a flat timing run, by class.

Reads the failing_setup.tsv that scripts/failing_endpoints.tcl writes in a flat timing
session (make flat-timing with FLAT_EXTRA_REPORT), and prints for each class the count of
endpoints and the worst slack, with the worst path's start and end. Each endpoint falls
into the first class whose rule matches its worst path. A path that no rule matches
fails the script, so that no endpoint goes uncounted.
"""
import argparse
import re
import sys
from pathlib import Path

PARTITION = r"u_(tile\d|seed)/"
MACRO_PIN = r"\.u_macro/(wd_in|addr_in|we_in|ce_in|w_mask_in|rd_out)"

# (class, rule on the startpoint, rule on the endpoint); None matches anything.
CLASSES = [
    ("crossings", lambda s, e, sc, ec: sc != ec and "-" not in (sc, ec)),
    ("west and east ports", lambda s, e, sc, ec: re.fullmatch(r"[a-z_]+(\[\d+\])?", s) is not None
        or re.fullmatch(r"[a-z_]+(\[\d+\])?", e) is not None),
    ("macro gates' enables", lambda s, e, sc, ec: "u_macro_gate" in e),
    # The collar's read data register holds the macro's output for the logic behind it.
    ("SRAM reads", lambda s, e, sc, ec: re.search(r"\.u_macro/CLK$|\.u_collar\.read_data\[|" + MACRO_PIN, s) is not None),
    ("SRAM writes", lambda s, e, sc, ec: re.search(MACRO_PIN, e) is not None),
    ("BIST paths", lambda s, e, sc, ec: any(word in text for text in (s, e) for word in ("u_collar", "u_mbist", "bist_"))),
    ("partition ports", lambda s, e, sc, ec: (re.match(PARTITION, s) or [None])[0] != (re.match(PARTITION, e) or [None])[0]),
    ("operand ring broadcast", lambda s, e, sc, ec: re.search(r"g_four_lanes\.ring\[", s) is not None
        and ".u_mac." in e),
    ("lane multipliers and adder trees", lambda s, e, sc, ec: re.search(r"\.u_mac\d?\.|(^|/| )u_lane\.", s + " " + e) is not None),
    ("collector and spine", lambda s, e, sc, ec: re.search(r"^(u_collect|u_spine|u_distribute|g_spine)", s + e) is not None),
    ("renormalize and exponent shifts", lambda s, e, sc, ec: re.search(r"u_renormalize|(^|/)(residual_shift|output_shift|x_exponent)\[", e) is not None),
    ("seed reciprocal", lambda s, e, sc, ec: "u_reciprocal" in s + e),
    ("seed sequencer", lambda s, e, sc, ec: "u_sequencer" in e),
]


def classify(start, end, start_clock, end_clock, partition):
    for name, rule in CLASSES:
        if rule(start, end, start_clock, end_clock):
            # A partition timed alone has its own ports where the flat top has the spine.
            if partition and name == "west and east ports":
                return "partition ports"
            return name
    return None


def signoff_rows(path, below):
    """Setup endpoints with slack under a bound from a sign-off timing table (sta.tsv)."""
    rows = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1:3] == ["max", "setup"]:
            if len(fields) != 7:
                sys.exit(f"{path}: unparsed slack line {line}")
            if 1000 * float(fields[4]) < below:
                rows.append([f"{1000 * float(fields[4]):.1f}", fields[6], fields[5], "-", "-"])
    if not rows and "\nend\t" not in Path(path).read_text():
        sys.exit(f"{path}: no end line")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", help="failing_setup.tsv of one flat timing session")
    parser.add_argument("--signoff", action="store_true",
                        help="read a partition's sign-off timing table (sta.tsv) instead")
    parser.add_argument("--below", type=float, default=0.0,
                        help="with --signoff, count endpoints under this slack in ps (0: failing ones)")
    arguments = parser.parse_args()
    if arguments.signoff:
        rows = signoff_rows(arguments.tsv, arguments.below)
    else:
        lines = Path(arguments.tsv).read_text().splitlines()
        if not lines or lines[0].split("\t")[:3] != ["slack_ps", "startpoint", "endpoint"]:
            sys.exit(f"{arguments.tsv}: no header")
        if not lines[-1].startswith("end\t"):
            sys.exit(f"{arguments.tsv}: stops before its end line")
        count = int(lines[-1].split("\t")[1])
        rows = [line.split("\t") for line in lines[1:-1]]
        if len(rows) != count:
            sys.exit(f"{arguments.tsv}: {len(rows)} rows, the end line counts {count}")
    classes = {}
    unmatched = []
    for row in rows:
        if len(row) != 5 or not re.fullmatch(r"-?\d+(\.\d+)?", row[0]):
            sys.exit(f"{arguments.tsv}: unparsed row {row}")
        slack, start, end, start_clock, end_clock = float(row[0]), *row[1:]
        name = classify(start, end, start_clock, end_clock, arguments.signoff)
        if name is None:
            unmatched.append(row)
            continue
        entry = classes.setdefault(name, {"count": 0, "worst": None, "path": None, "levels": set()})
        entry["count"] += 1
        level = re.match(PARTITION, end)
        entry["levels"].add("alone" if arguments.signoff else
                            "seed" if level and level.group(1) == "seed" else "tile" if level else "top")
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"], entry["path"] = slack, (start, end)
    print(f"{'class':<34} {'level':<10} {'endpoints':>9} {'worst ps':>9}  worst path")
    for name, _ in CLASSES:
        if name not in classes:
            print(f"{name:<34} {'':<10} {0:>9} {'':>9}")
            continue
        entry = classes[name]
        print(f"{name:<34} {','.join(sorted(entry['levels'])):<10} {entry['count']:>9} {entry['worst']:>9.1f}  "
              f"{entry['path'][0]} -> {entry['path'][1]}")
    print(f"{'all':<34} {'':<10} {len(rows):>9} {min((float(r[0]) for r in rows), default=0.0):>9.1f}")
    if unmatched:
        for row in unmatched[:10]:
            print(f"unclassified: {' '.join(row)}")
        sys.exit(f"{len(unmatched)} endpoints match no class")


if __name__ == "__main__":
    main()
