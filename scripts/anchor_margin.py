#!/usr/bin/env -S python3 -u
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# The verification notes ("Late anchors") bound the margin at N = 15 from below by 4,000
# cycles from the seed's completion. The transfer into the tile takes about 50 more.
LIMIT = 3950
ANCHOR_ROUNDS = range(0, 819, 64)
TILES = range(4)

ANCHOR_LINE = re.compile(r"ANCHOR tile (\d) round (\d+) complete (\d+) slot (\d+) margin (-?\d+)")
LATE_LINE = re.compile(r"ANCHOR LATE tile (\d) round (\d+) slot (\d+)")


def write_carrier(iterations, folder):
    # The whole carrier of the workload run with another seed iteration count, from the model.
    sys.path.insert(0, str(Path("model").resolve()))
    import make_cases
    make_cases.CASES["carrier"] = dict(make_cases.CASES["carrier"], iterations=iterations)
    make_cases.write_case("carrier", str(folder))


def judge(label, status, lines, limit):
    problems = []
    margins = {}
    for line in lines:
        match = ANCHOR_LINE.fullmatch(line)
        if match:
            tile, round_, _, _, margin = map(int, match.groups())
            margins[(tile, round_)] = margin
        elif LATE_LINE.fullmatch(line):
            problems.append(line)
    if status != 0:
        problems.append(f"simulator exit {status}")
    problems += [line for line in lines if line.startswith(("BENCH FAIL", "assertion failed", "fatal:"))]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if bench_lines != ["BENCH PASS"]:
        problems.append("the bench did not end in BENCH PASS alone")
    expected = {(tile, round_) for tile in TILES for round_ in ANCHOR_ROUNDS}
    if set(margins) != expected:
        problems.append(f"{len(margins)} anchors complete before their slot, {len(expected)} expected")

    later = {key: value for key, value in margins.items() if key[1] > 0}
    if later:
        (tile, round_), closest = min(later.items(), key=lambda item: (item[1], item[0][1], item[0][0]))
        if closest < limit:
            problems.append(f"tile {tile}'s anchor of round {round_} complete only {closest} cycles before its slot")
        first = ", ".join(f"{margins.get((tile, 0), '-')}" for tile in TILES)
        print(f"anchor margin {label}: closest after round 0 is tile {tile}'s of round {round_}, "
              f"{closest} cycles; round 0 tiles 0 to 3: {first} cycles; {len(margins)} anchors")
    verdict = "pass" if not problems else "FAIL"
    print(f"anchor margin {label}: {verdict} (limit {limit} cycles after round 0)")
    for problem in problems[:8]:
        print(f"    {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--rtl", default=".", help="folder that holds the rtl/ to simulate")
    parser.add_argument("--iterations", type=int, action="append", help="seed iterations N (default 12 and 15)")
    parser.add_argument("models", nargs="*", help="simulation models of the kit cells and macros")
    arguments = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("SIMULATE is not set")
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path("design.json").read_text())
    rtl = Path(arguments.rtl)
    files = [rtl / name for name in design["files"]] + [rtl / name for name in arguments.models]
    files += [Path(name) for name in design["bench"]["files"]] + [Path("scripts/anchor_margin_probe.sv")]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"missing files: {', '.join(missing)}")
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    passed = True
    for iterations in arguments.iterations or [12, 15]:
        # The committed carrier case is N = 12. Others are written from the model.
        plusargs = ["+test=workload", period]
        if iterations != 12:
            cases = folder / f"cases_n{iterations}"
            write_carrier(iterations, cases)
            plusargs.append(f"+cases={cases}")
        log = folder / f"n{iterations}.log"
        transcript = folder / f"n{iterations}.txt"
        transcript.unlink(missing_ok=True)
        command = shlex.split(simulate) + [str(file_list), "anchor_margin_probe", str(log), str(transcript)]
        status = subprocess.run(command + plusargs).returncode
        if not transcript.is_file():
            print(f"anchor margin N = {iterations}: FAIL, no transcript written ({log})")
            passed = False
            continue
        lines = [line for line in transcript.read_text().splitlines() if line.strip()]
        passed = judge(f"N = {iterations}", status, lines, arguments.limit) and passed

    print("anchor margin: " + ("pass" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
