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
    parser.add_argument("--expect", required=True, help="pattern of a BENCH FAIL line that must appear")
    parser.add_argument("--failures", type=int, help="exact count of BENCH FAIL lines before the summary")
    parser.add_argument("models", nargs="*", help="simulation models of the kit cells and macros")
    arguments = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("SIMULATE is not set")
    patch = Path(arguments.patch)
    name = patch.stem
    copy = Path(arguments.out) / name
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
    matching = [line for line in failures if re.search(arguments.expect, line)]
    problems = []
    if status == 0 or "BENCH PASS" in lines:
        problems.append("the run passed")
    if not matching:
        problems.append(f"no BENCH FAIL line matches '{arguments.expect}'")
    if arguments.failures is not None and len(failures) != arguments.failures:
        problems.append(f"{len(failures)} BENCH FAIL lines, {arguments.failures} expected")
    for line in failures[:5]:
        print(f"    {line}")
    print(f"bench fault {name} ({arguments.run}): {'caught' if not problems else 'NOT CAUGHT AS EXPECTED'}")
    for problem in problems:
        print(f"    {problem}")
    sys.exit(0 if not problems else 1)


if __name__ == "__main__":
    main()
