#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_bench import PERIOD_NS
from scan_chains import ScanError, read_description

MIN_ANNOTATED_PCT = 95.0
MIN_WINDOW_CYCLES = 32


class PowerError(Exception):
    pass


def merge(into, other, path, section=""):
    for key, value in other.items():
        if section == "limits" and key == "ir_drop_pct" and key in into:
            # A configuration may tighten a limit, never loosen it.
            into[key] = min(number(into[key], key), number(value, key))
        elif isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value, path, key)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        elif key in into:
            raise PowerError(f"{path} sets {key} a second time")
        else:
            into[key] = value


def read_config(path, seen=()):
    """A sign-off configuration with its included files added in."""
    path = Path(path)
    if path in seen:
        raise PowerError(f"{path} includes itself")
    try:
        content = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as problem:
        raise PowerError(f"can't read {path}: {problem}")
    config = {}
    included = content.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        if "$" in name:
            raise PowerError(f"{path} includes {name}, which names a variable")
        merge(config, read_config(name, seen + (path,)), name)
    merge(config, content, path)
    return config


def number(value, what):
    try:
        return float(value)
    except (TypeError, ValueError):
        raise PowerError(f"{what} is not a number: {value!r}")


def read_result(path):
    result = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as problem:
        raise PowerError(f"can't read {path}: {problem}")
    for line in lines:
        key, _, value = line.partition(" ")
        if not key or not value:
            raise PowerError(f"unreadable line in {path}: {line!r}")
        result[key] = value
    return result


def window(arguments):
    chains = read_description(arguments.description)
    if not chains:
        raise PowerError(f"{arguments.description} describes no chain")
    longest = max(chain["length"] for chain in chains.values())
    print(longest * PERIOD_NS)


def settings(arguments):
    config = read_config(arguments.config)
    power = config.get("power", {})
    macro_mw = {name: number(value, f"power.macro_mw.{name}") for name, value in power.get("macro_mw", {}).items()}
    block_mw = {}
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        block_mw[name] = number(read_result(path).get("power_mw"), f"power_mw of {path}")
    sources = {}
    for net, points in power.get("sources", {}).items():
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise PowerError(f"power.sources.{net} has a point that is not [layer, x, y]: {point}")
        sources[net] = [[point[0], number(point[1], "x"), number(point[2], "y")] for point in points]

    def tcl_dict(items):
        return " ".join(f"{name} {value}" for name, value in items.items())

    lines = [
        f"set macro_mw {{{tcl_dict(macro_mw)}}}",
        f"set block_mw {{{tcl_dict(block_mw)}}}",
        "set sources {",
    ]
    for net, points in sources.items():
        lines.append(f"    {net} {{" + " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in points) + "}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


def saif_window_ns(path):
    """Length of the activity window from the header of a SAIF file."""
    header = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\((DURATION|TIMESCALE)\s+([^)]*)\)", line.strip())
                if match:
                    header[match.group(1)] = match.group(2).split()
                if line.startswith("(INSTANCE"):
                    break
    except OSError as problem:
        raise PowerError(f"can't read {path}: {problem}")
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    try:
        (duration,), (scale, unit) = header["DURATION"], header["TIMESCALE"]
        return float(duration) * float(scale) * units[unit]
    except (KeyError, ValueError):
        raise PowerError(f"{path} has no readable DURATION and TIMESCALE")


def judge(arguments):
    config = read_config(arguments.config)
    window_ns = saif_window_ns(arguments.saif)
    if window_ns < MIN_WINDOW_CYCLES * PERIOD_NS:
        raise PowerError(f"{arguments.saif} covers {window_ns:g} ns, less than {MIN_WINDOW_CYCLES} shift cycles")
    limit = number(config.get("limits", {}).get("ir_drop_pct"), "limits.ir_drop_pct")
    result = read_result(arguments.result)
    level = result.get("level", "?")
    needed = ["pins", "annotated_pins", "power_mw", "cells_mw", "macro_mw", "supply_volts"]
    nets = ["VDD", "VSS"]
    needed += [f"{net}_drop_mv" for net in nets]
    missing = [key for key in needed if key not in result]
    if missing:
        raise PowerError(f"{arguments.result} lacks {', '.join(missing)}")
    values = {key: number(result[key], f"{key} in {arguments.result}") for key in needed}

    failures = []
    share = 100.0 * values["annotated_pins"] / values["pins"] if values["pins"] else 0.0
    print(f"shift power of {level}: {values['power_mw']:.2f} mW (cells {values['cells_mw']:.2f}, "
          f"macros and blocks {values['macro_mw']:.2f}), activity on {share:.1f}% of "
          f"{values['pins']:.0f} pins (at least {arguments.min_annotated:g}%), "
          f"over {window_ns:g} ns of shift at {PERIOD_NS} ns")
    if share < arguments.min_annotated:
        failures.append(f"activity on {share:.1f}% of the pins")
    for net in nets:
        drop_mv = values[f"{net}_drop_mv"]
        drop_pct = 100.0 * drop_mv / 1000.0 / values["supply_volts"]
        print(f"shift IR of {level}: {net} {drop_mv:.2f} mV, {drop_pct:.3f}% (at most {limit:g}%), "
              f"worst at {result.get(net + '_worst', '?')}")
        if drop_pct > limit:
            failures.append(f"{net} drop {drop_pct:.3f}% over {limit:g}%")
    if failures:
        raise PowerError("; ".join(failures))


def mbist_config(arguments):
    lines = [
        "# Generated by scripts/test_power.py from the partitions' MBIST runs. Do not edit.",
        f'include = "{arguments.config}"',
        "",
        "[power]",
    ]
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        try:
            report = json.loads(Path(path).read_text())
        except (OSError, ValueError) as problem:
            raise PowerError(f"can't read {path}: {problem}")
        check = report.get("checks", {}).get("power", {})
        if check.get("status") != "pass":
            raise PowerError(f"{path}: the power check did not pass")
        value = number(check.get("figures", {}).get("power_mw", {}).get("value"), f"power_mw of {path}")
        lines.append(f"macro_mw.{name} = {value:.4f}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Settings and verdicts of the test-mode power runs.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="start of the shift window in ns, once every flop holds shifted data")
    command.add_argument("--description", required=True)
    command.set_defaults(run=window)

    command = commands.add_parser("settings", help="Tcl settings of scripts/shift_power.tcl")
    command.add_argument("--config", required=True)
    command.add_argument("--block", action="append", default=[], metavar="MASTER=RESULT",
                         help="a hardened block and the result file of its own shift run")
    command.add_argument("--out", required=True)
    command.set_defaults(run=settings)

    command = commands.add_parser("judge", help="checks a result against the level's limits")
    command.add_argument("--config", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--saif", required=True, help="the activity that the result was computed from")
    command.add_argument("--min-annotated", type=float, default=MIN_ANNOTATED_PCT)
    command.set_defaults(run=judge)

    command = commands.add_parser("mbist-config", help="the top's configuration for its MBIST run")
    command.add_argument("--config", required=True, help="the top's own configuration, which the new one includes")
    command.add_argument("--block", action="append", required=True, metavar="MASTER=REPORT",
                         help="a hardened block and the report.json of its MBIST run")
    command.add_argument("--out", required=True)
    command.set_defaults(run=mbist_config)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (PowerError, ScanError) as problem:
        sys.exit(f"test power: {problem}")


if __name__ == "__main__":
    main()
