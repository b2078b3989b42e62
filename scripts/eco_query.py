#!/usr/bin/env python3
"""Find the nets of a frozen netlist that a functional change can reuse.

Both netlists are simulated on the same random values of their registers (matched by
name), ports and partition pins. A register is changed when its next state differs, new
when the frozen netlist lacks it. For each net in the fan-in cone of a changed or new
register of the patched netlist, the frozen nets with the same function, or its
complement, are listed.
"""
import argparse
import gzip
import json
import random
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(paths):
    functions = {}
    sequential = set()
    inputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            direction = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, [])
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "input":
                        inputs[cell].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    functions[cell][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line) and cell:
                    sequential.add(cell)
    return functions, sequential, inputs


def compile_function(text):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b(\w+)\b", lambda m: m.group(1) if m.group(1) in ("and", "or") else "v['%s']" % m.group(1), expression)
    expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
    return compile(expression.strip(), text, "eval")


# VERILOG
def identifier(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return re.sub(r"\s+", "", token)


def read_verilog(path):
    text = "".join(line for line in open(path) if not re.match(r"\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;", line))
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {"input": [], "output": []}
    cells = []
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        if match:
            names = [identifier(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    for index in range(low, high + step, step):
                        ports.setdefault(match.group(1), []).append("%s[%d]" % (name, index))
                else:
                    ports.setdefault(match.group(1), []).append(name)
            continue
        if statement.startswith(("wire", "module", "endmodule", "reg")):
            continue
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
        if match:
            assigns.append((identifier(match.group(1)), identifier(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if match:
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", match.group(3)):
                if net.strip():
                    pins[pin] = identifier(net)
            cells.append((match.group(1), identifier(match.group(2)), pins))
    return ports, cells, assigns


def register_name(name):
    return name


class Netlist:
    def __init__(self, path, library, held):
        self.functions, self.sequential, self.cell_inputs = library
        self.ports, self.cells, self.assigns = read_verilog(path)
        self.held = held
        self.driver = {}
        self.registers = {}
        self.boxes = {}
        for cell_type, name, pins in self.cells:
            outputs = self.functions.get(cell_type)
            if cell_type in self.sequential:
                if cell_type.startswith("ICG"):
                    continue
                self.registers[name] = (cell_type, pins)
                for pin, net in pins.items():
                    if pin in ("QN", "Q"):
                        self.driver[net] = ("register", name, pin)
            elif outputs is not None and outputs:
                for pin, net in pins.items():
                    if pin in outputs:
                        self.driver[net] = ("gate", cell_type, name, pins, pin)
                if not outputs and cell_type.startswith("TIE"):
                    pass
            elif cell_type.startswith("TIEHI"):
                self.driver[pins.get("H")] = ("constant", MASK)
            elif cell_type.startswith("TIELO"):
                self.driver[pins.get("L")] = ("constant", 0)
            elif cell_type.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            else:
                self.boxes[name] = cell_type
                for pin, net in pins.items():
                    self.driver.setdefault(net, ("box", name, pin))
        for cell_type, name, pins in self.cells:
            if cell_type.startswith("TIEHI"):
                self.driver[pins.get("H")] = ("constant", MASK)
            if cell_type.startswith("TIELO"):
                self.driver[pins.get("L")] = ("constant", 0)
        for left, right in self.assigns:
            self.driver[left] = ("assign", right)
        self.values = {}

    def source(self, key):
        random.seed(key)
        return random.getrandbits(WIDTH)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = self.inputs_of(current)
            missing = [item for item in pending if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(current)
            stack.pop()
        return self.values[net]

    def inputs_of(self, net):
        entry = self.driver.get(net)
        if entry is None or entry[0] != "gate" and entry[0] != "assign":
            return []
        if entry[0] == "assign":
            return [entry[1]] if entry[1] not in ("1'b0", "1'b1", "1'h0", "1'h1") else []
        _, cell_type, _, pins, pin = entry
        return [pins[name] for name in pins if name != pin and name in self.cell_inputs.get(cell_type, [])
                and pins[name] not in ("1'b0", "1'b1", "1'h0", "1'h1")]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.held:
            return MASK if self.held[net] else 0
        entry = self.driver.get(net)
        if entry is None:
            return self.source("port:" + net)
        kind = entry[0]
        if kind == "constant":
            return entry[1]
        if kind == "register":
            return self.source("register:" + register_name(entry[1]))
        if kind == "box":
            return self.source("box:%s/%s" % (entry[1], entry[2]))
        if kind == "assign":
            return self.value_of(entry[1])
        _, cell_type, _, pins, pin = entry
        values = {}
        for name in self.cell_inputs.get(cell_type, []):
            values[name] = self.value_of(pins.get(name, "1'b0"))
        code = self.compiled(cell_type, pin)
        return eval(code, {"MASK": MASK}, {"v": values}) & MASK

    def value_of(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        return self.value(net)

    _compiled = {}

    def compiled(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self._compiled:
            self._compiled[key] = compile_function(self.functions[cell_type][pin])
        return self._compiled[key]

    def data_net(self, register):
        cell_type, pins = self.registers[register]
        return pins.get("D")

    def cone(self, net, limit=200):
        seen = []
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.append(current)
            stack.extend(self.inputs_of(current))
        return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--json", help="write the findings here")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)
    frozen = Netlist(arguments.frozen, library, held)
    patched = Netlist(arguments.patched, library, held)

    new = sorted(set(patched.registers) - set(frozen.registers))
    gone = sorted(set(frozen.registers) - set(patched.registers))
    changed = []
    for register in sorted(set(patched.registers) & set(frozen.registers)):
        if patched.value(patched.data_net(register)) != frozen.value(frozen.data_net(register)):
            changed.append(register)
    print("registers: %d frozen, %d patched, %d new, %d only frozen, %d changed"
          % (len(frozen.registers), len(patched.registers), len(new), len(gone), len(changed)))
    for register in gone:
        print("  only frozen: %s" % register)

    # Every frozen net by signature
    by_signature = {}
    for net in list(frozen.driver):
        if frozen.driver[net][0] in ("gate", "register", "assign", "box") and not net.startswith("clknet"):
            try:
                signature = frozen.value(net)
            except KeyError:
                continue
            by_signature.setdefault(signature, []).append(net)

    findings = {}
    for register in new + changed:
        data = patched.data_net(register)
        print("\n%s %s: D = %s" % ("new" if register in new else "changed", register, data))
        entries = []
        for net in patched.cone(data):
            signature = patched.value(net)
            same = by_signature.get(signature, [])[:4]
            inverse = by_signature.get(~signature & MASK, [])[:4]
            entry = patched.driver.get(net)
            what = entry[1] if entry and entry[0] in ("gate", "register", "box") else (entry[0] if entry else "port")
            print("  %-40s %-28s same %s  inverse %s" % (net, what, same, inverse))
            entries.append({"net": net, "driver": what, "same": same, "inverse": inverse})
        findings[register] = entries
    if arguments.json:
        json.dump({"new": new, "changed": changed, "cones": findings}, open(arguments.json, "w"), indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
