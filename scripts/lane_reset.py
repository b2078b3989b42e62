#!/usr/bin/env -S python3 -u
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = Path("tb/lane_reset_tb.sv")
TOP = "lane_reset_tb"
MODULE = "inverse_tile"
LANE_ASSERTIONS = {"lane_gate_reset", "lane_gate_window"}
PORT_SEEDS = (1, 2, 3)

BENCH_LINES = [
    r"power-up reset outside a slot, \d+ core cycles",
    r"reset 300 cycles into a two-step slot",
    r"reset after a whole two-step slot",
    r"LANE PASS",
    r"LANE FAIL .*",
    r"assertion failed: \S+ at \d+ ps",
    r"fatal: .* in \S+ at \d+ ps",
]


class Run:
    def __init__(self, seed, status, lines):
        self.seed = seed
        self.status = status
        self.lane_failures = [line for line in lines if re.fullmatch(r"LANE FAIL .*: lane \d .*", line)]
        self.assertions = sorted({re.fullmatch(r"assertion failed: (\S+) at \d+ ps", line).group(1).split(".")[-1]
                                  for line in lines if line.startswith("assertion failed: ")})
        self.unparsed = [line for line in lines if not any(re.fullmatch(pattern, line) for pattern in BENCH_LINES)]
        self.passed = (status == 0 and lines[-1:] == ["LANE PASS"] and not self.lane_failures
                       and not self.assertions and not self.unparsed)

    def describe(self):
        if self.passed:
            return "lanes clear, no assertion failed"
        parts = []
        if self.lane_failures:
            parts.append(f"{len(self.lane_failures)} lane samples not clear")
        if self.assertions:
            parts.append("assertions " + ", ".join(self.assertions))
        if self.unparsed:
            parts.append(f"{len(self.unparsed)} unparsed lines, the first: {self.unparsed[0]}")
        if not parts:
            parts.append(f"simulator exit {self.status} with no LANE PASS")
        return "; ".join(parts)


def simulate(simulate_command, files, folder, name, seeds, assertions):
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / f"{name}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    runs = []
    for seed in seeds:
        log = folder / f"{name}_seed{seed}.log"
        transcript = folder / f"{name}_seed{seed}.txt"
        transcript.unlink(missing_ok=True)
        command = shlex.split(simulate_command) + [str(file_list), TOP, str(log), str(transcript),
                                                   "random", str(seed), MODULE]
        if not assertions:
            command.append("no-assertions")
        status = subprocess.run(command).returncode
        if not transcript.is_file():
            sys.exit(f"{name} seed {seed}: no transcript written ({log})")
        lines = [line for line in transcript.read_text().splitlines() if line.strip()]
        runs.append(Run(seed, status, lines))
    return runs


def check_clean(simulate_command, files, folder, seeds):
    runs = simulate(simulate_command, files, folder, "rtl", seeds, assertions=True)
    for run in runs:
        print(f"lane reset rtl seed {run.seed:<3} {'pass' if run.passed else 'FAIL'}: {run.describe()}")
    passed = all(run.passed for run in runs)
    print(f"lane reset: {'pass' if passed else 'FAIL'}, {sum(run.passed for run in runs)} of {len(runs)} random starts")
    return passed


def check_fault(simulate_command, files, folder, seeds, patch):
    # The patch goes into a copy of the RTL, and only the copy's files are simulated.
    name = patch.stem
    copy = folder / name
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree("rtl", copy / "rtl")
    applied = subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(patch.resolve())])
    if applied.returncode != 0:
        print(f"fault {name}: the patch does not apply")
        return False
    copied = [copy / path if Path(path).parts[0] == "rtl" else Path(path) for path in files]

    passed = True
    with_assertions = simulate(simulate_command, copied, copy, "asserted", seeds, assertions=True)
    for run in with_assertions:
        caught = run.status != 0 and not run.unparsed and bool(LANE_ASSERTIONS & set(run.assertions))
        passed &= caught
        print(f"fault {name} seed {run.seed:<3} {'caught' if caught else 'MISSED'}: {run.describe()}")

    # Without the assertions only the lane registers show the fault, and only from a start
    # in which no slot runs at the first reset edge.
    without = simulate(simulate_command, copied, copy, "unasserted", seeds, assertions=False)
    caught_seeds = []
    for run in without:
        caught = run.status != 0 and bool(run.lane_failures) and not run.unparsed and not run.assertions
        clean = run.passed
        if caught:
            caught_seeds.append(run.seed)
        passed &= caught or clean
        verdict = "caught" if caught else ("missed" if clean else "FAIL")
        print(f"fault {name} seed {run.seed:<3} without assertions {verdict}: {run.describe()}")
    passed &= bool(caught_seeds)

    # Every run of the top-level bench must stop on a lane gate assertion.
    design = json.loads(Path("design.json").read_text())
    models = [copy / path for path in files if path.parts[:2] == ("rtl", "models")]
    bench_files = [copy / name for name in design["files"]] + models + [Path(name) for name in design["bench"]["files"]]
    file_list = copy / "bench.f"
    file_list.write_text("".join(f"{path}\n" for path in bench_files))
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    bench_caught = 0
    for index, plusargs in enumerate(design["bench"]["plusargs"]):
        log = copy / f"bench{index}.log"
        transcript = copy / f"bench{index}.txt"
        transcript.unlink(missing_ok=True)
        command = shlex.split(simulate_command) + [str(file_list), design["bench"]["top"], str(log), str(transcript)]
        status = subprocess.run(command + plusargs.split() + [period]).returncode
        lines = transcript.read_text().splitlines() if transcript.is_file() else []
        names = {re.fullmatch(r"assertion failed: (\S+) at \d+ ps", line).group(1).split(".")[-1]
                 for line in lines if re.fullmatch(r"assertion failed: \S+ at \d+ ps", line)}
        caught = status != 0 and bool(LANE_ASSERTIONS & names)
        bench_caught += caught
        print(f"fault {name} bench {plusargs:<40} {'caught' if caught else 'MISSED'}: "
              f"assertions {', '.join(sorted(names)) or 'none'}")
    passed &= bench_caught == len(design["bench"]["plusargs"])

    # The reason the mutants survive the sign-off: with the assertions dropped no port shows
    # them, so every bench run passes from random starts of the tiles.
    port_runs = 0
    port_passes = 0
    for seed in PORT_SEEDS:
        for index, plusargs in enumerate(design["bench"]["plusargs"]):
            log = copy / f"ports{index}_seed{seed}.log"
            transcript = copy / f"ports{index}_seed{seed}.txt"
            transcript.unlink(missing_ok=True)
            command = shlex.split(simulate_command) + [str(file_list), design["bench"]["top"], str(log),
                                                       str(transcript), "random", str(seed), MODULE, "no-assertions"]
            status = subprocess.run(command + plusargs.split() + [period]).returncode
            lines = transcript.read_text().splitlines() if transcript.is_file() else []
            clean = status == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
            port_runs += 1
            port_passes += clean
            if not clean:
                print(f"fault {name} bench {plusargs} from random start {seed} without assertions: FAILED at the ports")
    passed &= port_passes == port_runs

    print(f"fault {name}: {'caught' if passed else 'NOT CAUGHT AS EXPECTED'}; without assertions the lane "
          f"registers caught seeds {', '.join(map(str, caught_seeds)) or 'none'}; "
          f"{bench_caught} of {len(design['bench']['plusargs'])} bench runs stopped on a lane gate assertion; "
          f"without assertions {port_passes} of {port_runs} bench runs from random starts passed")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=8, help="random starts 1 to N")
    parser.add_argument("--fault", action="append", default=[], help="patch of the RTL that must be caught")
    parser.add_argument("files", nargs="+", help="RTL and models of the tile")
    arguments = parser.parse_args()

    simulate_command = os.environ.get("SIMULATE")
    if not simulate_command:
        sys.exit("SIMULATE is not set")
    files = [Path(name) for name in arguments.files] + [BENCH]
    missing = [str(path) for path in files + [Path(name) for name in arguments.fault] if not path.is_file()]
    if missing:
        sys.exit(f"missing files: {', '.join(missing)}")

    folder = Path(arguments.out)
    seeds = range(1, arguments.seeds + 1)
    if arguments.fault:
        results = [check_fault(simulate_command, files, folder, seeds, Path(patch)) for patch in arguments.fault]
        passed = all(results)
        print(f"lane reset faults: {'pass' if passed else 'FAIL'}, {sum(results)} of {len(results)} caught")
    else:
        passed = check_clean(simulate_command, files, folder, seeds)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
