#!/usr/bin/env -S python3 -u
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import partition_instances

CORNERS = ["SS", "FF"]

# Each group is timed in the mode where its budget holds, against the clock that the
# level's constraints give it there. A port takes the first group that names it.
GROUPS = {
    "top": [
        ("gram", ["gram_*"], "core_clk", "func"),
        ("inv", ["inv_*"], "core_clk", "func"),
        ("apb", ["apb_p*"], "apb_clk", "func"),
        ("scan", ["scan_in*", "scan_out*"], "scan_clk", "scan_shift"),
        ("reset", ["core_rst_n", "apb_rst_n"], "scan_clk", "scan_shift"),
    ],
    "partition": [
        ("bist", ["bist_*"], "core_clk", "mbist"),
        ("scan", ["scan_in", "scan_out"], "scan_clk", "scan_shift"),
        ("data", ["*"], "core_clk", "func"),
    ],
}
# The groups whose budgets count from the falling edge of their clock: in the scan modes
# the tester changes the resets only within 1 ns after the falling edge of scan_clk
# (interface specification, "Test-mode sequencing").
FALLING = {
    "top": ["reset"],
    "partition": [],
}
# The groups compared for setup alone, each with the reason. Flat timing's hold figures of
# their ports are given and must be met.
SETUP_ONLY = {
    "top": {"reset": "the models carry no hold check at the reset pins, since they are written from the flow "
                     "constraints, which leave hold out from both resets"},
    "partition": {},
}
# The reset ports are bounded by path delays in these modes, with hold false. A port may
# have several bounds in a mode, each to endpoints of its own, and each bound is compared.
RESETS = {
    "top": (["core_rst_n", "apb_rst_n"], ["func"]),
    "partition": ([], []),
}
# Ports that every sign-off mode holds by case analysis, timed in one mode with the case
# lifted and their budget against its clock, as the scan_en timing run does.
FREED = {
    "top": [("scan_en", "scan_shift", "scan_clk")],
    "partition": [("scan_en", "scan_shift", "scan_clk")],
}
NOT_COMPARED = {
    "top": [
        (["core_clk", "apb_clk", "scan_clk"], "clock"),
        (["test_mode"], "held by case analysis in every sign-off mode and given no delay in the flow, since it "
                        "changes only while every clock is stopped; the model's arcs for it belong to no mode"),
    ],
    "partition": [
        (["core_clk"], "clock"),
        (["bist_enable"], "held by case analysis in every sign-off mode (0 in func, 1 in mbist) and changed "
                          "only between runs"),
    ],
}

# Setup and hold are compared at both corners of the models. Sign-off judges setup at SS
# alone, but a chip times the level's ports at its fast corner as well.
CHECKS = [("setup", "SS", 1), ("setup", "FF", 1), ("hold", "SS", 2), ("hold", "FF", 2)]


def fail(message):
    sys.exit(f"hand-off timing: {message}")


# NETLIST
def netlist_ports(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{path} has no module {top}")
    names = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                module.group(2), re.M):
        declared[name] = (direction, msb, lsb)
    if sorted(declared) != sorted(names):
        fail(f"{path}: the port list of {top} and its declarations differ")
    ports = {}
    for name in names:
        direction, msb, lsb = declared[name]
        if msb == "":
            ports[name] = direction
        else:
            step = 1 if int(lsb) >= int(msb) else -1
            for bit in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{bit}]"] = direction
    return names, declared, ports


def write_wrapper(path, top, names, declared):
    lines = [f"module chip ({', '.join(names)});"]
    for name in names:
        direction, msb, lsb = declared[name]
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb else ''}{name};")
    lines.append(f"  {top} u_engine ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def die_outline(path):
    with open(path) as stream:
        units = None
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x1 - x0, y1 - y0
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} has no DIEAREA")


# LIMITS
# The clocks of every compared mode, and a lookup of a port's budget in a mode: maximum
# and minimum delay outside the level, in ps, against the clock that the mode gives it.
def read_limits(path, ports, kind, sdc_pattern, further):
    limits = tomllib.loads(Path(path).read_text())
    timing = limits.get("timing", {})
    further_ports = [entry for extra in further for entry in tomllib.loads(Path(extra).read_text())
                     .get("timing", {}).get("port", [])]

    def first(entries, name, mode):
        named = [entry for entry in entries if entry.get("name") not in (["*"], "*")]
        for entry in named + [entry for entry in entries if entry not in named]:
            patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) \
                    and mode in entry.get("modes", [mode]):
                yield entry

    periods = {}
    for clock, mode in mode_clocks(kind):
        entry = next((entry for entry in first(timing.get("clock", []), clock, mode) if "period_ns" in entry), None)
        if entry is None or "uncertainty_ns" not in entry:
            fail(f"{path} gives {clock} no period and uncertainty in {mode}")
        hold, setup = entry["uncertainty_ns"]
        periods[clock, mode] = (entry["period_ns"] * 1000, setup * 1000, hold * 1000)

    # The top's budgets are the specification's, in its limits, each clock on the port of
    # its name. A partition's limits give none: its budgets follow from the layout and
    # stand in the hand-off SDC of each mode.
    if further and not timing.get("port"):
        fail(f"further budgets {further} are read only with limits that give budgets")
    if timing.get("port"):
        clock_ports = {key: key[0] for key in periods}

        def lookup(port, direction, mode, clock):
            key = "input_ns" if direction == "input" else "output_ns"
            entry = next((entry for entries in (timing.get("port", []), further_ports)
                          for entry in first(entries, port, mode) if key in entry), None)
            if entry is None:
                fail(f"{' and '.join([path, *further])} give {port} ({direction}) no budget in {mode}")
            minimum, maximum = entry[key]
            return maximum * 1000, minimum * 1000

        common = [entry for entry in timing.get("port", []) if entry.get("name") in (["*"], "*")]
        driver = next((entry["driver"] for entry in common if "driver" in entry), None)
        load = next((entry["load_ff"] for entry in common if "load_ff" in entry), None)
        if driver is None or load is None:
            fail(f"{path} names no driver or load for every port")
    else:
        clock_ports, lookup, driver, load = read_sdc_budgets(sdc_pattern, ports, kind, periods)

    budgets = {}
    for port, direction in ports.items():
        group = group_of(port, kind)
        if group is not None:
            _, _, clock, mode = group
            budgets[port] = (clock, mode, *lookup(port, direction, mode, clock))
    freed = {port: (clock, mode, *lookup(port, ports[port], mode, clock))
             for port, mode, clock in FREED[kind]}
    clocks = {key: (clock_ports[key], *values) for key, values in periods.items()}
    return clocks, budgets, freed, lookup, driver, load


def read_sdc_budgets(pattern, ports, kind, periods):
    sdc = {}
    for mode in compared_modes(kind):
        path = Path(pattern.format(mode=mode))
        if not path.is_file():
            fail(f"missing files: {path}")
        sdc[mode] = read_mode_sdc(path)

    # A hand-off SDC of another period than the limits' would shift the budgets that follow
    # the period against flat timing, so it fails.
    clock_ports = {}
    for (clock, mode), (period, _, _) in periods.items():
        found = sdc[mode]["clocks"].get(clock)
        if found is None:
            fail(f"{pattern.format(mode=mode)} creates no clock {clock}")
        if abs(found[1] - period) > 0.05:
            fail(f"{pattern.format(mode=mode)} gives {clock} a period of {found[1]:g} ps, the limits {period:g} ps")
        clock_ports[clock, mode] = found[0]

    def lookup(port, direction, mode, clock):
        delays = sdc[mode]["delays"].get(port, {})
        if sorted(delays) != ["max", "min"] or {entry[0] for entry in delays.values()} != {clock}:
            fail(f"{pattern.format(mode=mode)} gives {port} no minimum and maximum delay against {clock}: {delays}")
        return delays["max"][1], delays["min"][1]

    drivers = set()
    loads = set()
    for port, direction in ports.items():
        group = group_of(port, kind)
        if group is None:
            continue
        found = sdc[group[3]]
        if direction == "input":
            drivers.add(found["drivers"].get(port))
        else:
            loads.add(found["loads"].get(port))
    if len(drivers) != 1 or None in drivers or len(loads) != 1 or None in loads:
        fail(f"{pattern} must give every input one driver and every output one load, not {drivers} and {loads}")
    return clock_ports, lookup, drivers.pop(), loads.pop()


def read_mode_sdc(path):
    found = {"clocks": {}, "delays": {}, "drivers": {}, "loads": {}}
    for line in path.read_text().splitlines():
        if match := re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$", line):
            found["clocks"][match[1]] = (match[3], float(match[2]))
        elif match := re.match(r"set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(\S+)\}\]$",
                               line):
            value, clock, flags, port = match.groups()
            sides = [side for side in ("min", "max") if f"-{side}" in flags.split()] or ["min", "max"]
            for side in sides:
                found["delays"].setdefault(port, {})[side] = (clock, float(value))
        elif match := re.match(r"set_driving_cell -lib_cell (\S+) .*\[get_ports \{(\S+)\}\]$", line):
            found["drivers"][match[2]] = match[1]
        elif match := re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", line):
            found["loads"][match[2]] = float(match[1])
    return found


def mode_clocks(kind):
    pairs = [(clock, mode) for _, _, clock, mode in GROUPS[kind]] + [(clock, mode) for _, mode, clock in FREED[kind]]
    return list(dict.fromkeys(pairs))


def compared_modes(kind):
    return list(dict.fromkeys([mode for _, mode in mode_clocks(kind)] + RESETS[kind][1]))


def group_of(port, kind):
    if reason_not_compared(port, kind) is not None or base_name(port) in [name for name, _, _ in FREED[kind]]:
        return None
    found = [group for group in GROUPS[kind] if any(fnmatch.fnmatchcase(base_name(port), pattern) for pattern in group[1])]
    return found[0] if found else None


def reason_not_compared(port, kind):
    return next((reason for names, reason in NOT_COMPARED[kind] if base_name(port) in names), None)


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


# SESSION RESULTS
def read_ports(path):
    values = {"port": {}, "reference": {}, "reference_fall": {}, "lef_pin": {}, "lib_pin": {}, "macro": {}, "reset": {}, "freed": {}}

    def slack(value):
        return None if value == "none" else float(value)

    for line in path.read_text().splitlines():
        key, *fields = line.split()
        if key in ("kind", "mode", "corner") and len(fields) == 1:
            values[key] = fields[0]
        elif key in ("port", "freed") and len(fields) == 4:
            name, direction, setup, hold = fields
            values[key][name] = (direction, slack(setup), slack(hold))
        elif key == "reference" and len(fields) == 4:
            values["reference"][fields[0]] = (float(fields[1]), float(fields[2]), fields[3])
        elif key == "reference_fall" and len(fields) == 3:
            values["reference_fall"][fields[0]] = (float(fields[1]), float(fields[2]))
        elif key == "macro" and len(fields) == 3 and fields[1] in ("max", "min"):
            values["macro"][fields[0], fields[1]] = fields[2].split(",")
        elif key == "reset" and len(fields) == 8:
            name, bound, target, count, signoff, worst, counted, counted_end = fields
            values["reset"][name, float(bound), target] = {"count": int(count),
                                                           "signoff": float(signoff), "signoff_end": worst,
                                                           "counted": float(counted), "counted_end": counted_end}
        elif key == "reset" and len(fields) == 4:
            values["reset"][fields[0], float(fields[1]), fields[2]] = {"counted": slack(fields[3])}
        elif key == "lef_outline" and len(fields) == 3:
            values["lef_outline"] = (fields[0], float(fields[1]), float(fields[2]))
        elif key == "lef_pin" and len(fields) == 3:
            values["lef_pin"][fields[0]] = (fields[1], fields[2])
        elif key == "lib_pin" and len(fields) == 2:
            values["lib_pin"][fields[0]] = fields[1]
        elif key == "end" and not fields:
            values["end"] = True
        else:
            raise ValueError(f"unparsed line in {path}: {line}")
    if "end" not in values:
        raise ValueError(f"{path} stops before its end")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the level whose models are judged")
    parser.add_argument("--level-kind", choices=sorted(GROUPS), required=True)
    parser.add_argument("--handoff", required=True, help="the level's hand-off folder")
    parser.add_argument("--limits", required=True, help="the level's limits")
    parser.add_argument("--budgets", action="append", default=[], metavar="TOML",
                        help="a file whose [[timing.port]] entries budget the ports that the limits leave out")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF, for the outline")
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", required=True, metavar="LEVEL=PATTERN",
                        help="parasitics of a level, {corner} standing for SS or FF")
    parser.add_argument("--sdc", required=True, help="the level's constraints, for flat timing")
    parser.add_argument("--allowed", required=True)
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps by which the model's slack may exceed the flat slack at a port")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    session = os.environ.get("HANDOFF_SESSION")
    tech_lefs = os.environ.get("HANDOFF_TECH_LEFS")
    libraries = {corner: os.environ.get(f"HANDOFF_LIBS_{corner}") for corner in CORNERS}
    if not session or not tech_lefs or not all(libraries.values()):
        fail("HANDOFF_SESSION, HANDOFF_TECH_LEFS, HANDOFF_LIBS_SS and HANDOFF_LIBS_FF must be set")

    top = arguments.top
    level_kind = arguments.level_kind
    handoff = Path(arguments.handoff)
    model_netlist = handoff / f"{top}.v"
    abstract = handoff / f"{top}.lef"
    models = {corner: handoff / f"{top}_{corner}.lib" for corner in CORNERS}
    netlists = dict(item.split("=", 1) for item in arguments.netlist)
    spef_patterns = dict(item.split("=", 1) for item in arguments.spef)
    if set(spef_patterns) != set(netlists) or top not in netlists:
        fail(f"netlists for {sorted(netlists)} and parasitics for {sorted(spef_patterns)} must name the same levels")
    partitions = [level for level in netlists if level != top]
    instances = partition_instances(netlists[top], partitions)
    if sorted({level for _, level in instances}) != sorted(partitions):
        fail(f"the top netlist does not instantiate every partition: {instances}")

    def parasitics(corner):
        pairs = [("-", spef_patterns[top].format(corner=corner))]
        return pairs + [(name, spef_patterns[level].format(corner=corner)) for name, level in instances]

    needed = [model_netlist, abstract, *models.values(), arguments.limits, *arguments.budgets, arguments.def_file, arguments.sdc,
              arguments.allowed, *netlists.values(), *(spef for corner in CORNERS for _, spef in parasitics(corner)),
              *tech_lefs.split(), *(lib for value in libraries.values() for lib in value.split())]
    missing = sorted({str(path) for path in needed if not Path(path).is_file()})
    if missing:
        fail(f"missing files: {', '.join(missing)}")

    # PORTS AND BUDGETS
    names, declared, ports = netlist_ports(model_netlist, top)
    reset_ports, reset_modes = RESETS[level_kind]
    freed_ports = [name for name, _, _ in FREED[level_kind]]
    unplaced = [port for port in ports if group_of(port, level_kind) is None and reason_not_compared(port, level_kind) is None
                and base_name(port) not in reset_ports + freed_ports]
    if unplaced:
        fail(f"ports in no group: {', '.join(unplaced)}")
    missing_ports = sorted(set(reset_ports + freed_ports) - set(ports))
    if missing_ports:
        fail(f"{model_netlist} has no port {', '.join(missing_ports)}")
    clocks, budgets, freed, lookup, driver, load = read_limits(arguments.limits, ports, level_kind,
                                                               str(handoff / f"{top}_{{mode}}.sdc"), arguments.budgets)
    modes = compared_modes(level_kind)
    macros = os.environ.get("HANDOFF_MACROS", "").split()
    if not macros:
        fail("HANDOFF_MACROS must name the macro cells")

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    wrapper = folder / "chip.v"
    write_wrapper(wrapper, top, names, declared)
    for mode in modes:
        lines = [f"clock {clock} {port} {period:g} {setup:g} {hold:g}"
                 for (clock, clock_mode), (port, period, setup, hold) in clocks.items() if clock_mode == mode]
        lines += [f"driver {driver}", f"load {load:g}"]
        lines += [f"port {port} {ports[port]} {clock} {maximum:g} {minimum:g} "
                  f"{'fall' if group_of(port, level_kind)[0] in FALLING[level_kind] else 'rise'}"
                  for port, (clock, port_mode, maximum, minimum) in budgets.items() if port_mode == mode]
        (folder / f"budgets_{mode}.txt").write_text("\n".join(dict.fromkeys(lines)) + "\n")

    # The output budget of a port that a reset reaches in a mode, against the clock that
    # the mode gives its group, or the mode's only clock.
    def reset_output(port, mode):
        mode_clock_names = [clock for clock, clock_mode in clocks if clock_mode == mode]
        group = group_of(port, level_kind)
        clock = group[2] if group and group[2] in mode_clock_names else None
        if clock is None and len(mode_clock_names) == 1:
            clock = mode_clock_names[0]
        if clock is None or port not in ports or ports[port] != "output":
            fail(f"a reset reaches {port} in {mode}, which has no output budget there")
        return clock, *lookup(port, "output", mode, clock)

    # SESSIONS
    def run(kind, mode, corner, flat=None):
        out = folder / f"{kind}_{mode}_{corner}"
        out.mkdir(parents=True, exist_ok=True)
        result = out / "ports.txt"
        result.unlink(missing_ok=True)
        mode_resets = reset_ports if mode in reset_modes else []
        environment = dict(os.environ, HANDOFF_KIND=kind, HANDOFF_MODE=mode, HANDOFF_CORNER=corner,
                           HANDOFF_OUT=str(out), HANDOFF_TOP=top, HANDOFF_BUDGETS=str(folder / f"budgets_{mode}.txt"),
                           HANDOFF_FREED=" ".join(f"{{{port} {clock} {maximum:g} {minimum:g}}}"
                                                  for port, (clock, freed_mode, maximum, minimum) in freed.items()
                                                  if freed_mode == mode))
        if kind == "flat":
            order = partitions + [top]
            environment.update(FLAT_NETLISTS=" ".join(netlists[level] for level in order),
                               FLAT_LIBS=libraries[corner], FLAT_SDC=arguments.sdc,
                               FLAT_PARASITICS=" ".join(f"{path} {spef}" for path, spef in parasitics(corner)),
                               HANDOFF_MACROS=" ".join(macros), HANDOFF_RESETS=" ".join(mode_resets))
        else:
            bounds = flat["reset"]
            outputs = sorted({target for _, _, target in bounds if target != "registers"})
            environment.update(HANDOFF_TECH_LEFS=tech_lefs, HANDOFF_LEF=str(abstract), HANDOFF_LIBS=libraries[corner],
                               HANDOFF_LIBERTY=str(models[corner]), HANDOFF_WRAPPER=str(wrapper),
                               HANDOFF_REFERENCES=" ".join(f"{clock} {{{early} {late} {pin} "
                                                           f"{' '.join(map(str, flat['reference_fall'][clock]))}}}"
                                                           for clock, (early, late, pin) in flat["reference"].items()),
                               HANDOFF_RESETS=" ".join(f"{{{name} {bound:g} {target}}}" for name, bound, target in sorted(bounds)),
                               HANDOFF_RESET_OUTPUTS=" ".join("{{{} {} {:g} {:g}}}".format(port, *reset_output(port, mode))
                                                              for port in outputs))
        status = subprocess.run(shlex.split(session) + [str(out / "session.log")], env=environment).returncode
        if status != 0 or not result.is_file():
            fail(f"{kind} session {mode}/{corner} failed (exit {status}), see {out / 'session.log'}")
        try:
            values = read_ports(result)
        except ValueError as error:
            fail(str(error))
        if (values.get("kind"), values.get("mode"), values.get("corner")) != (kind, mode, corner):
            fail(f"{result} is not the {kind} session of {mode}/{corner}")
        found_resets = sorted({key[0] for key in values["reset"]})
        if found_resets != sorted(mode_resets):
            fail(f"{result} gives bounds for the resets {found_resets}, not {sorted(mode_resets)}")
        if kind == "model" and sorted(values["reset"]) != sorted(flat["reset"]):
            fail(f"{result} gives the reset bounds {sorted(values['reset'])}, flat timing {sorted(flat['reset'])}")
        wanted_freed = sorted(port for port, entry in freed.items() if entry[1] == mode)
        if sorted(values["freed"]) != wanted_freed:
            fail(f"{result} gives figures for the freed ports {sorted(values['freed'])}, not {wanted_freed}")
        return (kind, mode, corner), values

    pairs = [(mode, corner) for mode in modes for corner in CORNERS]
    results = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results.update(pool.map(lambda pair: run("flat", *pair), pairs))
        for mode, corner in pairs:
            wanted = {clock for clock, clock_mode in clocks if clock_mode == mode}
            for key in ("reference", "reference_fall"):
                found = results["flat", mode, corner][key]
                if set(found) != wanted:
                    fail(f"flat {mode}/{corner} gives references for {sorted(found)}, not {sorted(wanted)}")
        results.update(pool.map(lambda pair: run("model", *pair, results["flat", *pair]), pairs))

    # ABSTRACT AND MODEL PINS
    problems = []
    width, height = die_outline(arguments.def_file)
    for mode, corner in pairs:
        values = results["model", mode, corner]
        kind, lef_width, lef_height = values.get("lef_outline", ("none", 0, 0))
        if kind != "BLOCK" or abs(lef_width - width) > 0.0005 or abs(lef_height - height) > 0.0005:
            problems.append(f"the abstract is {kind} {lef_width:.3f} x {lef_height:.3f} um, "
                            f"the die {width:.3f} x {height:.3f} um")
        signal = {name: entry[0] for name, entry in values["lef_pin"].items() if entry[1] == "signal"}
        supply = {name: entry[1] for name, entry in values["lef_pin"].items() if entry[1] != "signal"}
        for label, found in (("abstract", signal), (f"{corner} model", values["lib_pin"])):
            for port in sorted(set(ports) - set(found)):
                problems.append(f"{port} is missing from the {label}")
            for port in sorted(set(found) - set(ports)):
                problems.append(f"the {label} has {port}, which the netlist has not")
            for port in sorted(set(found) & set(ports)):
                if found[port] != ports[port]:
                    problems.append(f"{port} is {found[port]} in the {label}, {ports[port]} in the netlist")
        if sorted(supply.values()) != ["ground", "power"]:
            problems.append(f"the abstract's supply pins are {supply}, not one power and one ground")
    problems = list(dict.fromkeys(problems))

    # COMPARISON
    print(f"hand-off timing of {top}: the views of {handoff} against flat timing of the final netlists")
    first = results["model", *pairs[0]]
    print(f"    abstract {abstract}: {len(first['lef_pin'])} pins, outline {first['lef_outline'][1]:.3f} x "
          f"{first['lef_outline'][2]:.3f} um, die {width:.3f} x {height:.3f} um")
    for mode, corner in pairs:
        for clock, (early, late, pin) in results["flat", mode, corner]["reference"].items():
            model_reference = results["model", mode, corner]["reference"].get(clock)
            if model_reference != (early, late, pin):
                problems.append(f"the model session of {mode}/{corner} counts {clock} from {model_reference}")
            early_fall, late_fall = results["flat", mode, corner]["reference_fall"][clock]
            if results["model", mode, corner]["reference_fall"].get(clock) != (early_fall, late_fall):
                problems.append(f"the model session of {mode}/{corner} counts the falling edge of {clock} from "
                                f"{results['model', mode, corner]['reference_fall'].get(clock)}")
            print(f"    {mode}/{corner}: {clock} budgets count from {pin}, early {early:.1f} ps, late {late:.1f} ps "
                  f"(falling edge {early_fall:.1f} and {late_fall:.1f} ps after it)")
    print(f"    acceptance: the model's slack at no port exceeds the flat slack by more than {arguments.tolerance:g} ps, "
          f"and no port misses its budget in either (a reset's bound in flat timing alone)")

    table = ["port group mode check corner model_ps flat_ps model_minus_flat_ps"]
    deviations_of = {}
    notes = []

    # One row of the table: the members' figures of one check, model against flat.
    # A reset's bound is judged on its sign-off figure, so a model that misses it with
    # flat timing inside it is pessimistic and only noted.
    def compare(group, mode, check, corner, members, model, flat, index, model_budget=True):
        deviations = []
        untimed = 0
        for port in members:
            if port not in model or port not in flat:
                problems.append(f"{port} is missing from the {'model' if port not in model else 'flat'} "
                                f"session of {mode}/{corner}")
                continue
            model_slack, flat_slack = model[port][index], flat[port][index]
            table.append(f"{port} {group} {mode} {check} {corner} {model_slack} {flat_slack} "
                         f"{'' if None in (model_slack, flat_slack) else f'{model_slack - flat_slack:.2f}'}")
            if model_slack is None and flat_slack is None:
                untimed += 1
                continue
            if model_slack is None:
                problems.append(f"{port}: the model times no {check} path at {corner}, flat timing gives {flat_slack:.1f} ps")
                continue
            if flat_slack is None:
                problems.append(f"{port}: flat timing times no {check} path at {corner}, the model gives {model_slack:.1f} ps")
                continue
            if flat_slack < 0:
                problems.append(f"{port}: {check} slack {flat_slack:.1f} ps at {corner} in flat timing")
            if model_slack < 0 and model_budget:
                problems.append(f"{port}: {check} slack {model_slack:.1f} ps at {corner} by the model")
            elif model_slack < 0:
                notes.append(f"{port}: {check} in {mode} at {corner} reads {model_slack:.1f} ps by the model, "
                             f"{flat_slack:.1f} ps flat with the clock latency counted")
            deviation = model_slack - flat_slack
            deviations.append((deviation, port, model_slack, flat_slack))
            deviations_of[port, mode, check, corner] = deviation
            if deviation > arguments.tolerance:
                problems.append(f"{port}: {check} at {corner} is {deviation:.1f} ps more optimistic by the model "
                                f"({model_slack:.1f} against {flat_slack:.1f} ps)")
        if not deviations:
            print(f"{group:<7} {mode:<11} {check:<6} {corner:<7} {len(members):>5} {untimed:>8}  no port timed by both")
            problems.append(f"group {group}: no {check} figure in {mode} at {corner} to compare")
            return
        high = max(deviations)
        low = min(deviations)
        over = sum(1 for entry in deviations if entry[0] > arguments.tolerance)
        print(f"{group:<7} {mode:<11} {check:<6} {corner:<7} {len(members):>5} {untimed:>8} "
              f"{min(entry[2] for entry in deviations):>12.1f} {min(entry[3] for entry in deviations):>11.1f} "
              f"{f'{high[0]:+.1f} {high[1]}':>32} {f'{low[0]:+.1f} {low[1]}':>32} {over:>5}")

    print(f"{'group':<7} {'mode':<11} {'check':<6} {'corner':<7} {'ports':>5} {'untimed':>8} {'model worst':>12} "
          f"{'flat worst':>11} {'most optimistic':>32} {'most pessimistic':>32} {'over':>5}")
    setup_only = []
    for group, patterns, clock, mode in GROUPS[level_kind]:
        members = [port for port in ports if group_of(port, level_kind) and group_of(port, level_kind)[0] == group]
        if not members:
            problems.append(f"no port of the group {group}")
        for check, corner, index in CHECKS:
            if check == "hold" and group in SETUP_ONLY[level_kind]:
                setup_only.append((group, mode, corner, members))
                continue
            compare(group, mode, check, corner, members,
                    results["model", mode, corner]["port"], results["flat", mode, corner]["port"], index)

    # FREED PORTS
    for port, (clock, mode, maximum, minimum) in freed.items():
        for check, corner, index in CHECKS:
            compare(port, mode, check, corner, [port],
                    results["model", mode, corner]["freed"], results["flat", mode, corner]["freed"], index)

    # RESET BOUNDS
    # Setup alone, since hold is false from both resets where they are bounded. Each bound
    # of a port is compared for the registers and for each output it reaches, as members
    # named port@bound/registers and port@bound/output.
    def bound_name(name, bound, target):
        return f"{name}@{bound:g}/{target}"

    for mode in reset_modes:
        for check, corner, index in [entry for entry in CHECKS if entry[0] == "setup"]:
            model = {bound_name(*key): (None, entry["counted"], None)
                     for key, entry in results["model", mode, corner]["reset"].items()}
            flat = {bound_name(*key): (None, entry["counted"], None)
                    for key, entry in results["flat", mode, corner]["reset"].items()}
            compare("bound", mode, check, corner, sorted(flat), model, flat, index, model_budget=False)
    (folder / "ports.txt").write_text("\n".join(table) + "\n")

    # Hold of the groups compared for setup alone, in flat timing.
    for group, mode, corner, members in setup_only:
        flat = results["flat", mode, corner]["port"]
        figures = [(flat[port][2], port) for port in members if port in flat and flat[port][2] is not None]
        if len(figures) != len(members):
            problems.append(f"group {group}: flat timing gives no hold figure in {mode} at {corner} for "
                            f"{', '.join(sorted(set(members) - {port for _, port in figures}))}")
        for value, port in figures:
            if value < 0:
                problems.append(f"{port}: hold slack {value:.1f} ps at {corner} in flat timing")
        if figures:
            worst = min(figures)
            print(f"{group:<7} {mode:<11} {'hold':<6} {corner:<7} {len(members):>5} {'':>8} {'not compared':>12} "
                  f"{worst[0]:>11.1f}  flat timing only, worst at {worst[1]}")
    for group, reason in SETUP_ONLY[level_kind].items():
        print(f"    {group}: hold not compared, since {reason}")

    if reset_ports:
        print("reset bounds: flat timing as sign-off times it (the path delay, no clock latency), and with the capture "
              "clock's arrival and setup uncertainty counted as in the model")
        print(f"    {'port':<11} {'mode':<11} {'corner':<7} {'bound':>8} {'endpoints':>13} {'sign-off':>9} {'counted':>8} "
              f"{'model':>8}  worst endpoint in sign-off")
        for mode in reset_modes:
            for corner in CORNERS:
                for (name, bound, target), flat in sorted(results["flat", mode, corner]["reset"].items()):
                    model = results["model", mode, corner]["reset"][name, bound, target]["counted"]
                    if flat["signoff"] < 0:
                        problems.append(f"{bound_name(name, bound, target)}: its bound in {mode} at {corner} is missed by "
                                        f"{-flat['signoff']:.1f} ps in flat timing")
                    endpoints = f"{flat['count']} registers" if target == "registers" else target
                    print(f"    {name:<11} {mode:<11} {corner:<7} {bound:>8.1f} {endpoints:>13} "
                          f"{flat['signoff']:>9.1f} {flat['counted']:>8.1f} {'none' if model is None else f'{model:.1f}':>8}  "
                          f"{flat['signoff_end']}")
        for note in notes:
            print(f"    pessimistic, not judged: {note}")

    # SRAM DERATE
    # The models' delay arcs carry the design-wide derate alone. A port whose worst path
    # passes a macro shows the difference in its own comparison, which the list names.
    through = []
    for group, patterns, clock, mode in GROUPS[level_kind]:
        for check, corner, index in CHECKS:
            side = "max" if check == "setup" else "min"
            for (port, path_side), pins in results["flat", mode, corner]["macro"].items():
                if path_side == side and group_of(port, level_kind) and group_of(port, level_kind)[0] == group:
                    through.append((port, mode, check, corner, pins, deviations_of.get((port, mode, check, corner))))
    print("SRAM derate: the models' delay arcs take the design-wide derate, not the macros' 10%, so its effect is "
          "given per port against flat timing")
    if not through:
        print(f"    no compared port's worst path passes a macro ({', '.join(macros)}) in any mode or corner, "
              f"so the derate moves none of the figures above")
    else:
        print(f"    {'port':<24} {'mode':<11} {'check':<6} {'corner':<7} {'model - flat':>12}  macro pins")
        for port, mode, check, corner, pins, deviation in sorted(through):
            figure = "none" if deviation is None else f"{deviation:+.1f}"
            print(f"    {port:<24} {mode:<11} {check:<6} {corner:<7} {figure:>12}  {', '.join(pins[:2])}"
                  f"{f' and {len(pins) - 2} more' if len(pins) > 2 else ''}")

    others = sorted(port for port in ports if reason_not_compared(port, level_kind) is not None)
    print(f"not compared: {', '.join(others)}")
    for names_of, reason in NOT_COMPARED[level_kind]:
        print(f"    {', '.join(names_of)}: {reason}")
    for problem in problems[:40]:
        print(f"    {problem}")
    if len(problems) > 40:
        print(f"    and {len(problems) - 40} more")
    if problems:
        print(f"HANDOFF-TIMING FAIL: {len(problems)} problems")
        sys.exit(1)
    print("HANDOFF-TIMING PASS")


if __name__ == "__main__":
    main()
