#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

LIMIT = 1250
RUNS = {"one_step": 0, "seed_n6": 1}

parser = argparse.ArgumentParser()
parser.add_argument("--work", default="build/latency")
parser.add_argument("--limit", type=int, default=LIMIT)
args = parser.parse_args()

work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
design = json.loads(Path("design.json").read_text())
files = design["files"] + ["rtl/models/kit_cells.v", "rtl/models/fakeram7_128x64.sv", "rtl/models/fakeram_256x64.sv"]
files += design["bench"]["files"] + ["scripts/latency_probe.sv"]
(work / "files.f").write_text("".join(str(Path(name).resolve()) + "\n" for name in files))

build = subprocess.run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "--top-module", "latency_probe", "-f", str(work / "files.f"), "-Mdir", str(work / "obj"),
                        "-j", "2"], capture_output=True, text=True)
if build.returncode != 0:
    print(build.stdout[-2000:] + build.stderr[-2000:])
    sys.exit("latency: the probe does not build")

failed = False
for test, steps in RUNS.items():
    run = subprocess.run([str(work / "obj" / "Vlatency_probe"), f"+test={test}", f"+period_ns={design['clocks'][0]['period_ns']}"],
                         capture_output=True, text=True, timeout=600)
    values = [(int(a), int(b)) for a, b in re.findall(r"^LATENCY (\d+) cycles, steps (\d+)$", run.stdout, re.M)]
    passed = re.search(r"^BENCH PASS$", run.stdout, re.M) is not None and "BENCH FAIL" not in run.stdout
    cycles = {value for value, _ in values}
    if not values or not passed or len(cycles) != 1 or any(step != steps for _, step in values):
        print(f"latency {test}: no fixed latency read (values {sorted(cycles)}, bench {'pass' if passed else 'fail'})")
        failed = True
        continue
    latency = cycles.pop()
    verdict = "pass" if latency <= args.limit else "FAIL"
    failed |= latency > args.limit
    print(f"latency {test}: {latency} cycles from slot start to the last word, {len(values)} inverses, "
          f"limit {args.limit}: {verdict}")

print("latency: " + ("FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)
