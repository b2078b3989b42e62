#!/usr/bin/env -S python3 -u
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

BENCH = Path("tb/test_mode_inverse_engine_tb.sv")
TOP = "test_mode_inverse_engine_tb"

HEX = r"0x[0-9a-fA-FxXzZ]{8}"
BIT = r"[01xz]"
BENCH_LINES = [
    r"sequence (prescribed|no_reset|clocks_running) on the (rtl|netlist)",
    rf"before test mode: CONFIG {HEX}, STATUS {HEX}",
    rf"test_mode [01] at [\d.]+ ns, core_clk {BIT}, apb_clk {BIT}, scan_clk {BIT}, core_rst_n {BIT}, apb_rst_n {BIT}",
    r"test mode: \d+ shift cycles, one capture, \d+ shift cycles with unknown inputs",
    r"reset (held 40 ns from the clock restart|left out), released at [\d.]+ ns",
    rf"after the sequence: ID {HEX}, STATUS {HEX}, CONFIG {HEX}",
    rf"MBIST after the sequence: STATUS {HEX} in [\d.]+ ns, MBIST_RESULT {HEX}",
    r"core clock mux: \d+ edges from core_clk, \d+ from scan_clk; apb clock mux: \d+ from apb_clk, \d+ from scan_clk; "
    r"\d+ false",
    r"TEST-MODE PASS \S+",
    r"TEST-MODE FAIL .*",
]

# The sequences that break the interface specification's rule, and the only failure that each
# may show. Without the reset the state after test mode is not the reset state. With the
# clocks running the muxes pass an edge that no selected clock made, and the reset that
# follows clears everything else.
FAULTS = {
    "no_reset": r"TEST-MODE FAIL [\d.]+ ns: (?!false edge).*",
    "clocks_running": r"TEST-MODE FAIL [\d.]+ ns: false edge at the (core|apb) clock mux: .*",
}


def read_transcript(transcript):
    """Bench lines up to and including the verdict, the verdict, and the lines after it."""
    lines = [line for line in transcript.read_text().splitlines() if line.strip()]
    verdict = next((index for index, line in enumerate(lines)
                    if re.fullmatch(r"TEST-MODE (PASS \S+|FAIL \d+ errors)", line)), None)
    if verdict is None:
        return lines, None, []
    return lines[:verdict + 1], lines[verdict], lines[verdict + 1:]


def judge_pass(transcript, status):
    lines, verdict, after = read_transcript(transcript)
    problems = []
    unparsed = [line for line in lines + after if not any(re.fullmatch(pattern, line) for pattern in BENCH_LINES)]
    if status != 0:
        problems.append(f"simulator exit {status}")
    problems.extend([line for line in lines if line.startswith("TEST-MODE FAIL")][:5])
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed lines, the first: {unparsed[0]}")
    if verdict is None or not verdict.startswith("TEST-MODE PASS") or after:
        problems.append("no TEST-MODE PASS as the last line")
    return problems


def judge_fault(transcript, status, sequence):
    """A broken sequence must fail, for its own reason only."""
    expected = FAULTS[sequence]
    lines, verdict, after = read_transcript(transcript)
    problems = []
    # A failed run ends in the simulator's own report of the bench's $fatal, which is not read.
    unparsed = [line for line in lines if not any(re.fullmatch(pattern, line) for pattern in BENCH_LINES)]
    failures = [line for line in lines if line.startswith("TEST-MODE FAIL") and line != verdict]
    if status == 0:
        problems.append("simulator exit 0")
    if verdict is None or not verdict.startswith("TEST-MODE FAIL"):
        problems.append("no TEST-MODE FAIL verdict")
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed lines, the first: {unparsed[0]}")
    if not failures:
        problems.append("no failure reported")
    others = [line for line in failures if not re.fullmatch(expected, line)]
    if others:
        problems.append(f"failed for another reason: {others[0]}")
    return problems, failures, len(after)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True, help="rtl, synth, place or final")
    parser.add_argument("--netlist", action="store_true", help="the files are netlists and cell models")
    parser.add_argument("--selftest", action="store_true",
                        help="run the sequences that break the rule, each of which must fail for its reason")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("SIMULATE is not set")
    files = [Path(name) for name in arguments.files] + [BENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"missing files: {', '.join(missing)}")

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / f"{arguments.label}.f"
    defines = ["+define+TEST_MODE_NETLIST\n"] if arguments.netlist else []
    file_list.write_text("".join(defines) + "".join(f"{path}\n" for path in files))

    passed = True
    for sequence in (FAULTS if arguments.selftest else ["prescribed"]):
        name = f"{arguments.label}_{sequence}"
        log = folder / f"{name}.log"
        transcript = folder / f"{name}.txt"
        transcript.unlink(missing_ok=True)
        command = shlex.split(simulate) + [str(file_list), TOP, str(log), str(transcript), f"+sequence={sequence}"]
        status = subprocess.run(command).returncode
        label = f"inverse_engine {arguments.label} sequence={sequence}"
        if not transcript.is_file():
            print(f"{label:<50} FAIL\n    no transcript written ({log})")
            passed = False
            continue
        if arguments.selftest:
            problems, failures, closing = judge_fault(transcript, status, sequence)
            print(f"{label:<50} {'failed as it must' if not problems else 'SELFTEST FAIL'}")
            for line in failures[:3]:
                print(f"    {line}")
            if len(failures) > 3:
                print(f"    and {len(failures) - 3} more failure lines")
            if closing:
                print(f"    {closing} simulator lines after the verdict, not read")
        else:
            problems = judge_pass(transcript, status)
            print(f"{label:<50} {'pass' if not problems else 'FAIL'}")
            for line in transcript.read_text().splitlines():
                if line.startswith(("before test mode", "after the sequence", "MBIST after", "core clock mux")):
                    print(f"    {line}")
        for problem in problems:
            print(f"    {problem}")
        passed = passed and not problems

    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
