#!/usr/bin/env -S python3 -u
import argparse
import math
import re
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

# Library corners of the kit: supply in volts, temperature in C.
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0)}
TIMING_CORNER = "SS"
SECONDS_PER_YEAR = 365.25 * 86400

# Inputs held while one input is swept. Scan is off and the flop is out of reset.
HELD_HIGH = {"SETN", "RESETN", "D"}
HELD_LOW = {"SE", "SI"}

# STIMULUS
# The first clock edge loads the old value, the second samples the swept input.
# Liberty slews are 10% to 90%, so a ramp lasts 1.25 times the slew.
FIRST_EDGE = 100e-12
SECOND_EDGE = 600e-12
RAMP_PER_SLEW = 1.25
SETTLE = 1000e-12
SETTLED_BAND = 0.1
NOMINAL_LEAD = 150e-12
# The run starts from zero with the supply ramping up, because the operating point does
# not converge at a reltol below the default. Steps of 1 ps left errors of a few
# femtoseconds in the effective input time, which bent the fit, and 0.5 ps did not.
SUPPLY_RAMP = 20e-12
SPICE_OPTIONS = "reltol=1e-6"
MAX_STEP = "0.5p"

# BISECTION AND SWEEP
# The bisection stops far below the sweep's smallest offset. The fit takes the offsets
# from FIT_MIN, above the floor that reltol leaves, to FIT_MAX, below which the delay
# still grows by tau for each factor e. With the slews and load of the 813.8 ps layout
# the SDFHx1 delay jumped by 27 ps between 1e-16 and 1.8e-16 s and fell back below
# 1e-16 s, so the floor is taken a decade above that.
BISECTION_FLOOR = 1e-21
SWEEP_OFFSETS = np.logspace(-18, -11, 29)
FIT_MIN = 1e-15
FIT_MAX = 1e-13
FIT_MIN_POINTS = 9
FIT_R2 = 0.999
SLOPE_AGREEMENT = 0.15
LARGEST_MERGED_OHMS = 1000.0


class CharacterizationError(Exception):
    pass


# CELL NETLIST
def read_cards(path):
    cards = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("+") and cards:
            cards[-1] += " " + line[1:]
        elif line.strip() and not line.startswith("*"):
            cards.append(line)
    return [re.sub(r"\s\$\S+", "", card).split() for card in cards]


def spice_value(text):
    match = re.fullmatch(r"([-+0-9.eE]+)(meg|[fpnumak]?)", text.lower())
    if not match:
        raise CharacterizationError(f"unreadable value {text}")
    scale = {"": 1, "f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "a": 1e-18, "k": 1e3, "meg": 1e6}
    return float(match.group(1)) * scale[match.group(2)]


def cell_netlist(kit_netlist, cell):
    """The extracted cell flattened, with its wire resistors shorted and every capacitor kept."""
    subckts = {}
    current = None
    for card in read_cards(kit_netlist):
        keyword = card[0].lower()
        if keyword == ".subckt":
            name = card[1]
            current = (name, [node.lower() for node in card[2:]], []) if name == cell or name.startswith(f"PM_{cell}%") \
                else None
            if current:
                subckts[name] = current
        elif keyword == ".ends":
            current = None
        elif current:
            current[2].append(card)
    if cell not in subckts:
        raise CharacterizationError(f"{cell} is not in {kit_netlist}")

    _, ports, body = subckts[cell]
    devices, capacitors, resistors = [], [], []

    def add(card, rename):
        kind = card[0][0].lower()
        if kind == "m":
            parameters = [word for word in card[6:] if not word.lower().startswith("w=")]
            devices.append(([rename(node) for node in card[1:5]], card[5], parameters))
        elif kind == "c":
            capacitors.append((rename(card[1]), rename(card[2]), spice_value(card[3])))
        elif kind == "r":
            resistors.append((rename(card[1]), rename(card[2]), spice_value(card[3])))
        else:
            raise CharacterizationError(f"unexpected card in {cell}: {' '.join(card)}")

    for card in body:
        if card[0][0].lower() != "x":
            add(card, str.lower)
            continue
        name, nodes = card[-1], [node.lower() for node in card[1:-1]]
        if name not in subckts or len(subckts[name][1]) != len(nodes):
            raise CharacterizationError(f"instance {card[0]} of {cell} does not match {name}")
        mapping = dict(zip(subckts[name][1], nodes))
        prefix = re.sub(r"\W", "_", card[0].lower())
        for inner in subckts[name][2]:
            add(inner, lambda node, mapping=mapping, prefix=prefix: mapping.get(node.lower(), f"{prefix}_{node.lower()}"))

    # Shorted resistors merge their nodes. A merged group takes a port's name if it has
    # one, and otherwise a name from the cell's own level.
    own = {node for nodes, _, _ in devices for node in nodes}
    rank = {node: 0 if node in ports else 1 if node in own else 2 for first, second, _ in resistors
            for node in (first, second)}
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second, ohms in resistors:
        if ohms > LARGEST_MERGED_OHMS:
            raise CharacterizationError(f"{cell} has a {ohms:.0f} ohm resistor, too large to short")
        a, b = root(first), root(second)
        if a != b:
            if rank.get(b, 1) < rank.get(a, 1):
                a, b = b, a
            parent[b] = a
    if len({root(port) for port in ports}) != len(ports):
        raise CharacterizationError(f"shorting the resistors of {cell} joins two of its ports")

    lines = [f".subckt {cell} {' '.join(ports)}"]
    for index, (nodes, model, parameters) in enumerate(devices):
        lines.append(f"N{index} {' '.join(root(node) for node in nodes)} {model} {' '.join(parameters)}")
    kept = 0
    for first, second, farads in capacitors:
        a, b = root(first), root(second)
        if a != b:
            lines.append(f"C{kept} {a} {b} {farads:.6e}")
            kept += 1
    lines.append(".ends")

    # The latch nodes are those that drive a gate inside the cell. They and QN must all
    # sit at a rail when the run ends.
    watched = sorted({root(nodes[1]) for nodes, _, _ in devices} - set(ports)) + ["qn"]
    summary = (f"{cell}: {len(devices)} transistors, {kept} capacitors "
               f"({sum(farads for _, _, farads in capacitors) * 1e15:.3f} fF), {len(resistors)} resistors shorted "
               f"(largest {max((ohms for _, _, ohms in resistors), default=0):.1f} ohm)")
    return "\n".join(lines) + "\n", ports, watched, summary


# ONE SIMULATION
class Case:
    def __init__(self, cell, pin, direction, corner, conditions, netlist, ports, watched, folder, models):
        self.cell, self.pin, self.direction, self.corner = cell, pin, direction, corner
        self.clock_slew, self.input_slew, self.load = conditions
        self.netlist, self.ports, self.watched, self.folder, self.models = netlist, ports, watched, folder, models
        self.supply, self.temperature = CORNERS[corner]
        self.runs = 0
        # The swept input's new value is 1 when it rises. QN then ends at its complement,
        # and a released RESETN lets the flop take its held D of 1.
        self.new_q = 1 if direction == "rise" else 0

    @property
    def name(self):
        return f"{self.cell}_{self.pin}_{self.direction}_{self.corner}"

    def deck(self, offset, wave):
        supply = self.supply

        def ramp(level_from, level_to, middle, slew):
            length = RAMP_PER_SLEW * slew
            return f"{middle - length / 2:.15e} {level_from} {middle + length / 2:.15e} {level_to}"

        clock = (f"0 0 {ramp(0, supply, FIRST_EDGE, self.clock_slew)} "
                 f"{ramp(supply, 0, (FIRST_EDGE + SECOND_EDGE) / 2, self.clock_slew)} "
                 f"{ramp(0, supply, SECOND_EDGE, self.clock_slew)}")
        old, new = (0, supply) if self.direction == "rise" else (supply, 0)
        swept = f"0 0 {SUPPLY_RAMP:.3e} {old} {ramp(old, new, SECOND_EDGE + offset, self.input_slew)}"

        # Held inputs are tied to the rails, since a source at a gate alone made ngspice fail
        # its steps on that source's current.
        nodes = []
        for port in self.ports:
            upper = port.upper()
            if upper in ("CLK", "QN", "VDD") or upper == self.pin:
                nodes.append(port)
            elif upper in HELD_HIGH:
                nodes.append("vdd")
            elif upper in HELD_LOW or upper == "VSS":
                nodes.append("0")
            else:
                raise CharacterizationError(f"{self.cell} has an input {port} with no held value")

        # ngspice can fail a step within a femtosecond of its stop time, so the run goes on
        # past the time at which the nodes are read.
        stop = SECOND_EDGE + SETTLE + 20e-12
        vectors = " ".join(f"v(xflop.{node})" for node in self.watched[:-1])
        return "\n".join([
            f"* {self.cell} {self.pin} {self.direction} at {self.corner}, input {offset:.6e} s from the clock",
            f".include {self.models}",
            f".include {self.netlist}",
            f".temp {self.temperature}",
            f".option {SPICE_OPTIONS}",
            f"Vsupply vdd 0 pwl(0 0 {SUPPLY_RAMP:.3e} {supply})",
            f"Vclock clk 0 pwl({clock})",
            f"Vswept {self.pin.lower()} 0 pwl({swept})",
            f"Xflop {' '.join(nodes)} {self.cell}",
            f"Cload qn 0 {self.load:.6e}",
            f".tran 0.1p {stop:.6e} 0 {MAX_STEP} uic",
            ".control",
            "set wr_singlescale",
            "run",
            f"wrdata {wave} {vectors} v(qn)",
            "echo simulation_done",
            "quit",
            ".endc",
            ".end",
        ]) + "\n"

    def simulate(self, offset, slots):
        """(captured, resolution delay or None) with the swept edge at offset from the clock edge."""
        self.runs += 1
        deck = self.folder / f"run{self.runs:03d}.cir"
        log = deck.with_suffix(".log")
        wave = deck.with_suffix(".txt")
        wave.unlink(missing_ok=True)
        deck.write_text(self.deck(offset, wave.name))
        with slots:
            run = subprocess.run(["ngspice", "-b", deck.name], cwd=self.folder, capture_output=True, text=True,
                                 timeout=600)
        output = run.stdout + run.stderr
        log.write_text(output)
        read = SECOND_EDGE + SETTLE
        stopped = re.search(r"Timestep too small; time = (\S+),", output)
        if run.returncode != 0 or "simulation_done" not in run.stdout or "solution failed" in output \
                or (stopped and float(stopped.group(1)) < read) or not wave.is_file():
            raise CharacterizationError(f"simulation failed: {deck} (see {log})")
        data = np.loadtxt(wave, ndmin=2)
        if data.shape[1] != len(self.watched) + 1 or data[-1, 0] < read:
            raise CharacterizationError(f"simulation stopped short or wrote other nodes: {wave}")
        time, voltages = data[:, 0], data[:, 1:]
        wave.unlink()

        final = np.array([np.interp(read, time, column) for column in voltages.T])
        unsettled = [node for node, value in zip(self.watched, final)
                     if min(value, self.supply - value) > SETTLED_BAND * self.supply]
        if unsettled:
            raise CharacterizationError(f"{', '.join(unsettled)} of {self.cell} not resolved "
                                        f"{SETTLE * 1e12:.0f} ps after the clock: {deck}")
        if (final[-1] < self.supply / 2) != (self.new_q == 1):
            return False, None

        # Resolved is when QN enters its band around its final value. Its crossing of half
        # the supply is not enough, since a latch node held near the metastable level can
        # leave QN drifting across it.
        deviation = np.abs(voltages[:, -1] - final[-1]) / self.supply
        away = np.nonzero((deviation > SETTLED_BAND) & (time > SECOND_EDGE) & (time < read))[0]
        if not len(away):
            raise CharacterizationError(f"no node of {self.cell} moved after the clock: {deck}")
        index = away[-1]
        share = (deviation[index] - SETTLED_BAND) / (deviation[index] - deviation[index + 1])
        return True, time[index] + share * (time[index + 1] - time[index]) - SECOND_EDGE


# METASTABILITY OF ONE CASE
def characterize(case, window, slots):
    case.folder.mkdir(parents=True, exist_ok=True)
    for old in case.folder.glob("run*"):
        old.unlink()

    # Coarse scan for the one step from captured to missed.
    offsets = np.linspace(window[0], window[1], 11)
    outcomes = [case.simulate(offset, slots)[0] for offset in offsets]
    changes = [index for index in range(len(offsets) - 1) if outcomes[index] != outcomes[index + 1]]
    if not changes:
        state = "captured" if outcomes[0] else "missed"
        raise CharacterizationError(f"{case.name}: every input edge from {window[0] * 1e12:.1f} to "
                                    f"{window[1] * 1e12:.1f} ps is {state}, the sweep never reaches the "
                                    "metastable region")
    if len(changes) > 1 or not outcomes[changes[0]]:
        raise CharacterizationError(f"{case.name}: the outcome does not change once from captured to missed "
                                    f"between {window[0] * 1e12:.1f} and {window[1] * 1e12:.1f} ps")

    early, late = offsets[changes[0]], offsets[changes[0] + 1]
    while late - early > BISECTION_FLOOR:
        middle = (early + late) / 2
        if middle in (early, late):
            break
        if case.simulate(middle, slots)[0]:
            early = middle
        else:
            late = middle
    metastable = early

    # Delay against the offset before the metastable point.
    nominal_captured, nominal = case.simulate(metastable - NOMINAL_LEAD, slots)
    if not nominal_captured:
        raise CharacterizationError(f"{case.name}: an edge {NOMINAL_LEAD * 1e12:.0f} ps early is not captured")
    # Below FIT_MIN the outcome is left to the simulator's tolerances, so a miss there is
    # recorded and not fitted.
    points = []
    for distance in SWEEP_OFFSETS:
        captured, delay = case.simulate(metastable - distance, slots)
        if not captured and distance >= FIT_MIN:
            raise CharacterizationError(f"{case.name}: an edge {distance:.1e} s before the metastable point is "
                                        "missed, so the outcome is not monotonic there")
        points.append((distance, delay))
    with open(case.folder / "sweep.tsv", "w") as stream:
        stream.write(f"# metastable point {metastable:.9e} s from the clock edge, nominal delay {nominal:.6e} s\n")
        stream.write("offset_s\tdelay_s\n")
        for distance, delay in points:
            stream.write(f"{distance:.3e}\t{'missed' if delay is None else f'{delay:.6e}'}\n")

    # FIT
    fitted = [(distance, delay) for distance, delay in points if FIT_MIN <= distance <= FIT_MAX]
    if len(fitted) < FIT_MIN_POINTS:
        raise CharacterizationError(f"{case.name}: {len(fitted)} points to fit, {FIT_MIN_POINTS} needed")
    logs = np.log([distance for distance, _ in fitted])
    delays = np.array([delay for _, delay in fitted])
    slope, intercept = np.polyfit(logs, delays, 1)
    tau = -slope
    residual = delays - (slope * logs + intercept)
    r2 = 1 - np.sum(residual ** 2) / np.sum((delays - delays.mean()) ** 2)
    half = len(fitted) // 2
    slopes = [-np.polyfit(logs[part], delays[part], 1)[0] for part in (slice(0, half + 1), slice(half, None))]
    if tau <= 0 or r2 < FIT_R2 or abs(slopes[0] - slopes[1]) > SLOPE_AGREEMENT * tau:
        raise CharacterizationError(f"{case.name}: delay is not linear in the log of the offset between "
                                    f"{FIT_MIN:.0e} and {FIT_MAX:.0e} s (tau {tau * 1e12:.2f} ps, r2 {r2:.5f}, "
                                    f"halves {slopes[0] * 1e12:.2f} and {slopes[1] * 1e12:.2f} ps)")

    # The window takes both sides of the metastable point, the missed side assumed to
    # mirror the captured one: an edge within T0 * exp(-t / tau) of it leaves the output
    # unresolved t after the nominal delay.
    window_t0 = 2 * math.exp((intercept - nominal) / tau)
    return {"case": case, "metastable": metastable, "nominal": nominal, "tau": tau, "t0": window_t0, "r2": r2,
            "halves": slopes, "points": points, "fitted": len(fitted), "runs": case.runs}


# TIMING AND CROSSINGS
def read_paths(path):
    synchronizers, ended = {}, False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["end"]:
            if int(words[1]) != len(synchronizers):
                raise CharacterizationError(f"{path}: end counts {words[1]}, {len(synchronizers)} listed")
            ended = True
        elif words[:1] == ["synchronizer"] and len(words) % 2 == 0:
            fields = dict(zip(words[2::2], words[3::2]))
            fields["name"] = words[1]
            synchronizers[words[1]] = fields
        else:
            raise CharacterizationError(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        raise CharacterizationError(f"{path} stops before its end")
    return synchronizers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="ASAP7 kit folder with models/ and netlist/")
    parser.add_argument("--timing", action="append", required=True, metavar="FILE",
                        help="sync_paths.txt of a flat timing run, one for each core period")
    parser.add_argument("--crossing", action="append", required=True, metavar="NAME:PIN:RATE",
                        help="a synchronizer into the clock, its asynchronous first-stage input and its "
                             "transition rate in Hz")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), default=None)
    parser.add_argument("--window", nargs=2, type=float, default=[-150.0, 100.0], metavar=("EARLY_PS", "LATE_PS"),
                        help="range of the swept edge against the clock edge for the coarse scan")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    corners = arguments.corner or sorted(CORNERS)
    if TIMING_CORNER not in corners:
        sys.exit(f"the {TIMING_CORNER} corner, which the timing signs off at, must be characterized")
    out = Path(arguments.out).resolve()
    kit = Path(arguments.kit)

    try:
        crossings = {}
        for item in arguments.crossing:
            name, pin, rate = item.split(":")
            crossings[name] = (pin, float(rate))

        # Each timing run must list exactly the crossings into the clock.
        periods = []
        for path in arguments.timing:
            found = {name: fields for name, fields in read_paths(path).items() if fields["clock"] == arguments.clock}
            if set(found) != set(crossings):
                raise CharacterizationError(f"{path} times synchronizers into {arguments.clock} "
                                            f"{sorted(found)}, and the crossings listed are {sorted(crossings)}")
            period = {float(fields["period_ps"]) for fields in found.values()}
            if len(period) != 1:
                raise CharacterizationError(f"{path} gives {arguments.clock} several periods: {sorted(period)}")
            periods.append((period.pop(), path, found))
        reference = periods[0][2]
        for _, path, found in periods[1:]:
            for name, fields in found.items():
                if (fields["first"], fields["second"]) != (reference[name]["first"], reference[name]["second"]):
                    raise CharacterizationError(f"{path} maps {name} to other cells than {arguments.timing[0]}")

        # CASES
        # One case for each first-stage cell, swept input, direction and corner, at the
        # slowest clock and input slews and the largest load that the cell sees in the layout.
        netlists = {}
        groups = {}
        for name, (pin, _) in crossings.items():
            fields = reference[name]
            key = (fields["first"], pin)
            slew_key = f"slew_{pin}_ps"
            if slew_key not in fields:
                raise CharacterizationError(f"{name}: its first stage {fields['first']} has no {pin} in the timing")
            conditions = groups.setdefault(key, [0.0, 0.0, 0.0])
            conditions[0] = max(conditions[0], float(fields["clock_slew_ps"]) * 1e-12)
            conditions[1] = max(conditions[1], float(fields[slew_key]) * 1e-12)
            conditions[2] = max(conditions[2], float(fields["load_ff"]) * 1e-15)

        (out / "netlists").mkdir(parents=True, exist_ok=True)
        (out / ".spiceinit").write_text(f"set num_threads=1\nosdi {kit / 'models/osdi/bsimcmg.osdi'}\n")
        summaries = []
        for cell, _ in groups:
            if cell in netlists:
                continue
            vt = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
            if not vt:
                raise CharacterizationError(f"{cell} is not an ASAP7 cell")
            text, ports, watched, summary = cell_netlist(kit / f"netlist/asap7sc7p5t_28_{vt.group(1)}.sp", cell)
            path = out / "netlists" / f"{cell}.sp"
            path.write_text(text)
            netlists[cell] = (path, ports, watched)
            summaries.append(summary)

        cases = []
        for (cell, pin), conditions in groups.items():
            directions = ["rise"] if pin == "RESETN" else ["rise", "fall"]
            for direction in directions:
                for corner in corners:
                    path, ports, watched = netlists[cell]
                    folder = out / "decks" / f"{cell}_{pin}_{direction}_{corner}"
                    models = kit / f"models/ngspice/7nm_{corner}.pm"
                    cases.append(Case(cell, pin, direction, corner, conditions, path, ports, watched, folder, models))
        # ngspice reads .spiceinit from the folder that it runs in.
        for case in cases:
            case.folder.mkdir(parents=True, exist_ok=True)
            (case.folder / ".spiceinit").write_text((out / ".spiceinit").read_text())

        slots = threading.Semaphore(max(1, arguments.jobs))
        window = [value * 1e-12 for value in arguments.window]
        pool = ThreadPoolExecutor(max_workers=max(1, arguments.jobs))
        try:
            results = list(pool.map(lambda case: characterize(case, window, slots), cases))
        finally:
            pool.shutdown(cancel_futures=True)
    except (CharacterizationError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        sys.exit(f"sync-mtbf: {error}")

    # CHARACTERIZATION
    lines = ["metastability of the first-stage cells, transistor level with the cells' extracted capacitance",
             *[f"    {summary}" for summary in summaries],
             f"{'cell':<24} {'input':<7} {'edge':<5} {'corner':<6} {'clock slew':>10} {'input slew':>10} "
             f"{'load fF':>7} {'point ps':>9} {'nominal ps':>10} {'tau ps':>7} {'T0 ps':>9} {'r2':>8} {'runs':>5}"]
    for result in results:
        case = result["case"]
        lines.append(f"{case.cell:<24} {case.pin:<7} {case.direction:<5} {case.corner:<6} "
                     f"{case.clock_slew * 1e12:>10.1f} {case.input_slew * 1e12:>10.1f} {case.load * 1e15:>7.3f} "
                     f"{result['metastable'] * 1e12:>9.2f} {result['nominal'] * 1e12:>10.2f} "
                     f"{result['tau'] * 1e12:>7.3f} {result['t0'] * 1e12:>9.3g} {result['r2']:>8.5f} {result['runs']:>5}")
    (out / "characterization.txt").write_text("\n".join(lines) + "\n")

    # MTBF
    # Each transition of a crossing is equally often a rise or a fall. The chance that one
    # transition leaves the first stage unresolved at the second stage's setup is its
    # window over the clock period.
    by_case = {(result["case"].cell, result["case"].pin, result["case"].corner): [] for result in results}
    for result in results:
        by_case[(result["case"].cell, result["case"].pin, result["case"].corner)].append(result)
    table = [f"MTBF at {TIMING_CORNER} into {arguments.clock}",
             f"{'crossing':<34} {'first stage':<24} {'second stage':<24} {'input':<7} {'period ps':>9} "
             f"{'t_r ps':>7} {'f_data Hz':>9} {'per edge':>9} {'MTBF s':>10} {'MTBF years':>10}"]
    for period, path, found in periods:
        for name, (pin, rate) in crossings.items():
            fields = found[name]
            resolution = float(fields["slack_ps"]) * 1e-12
            edges = by_case[(fields["first"], pin, TIMING_CORNER)]
            unresolved = sum(result["t0"] * math.exp(-resolution / result["tau"]) for result in edges) / len(edges)
            per_edge = unresolved * 1e12 / period
            mtbf = math.inf if per_edge == 0 else 1 / (per_edge * rate)
            table.append(f"{name:<34} {fields['first']:<24} {fields['second']:<24} {pin:<7} {period:>9.1f} "
                         f"{resolution * 1e12:>7.1f} {rate:>9.3g} {per_edge:>9.2e} {mtbf:>10.3g} "
                         f"{mtbf / SECONDS_PER_YEAR:>10.3g}")
        table.append(f"    from {path}")
    (out / "mtbf.txt").write_text("\n".join(table) + "\n")
    print("\n".join(lines))
    print()
    print("\n".join(table))


if __name__ == "__main__":
    main()
