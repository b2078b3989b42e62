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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", required=True, help="patch of rtl/ or tests/ for patch -p1")
    parser.add_argument("--run", required=True, help="plusargs of the bench run")
    parser.add_argument("--expect", help="pattern of a BENCH FAIL line that must appear")
    parser.add_argument("--failures", type=int, help="exact count of BENCH FAIL lines before the summary")
    parser.add_argument("--assertion", help="pattern of a failed assertion that must appear")
    parser.add_argument("--scopes", type=int, help="exact count of scopes whose assertion matches")
    parser.add_argument("models", nargs="*", help="simulation models of the kit cells and macros")
    arguments = parser.parse_args()

    if not arguments.expect and not arguments.assertion:
        sys.exit("bench fault: give --expect, --assertion or both")
    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("SIMULATE is not set")
    patch = Path(arguments.patch)
    test = re.match(r"\+test=(\w+)", arguments.run)
    if not test:
        sys.exit(f"bench fault: {arguments.run} names no +test")
    name = patch.stem
    copy = Path(arguments.out) / f"{name}.{test.group(1)}"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    shutil.copytree("rtl", copy / "rtl")
    shutil.copytree("tests", copy / "tests")
    if subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(patch.resolve())]).returncode != 0:
        sys.exit(f"bench fault {name}: FAIL, the patch does not apply")

    design = json.loads(Path("design.json").read_text())
    files = [copy / path for path in design["files"] + arguments.models]
    files += [Path(path) for path in design["bench"]["files"]]
    file_list = copy / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    plusargs = arguments.run.split() + [f"+cases={copy / 'tests' / 'cases'}",
                                        f"+period_ns={design['clocks'][0]['period_ns']}"]
    log = copy / "run.log"
    transcript = copy / "run.txt"
    command = shlex.split(simulate) + [str(file_list), design["bench"]["top"], str(log), str(transcript)]
    status = subprocess.run(command + plusargs).returncode
    if not transcript.is_file():
        sys.exit(f"bench fault {name}: FAIL, no transcript written ({log})")
    lines = transcript.read_text().splitlines()

    failures = [line for line in lines if line.startswith("BENCH FAIL") and not re.fullmatch(r"BENCH FAIL \d+ errors", line)]
    assertions = [line for line in lines if line.startswith("assertion failed: ")]
    problems = []

    # A failed assertion fails a run that still ends in BENCH PASS, as in the sign-off's bench check.
    if status == 0 or ("BENCH PASS" in lines and not assertions):
        problems.append("the run passed")
    if arguments.expect:
        if not any(re.search(arguments.expect, line) for line in failures):
            problems.append(f"no BENCH FAIL line matches '{arguments.expect}'")
    if arguments.failures is not None and len(failures) != arguments.failures:
        problems.append(f"{len(failures)} BENCH FAIL lines, {arguments.failures} expected")
    if arguments.assertion:
        matching = [line for line in assertions if re.search(arguments.assertion, line)]
        scopes = {line.split()[2] for line in matching}
        if not matching:
            problems.append(f"no failed assertion matches '{arguments.assertion}'")
        if arguments.scopes is not None and len(scopes) != arguments.scopes:
            problems.append(f"{len(scopes)} scopes fail the assertion, {arguments.scopes} expected")
        print(f"    {len(matching)} failed assertions in {len(scopes)} scopes")
    for line in failures[:5] + assertions[:3]:
        print(f"    {line}")
    print(f"bench fault {name} ({arguments.run}): {'caught' if not problems else 'NOT CAUGHT AS EXPECTED'}")
    for problem in problems:
        print(f"    {problem}")
    sys.exit(0 if not problems else 1)


if __name__ == "__main__":
    main()
