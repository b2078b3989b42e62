#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_cells import expression, read_cells

SPARE_CELL = re.compile(r"^spare_\d+_\d+$")

SUMMARY = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(inverted|same)\s+(\d+)\b")
ITEM = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},]")


class ScanError(Exception):
    pass


# NETLIST
def net_items(text):
    """Net names of a connection, most significant first, with escapes removed."""
    names = []
    for item in ITEM.findall(text):
        if item in "{},":
            continue
        if item.startswith("\\"):
            item = item[1:]
        names.append(item)
    return names


def read_netlist(path):
    """Modules of a structural netlist: ports, aliases and instances."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        module = {"name": name, "ports": {}, "order": [], "aliases": [], "instances": []}
        statements = re.split(r";", body)
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
            if declaration:
                direction, high, low, names = declaration.groups()
                for port in net_items(names):
                    width = None if high is None else (int(high), int(low))
                    module["ports"][port] = (direction, width)
                    module["order"].append(port)
                continue
            if re.match(r"(wire|reg|supply0|supply1)\b", statement):
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if assignment:
                left, right = net_items(assignment.group(1)), net_items(assignment.group(2))
                if len(left) != len(right):
                    raise ScanError(f"{path}: assignment widths differ: {statement[:80]}")
                module["aliases"].extend(zip(left, right))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise ScanError(f"{path}: unread statement: {statement[:80]}")
            master, inst_name, connections = instance.groups()
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin] = net_items(value)
            module["instances"].append((master, inst_name.lstrip("\\"), pins))
        modules[name] = module
    if not modules:
        raise ScanError(f"{path}: no module found")
    return modules


class Design:
    """Connectivity of one module, with pin directions from Liberty."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.parent = {}
        for left, right in module["aliases"]:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.masters = {}
        self.pins = {}
        for master, name, pins in module["instances"]:
            self.masters[name] = master
            self.pins[name] = pins
            for pin, nets in pins.items():
                # A partition's scan buses keep their bit numbers even where one bit wide.
                bus = len(nets) > 1 or (master in blocks and pin in ("scan_in", "scan_out"))
                for bit, net in enumerate(reversed(nets)):
                    pin_name = f"{pin}[{bit}]" if bus else pin
                    if self.direction(master, pin) == "input":
                        self.loads[self.find(net)].append((name, pin_name))
        self.port_nets = {}
        self.output_ports = defaultdict(list)
        for port, (direction, width) in module["ports"].items():
            bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                self.port_nets[bit] = self.find(bit)
                if direction == "output":
                    self.output_ports[self.find(bit)].append(bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master]["pins"].get(pin, {}).get("direction")
        if master in self.blocks:
            if pin in ("scan_in", "scan_en"):
                return "input"
            if pin == "scan_out":
                return "output"
        return None

    def output_net(self, name, pin):
        nets = self.pins[name].get(pin.split("[")[0])
        if not nets:
            return None
        if "[" in pin:
            bit = int(pin.split("[")[1].rstrip("]"))
            return self.find(nets[len(nets) - 1 - bit])
        return self.find(nets[0])


# CELL ROLES
def evaluate(function, values):
    # Python's bitwise operators rank as Verilog's, and bit 0 carries the result.
    text = expression(function).replace("1'b0", "0").replace("1'b1", "1")
    return bool(eval(text, {"__builtins__": {}}, {pin: int(value) for pin, value in values.items()}) & 1)


def cell_roles(cells):
    """Repeaters, scan cells and latches with the inversion from their chain input to their output."""
    roles = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
        outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
        if cell["ff"] is None and cell["latch"] is None and cell["gate"] is None and len(inputs) == 1 \
                and len(outputs) == 1 and "function" in pins[outputs[0]]:
            function = pins[outputs[0]]["function"]
            high = evaluate(function, {inputs[0]: True})
            low = evaluate(function, {inputs[0]: False})
            if high != low:
                roles[name] = ("repeater", inputs[0], outputs[0], low)
        elif cell["ff"] is not None and "SI" in inputs and "SE" in inputs and len(outputs) == 1:
            inverse = cell["ff"]["names"][1]
            shift = {pin: pin == "SE" for pin in inputs}
            stored_low = evaluate(cell["ff"]["next_state"], shift)
            stored_high = evaluate(cell["ff"]["next_state"], {**shift, "SI": True})
            if stored_low == stored_high:
                continue
            output_inverts = pins[outputs[0]]["function"].strip() == inverse
            roles[name] = ("flop", "SI", outputs[0], stored_low != output_inverts)
        elif cell["latch"] is not None and len(outputs) == 1:
            data = cell["latch"]["data_in"].strip()
            inverse = cell["latch"]["names"][1]
            roles[name] = ("lockup", data, outputs[0], pins[outputs[0]]["function"].strip() == inverse)
    return roles


# PARTITION DESCRIPTIONS
def read_description(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = SUMMARY.match(line)
        if match:
            index, source, sink, length, inversions, polarity, lockups = match.groups()
            chains[int(index)] = {"input": source, "output": sink, "length": int(length),
                                  "inversions": int(inversions), "lockups": int(lockups)}
    if not chains:
        raise ScanError(f"{path}: no chain found")
    return chains


# TRACING
def next_elements(design, roles, net, parity):
    """Chain elements reached from a net through repeaters, each with its inversion count."""
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.output_ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        for name, pin in design.loads.get(net, []):
            master = design.masters[name]
            role = roles.get(master)
            if master in design.blocks:
                match = re.match(r"scan_in\[(\d+)\]$", pin)
                if match:
                    found.append(("segment", name, parity, int(match.group(1))))
            elif role is None:
                continue
            elif role[0] == "repeater" and pin == role[1]:
                out = design.output_net(name, role[2])
                if out is not None:
                    pending.append((out, parity + (1 if role[3] else 0)))
            elif role[0] in ("flop", "lockup") and pin == role[1]:
                found.append((role[0], name, parity))
    return found


def trace(design, roles, index, source, sink):
    chain = {"index": index, "input": source, "output": sink, "length": 0, "inversions": 0,
             "lockups": 0, "elements": []}
    net = design.port_nets.get(source)
    if net is None:
        raise ScanError(f"no port {source}")
    parity = 0
    visited = set()
    while True:
        found = next_elements(design, roles, net, parity)
        if len(found) != 1:
            names = ", ".join(f"{item[0]} {item[1]}" for item in found) or "nothing"
            raise ScanError(f"chain {index} from {source}: after {chain['length']} flops, net {net} reaches {names}")
        kind, name, parity = found[0][:3]
        if kind == "port":
            if name != sink:
                raise ScanError(f"chain {index} from {source} ends on {name}, not {sink}")
            chain["inversions"] = parity
            return chain
        if name in visited:
            raise ScanError(f"chain {index} from {source} loops at {name}")
        visited.add(name)
        master = design.masters[name]
        if kind == "segment":
            bit = found[0][3]
            segments = design.blocks[master]
            if bit not in segments:
                raise ScanError(f"{master} has no segment {bit}")
            segment = segments[bit]
            chain["elements"].append(("segment", name, master, bit, chain["length"] + 1,
                                      chain["length"] + segment["length"]))
            chain["length"] += segment["length"]
            chain["lockups"] += segment["lockups"]
            parity += segment["inversions"]
            net = design.output_net(name, f"scan_out[{bit}]")
        else:
            role = roles[master]
            if kind == "flop":
                chain["length"] += 1
                chain["elements"].append(("flop", name, chain["length"]))
            else:
                chain["lockups"] += 1
                chain["elements"].append(("lockup", name))
            parity += 1 if role[3] else 0
            net = design.output_net(name, role[2])
        if net is None:
            raise ScanError(f"chain {index} from {source}: {name} drives no net")


def enable_tree(design, roles, port):
    """Scan cells and partitions that the enable reaches in phase, with the repeater count and depth."""
    net = design.port_nets.get(port)
    if net is None:
        raise ScanError(f"no port {port}")
    reached = {}
    repeaters = 0
    depth = 0
    widest = 0
    level = [(net, 0)]
    seen = set()
    while level:
        following = []
        for net, parity in level:
            if net in seen:
                continue
            seen.add(net)
            loads = design.loads.get(net, [])
            widest = max(widest, len(loads))
            for name, pin in loads:
                master = design.masters[name]
                role = roles.get(master)
                if role is not None and role[0] == "repeater" and pin == role[1]:
                    repeaters += 1
                    out = design.output_net(name, role[2])
                    if out is not None:
                        following.append((out, parity + (1 if role[3] else 0)))
                elif pin in ("SE", "scan_en"):
                    reached[name] = parity
        if following:
            depth += 1
        level = following
    return reached, repeaters, depth, widest


# DESCRIPTION
def describe(level, stage, chains, tree, cells, partitions):
    lengths = [chain["length"] for chain in chains]
    lockups = sum(chain["lockups"] for chain in chains)
    reached, repeaters, depth, widest = tree
    targets = f"{cells} scan cells" + (f" and {partitions} partitions" if partitions else "")
    lines = [
        f"Scan chains of {level}",
        f"Generated by scripts/scan_chains.py (make scan-describe-{level}) from the {level} netlist of stage"
        f" {stage}. Do not edit.",
        "",
        f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches.",
        f"scan_en reaches {targets} through {repeaters} buffers and inverters,"
        f" {depth} deep, at most {widest} loads a net.",
        "",
        "chain  input         output         flops  inversions  scan_out  lockups  partition segment",
    ]
    for chain in chains:
        segment = next((element for element in chain["elements"] if element[0] == "segment"), None)
        where = f"{segment[1]} ({segment[2]}) {segment[3]}" if segment else "-"
        polarity = "inverted" if chain["inversions"] % 2 else "same"
        lines.append(f"{chain['index']:>5}  {chain['input']:<12}  {chain['output']:<13}  {chain['length']:>5}"
                     f"  {chain['inversions']:>10}  {polarity:<8}  {chain['lockups']:>7}  {where}")
    lines.append("")
    lines.append("scan_out carries scan_in of the cycle that lies the chain's flop count earlier, inverted where the")
    lines.append("inversion count is odd. Positions count flops from scan_in, and lockup latches take no position.")
    for chain in chains:
        lines.append("")
        lines.append(f"Chain {chain['index']}, {chain['input']} to {chain['output']}")
        for element in chain["elements"]:
            if element[0] == "flop":
                lines.append(f"  {element[2]:>7}  flop     {element[1]}")
            elif element[0] == "lockup":
                lines.append(f"  {'':>7}  lockup   {element[1]}")
            else:
                lines.append(f"  {element[4]:>3}-{element[5]:<3}  segment  {element[1]} ({element[2]}) segment {element[3]}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and writes their description.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stage", required=True, help="flow stage that wrote the netlist, for the header")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=DESCRIPTION",
                        help="description of a partition's segments")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.liberty)
        roles = cell_roles(cells)
        blocks = {}
        for entry in arguments.block:
            module, _, path = entry.partition("=")
            blocks[module] = read_description(path)
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise ScanError(f"{arguments.netlist} has no module {arguments.top}")
        design = Design(modules[arguments.top], cells, blocks)

        missing = sorted({master for master in design.masters.values()
                          if master not in cells and master not in blocks and master not in modules})
        inputs = sorted((port for port in design.port_nets if re.match(r"scan_in\[\d+\]$", port)),
                        key=lambda port: int(port[8:-1]))
        if not inputs:
            raise ScanError(f"{arguments.top} has no scan_in port")
        chains = []
        for port in inputs:
            index = int(port[8:-1])
            chains.append(trace(design, roles, index, port, f"scan_out[{index}]"))

        tree = enable_tree(design, roles, arguments.enable)
        reached = tree[0]
        problems = []
        # Spare flops of the metal-only changes are scan cells with every input tied, on no chain.
        all_flops = [name for name, master in design.masters.items() if roles.get(master, ("",))[0] == "flop"]
        spares = [name for name in all_flops if SPARE_CELL.match(name)]
        flops = [name for name in all_flops if not SPARE_CELL.match(name)]
        on_chains = {element[1] for chain in chains for element in chain["elements"] if element[0] == "flop"}
        for name in spares:
            if name in on_chains or name in reached:
                problems.append(f"spare scan cell {name} is on a chain or on the scan_en tree")
        for name in flops:
            if name not in on_chains:
                problems.append(f"scan cell {name} is on no chain")
            if name not in reached:
                problems.append(f"scan_en does not reach {name}")
            elif reached[name] % 2:
                problems.append(f"scan_en reaches {name} inverted")
        for name, master in design.masters.items():
            if master in blocks and reached.get(name, 1) % 2:
                problems.append(f"scan_en does not reach partition {name} in phase")
        if problems:
            raise ScanError("; ".join(problems[:10]) + (f"; and {len(problems) - 10} more" if len(problems) > 10 else ""))
    except ScanError as problem:
        sys.exit(f"scan chains of {arguments.top}: {problem}")

    partitions = sum(1 for master in design.masters.values() if master in blocks)
    Path(arguments.out).write_text(describe(arguments.top, arguments.stage, chains, tree, len(flops), partitions))
    lengths = [chain["length"] for chain in chains]
    print(f"{arguments.top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops,"
          f" {sum(chain['lockups'] for chain in chains)} lockup latches, written to {arguments.out}")
    if spares:
        print(f"{len(spares)} spare scan cells, on no chain")
    if missing:
        print(f"cells without a Liberty function, not traced: {', '.join(missing)}")


if __name__ == "__main__":
    main()
