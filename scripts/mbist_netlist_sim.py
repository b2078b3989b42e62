#!/usr/bin/env -S python3 -u
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

BENCH_LINES = [
    r"test \S+, core_clk [\d.]+ ns, apb_clk phase [\d.]+ ns",
    r"fault in \S+, MBIST_RESULT 0x[0-9a-f]{8} expected",
    r"MBIST done in \d+ core cycles, result 0x[0-9a-fxzXZ]{8}",
    r"FIGURE \w+ \d+",
    r"CHECK .+: (pass|FAIL)",
    r"\d+ core cycles",
    r"BENCH PASS",
    r"BENCH FAIL.*",
]


# MAP
# Number and instance path of each macro, from the generated MBIST map.
def read_map(path):
    macros = {}
    for line in Path(path).read_text().splitlines():
        columns = re.split(r"\s{2,}", line.strip())
        if len(columns) >= 3 and columns[0].isdigit():
            macros[int(columns[0])] = columns[2].strip("`")
    if not macros:
        sys.exit(f"{path}: no macro found in the map")
    return macros


# The models' rule: each dotted part of the fault name ends one of consecutive path elements.
def selects(path, name):
    elements = path.split(".")
    parts = name.split(".")
    return any(all(elements[first + index].endswith(part) for index, part in enumerate(parts))
               for first in range(len(elements) - len(parts) + 1))


def expected_result(macros, name):
    return sum(1 << number for number, path in macros.items() if selects(path, name))


def named(macros, result):
    return [macros.get(number, f"bit {number}") for number in range(32) if result >> number & 1]


def check_results(lines, macros, fault):
    problems = []
    expected = expected_result(macros, fault) if fault else 0
    if fault and not expected:
        problems.append(f"{fault} names no macro of the map")
    for line in lines:
        promised = re.fullmatch(r"fault in \S+, MBIST_RESULT 0x([0-9a-f]{8}) expected", line)
        if promised and int(promised.group(1), 16) != expected:
            problems.append(f"the bench expects 0x{int(promised.group(1), 16):08x}, the map 0x{expected:08x}")
    # The netlist's compare passes an unknown read word on to the fail bits, where the RTL's
    # takes it as a match, so a macro that was never clocked leaves unknown result bits.
    values = re.findall(r"MBIST done in \d+ core cycles, result 0x([0-9a-fxzXZ]{8})", "\n".join(lines))
    unknown = [value for value in values if re.search(r"[xzXZ]", value)]
    for value in unknown:
        problems.append(f"MBIST_RESULT 0x{value} has unknown bits")
    results = [int(value, 16) for value in values if value not in unknown]
    if not values:
        problems.append("no MBIST result read")
    for result in results:
        if result != expected:
            problems.append(f"MBIST_RESULT 0x{result:08x} names {', '.join(named(macros, result)) or 'no macro'},"
                            f" the map 0x{expected:08x}")
    return problems, expected, results


def judge(transcript, status, label, macros, fault):
    lines = [line for line in transcript.read_text().splitlines() if line.strip()]
    problems = []
    unparsed = [line for line in lines if not any(re.fullmatch(pattern, line) for pattern in BENCH_LINES)]
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.endswith(": FAIL")]
    checks = [line for line in lines if line.startswith("CHECK ")]
    if status != 0:
        problems.append(f"simulator exit {status}")
    if failures:
        problems.extend(failures[:8])
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed lines, the first: {unparsed[0]}")
    if lines[-1:] != ["BENCH PASS"]:
        problems.append("no BENCH PASS as the last line")
    if not checks:
        problems.append("no CHECK line")
    cycles = [line.split()[3] for line in lines if line.startswith("MBIST done in")]
    result_problems, expected, results = check_results(lines, macros, fault)
    problems.extend(result_problems)
    verdict = "pass" if not problems else "FAIL"
    print(f"{label:<100} {verdict}")
    print(f"    {len(checks)} checks, MBIST runs of {', '.join(cycles) or 'no'} core cycles")
    if not result_problems and results:
        print(f"    MBIST_RESULT 0x{expected:08x} in {len(results)} reads, as the map gives: "
              f"{', '.join(named(macros, expected)) or 'no macro'}")
    for problem in problems:
        print(f"    {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--label", required=True, help="synth, place or final")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", default="", help="plusargs added to every run")
    parser.add_argument("--map", required=True, help="the MBIST map, doc/mbist_map.rst")
    parser.add_argument("--fault", action="append", default=[], metavar="NAME:BIT:VALUE",
                        help="a further fault run with this stuck bit")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="a further MBIST run of the bench, such as +test=mbist")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("SIMULATE is not set")

    # RUN LIST
    # The runs are the main bench's MBIST entries and one fault run for each
    # --fault, with the first clock's period added as sign-off adds it.
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    for entry in arguments.run:
        if not re.match(r"\+test=mbist(_\w+)?(\s|$)", entry):
            sys.exit(f"--run {entry} is no MBIST run")
    runs = arguments.run + [entry for entry in bench["plusargs"] if re.match(r"\+test=mbist(_\w+)?(\s|$)", entry)]
    if not runs:
        sys.exit(f"{arguments.design} lists no +test=mbist run")
    period = design["clocks"][0]["period_ns"]
    for fault in arguments.fault:
        match = re.fullmatch(r"([\w.]+):(\d+):([01])", fault)
        if not match:
            sys.exit(f"--fault {fault} is not NAME:BIT:VALUE")
        runs.append(f"+test=mbist_fault +sram_fault={match.group(1)} +sram_fault_bit={match.group(2)}"
                    f" +sram_fault_value={match.group(3)}")
    macros = read_map(arguments.map)

    files = [Path(name) for name in arguments.files] + [Path(name) for name in bench["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"missing files: {', '.join(missing)}")

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / f"{arguments.label}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    # RUNS
    passed = True
    names = []
    for entry in runs:
        plusargs = entry.split() + shlex.split(arguments.extra) + [f"+period_ns={period}"]
        name = re.match(r"\+test=(\w+)", entry).group(1)
        if name in names:
            name += f"_{len(names)}"
        names.append(name)
        log = folder / f"{arguments.label}_{name}.log"
        transcript = folder / f"{arguments.label}_{name}.txt"
        command = shlex.split(simulate) + [str(file_list), bench["top"], str(log), str(transcript)] + plusargs
        status = subprocess.run(command).returncode
        label = f"{arguments.label} {' '.join(plusargs)}"
        if not transcript.is_file():
            print(f"{label:<100} FAIL\n    no transcript written ({log})")
            passed = False
            continue
        faults = [word.split("=", 1)[1] for word in plusargs if word.startswith("+sram_fault=")]
        passed = judge(transcript, status, label, macros, faults[0] if faults else None) and passed

    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
