#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths):
    """Cells by name, each with its pins, ff, latch and clock gate attributes."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            depth = 0
            cell = None
            cell_depth = 0
            group = None
            group_depth = 0
            pending = ""
            for raw in handle:
                line = pending + raw.rstrip("\n")
                if line.endswith("\\"):
                    pending = line[:-1]
                    continue
                pending = ""
                opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
                if opened:
                    kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                    if kind == "cell" and cell is None:
                        cell = {"name": argument, "pins": {}, "ff": None, "latch": None, "gate": None}
                        cells[argument] = cell
                        cell_depth = depth + 1
                    elif cell is not None and depth == cell_depth and kind in ("pin", "ff", "latch", "statetable"):
                        group = {"kind": kind, "names": [name.strip().strip('"') for name in argument.split(",")]}
                        group_depth = depth + 1
                        if kind == "pin":
                            cell["pins"][group["names"][0]] = group
                        elif kind in ("ff", "latch"):
                            cell[kind] = group
                elif cell is not None:
                    attribute = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;\s*$", line)
                    if attribute:
                        name, value = attribute.group(1), attribute.group(2).strip('"')
                        if depth == cell_depth and name == "clock_gating_integrated_cell":
                            cell["gate"] = value
                        elif group is not None and depth == group_depth:
                            group[name] = value
                depth += line.count("{") - line.count("}")
                if group is not None and depth < group_depth:
                    group = None
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


def expression(text):
    """A Liberty boolean function as a Verilog expression."""
    tokens = TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text) or "'" in tokens:
        raise ValueError(f"unreadable function {text!r}")
    out = []
    previous = None
    for token in tokens:
        # Liberty also writes AND as two operands side by side.
        starts_operand = token in ("(", "!", "0", "1") or token[0].isalpha() or token[0] == "_"
        ends_operand = previous is not None and (previous in (")", "0", "1") or previous[0].isalpha()
                                                 or previous[0] == "_")
        if starts_operand and ends_operand:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("0", "1"):
            out.append("1'b" + token)
        else:
            out.append(token)
        previous = token
    return " ".join(out)


def model(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    for name in outputs:
        lines.append(f"    output {name};")
    for name in inputs:
        lines.append(f"    input {name};")

    state = cell["ff"] or cell["latch"]
    if state is not None:
        true_name, inverse_name = state["names"]
        lines.append(f"    reg {true_name};")
        lines.append(f"    wire {inverse_name} = ~{true_name};")
    if cell["ff"] is not None:
        ff = cell["ff"]
        clock = expression(ff["clocked_on"])
        events = ["posedge clock_event"]
        lines.append(f"    wire clock_event = {clock};")
        body = f"{ff['names'][0]} <= {expression(ff['next_state'])};"
        if "clear" in ff or "preset" in ff:
            both = {"L": "1'b0", "H": "1'b1"}.get(ff.get("clear_preset_var1", "L"), "1'bx")
            clear = expression(ff["clear"]) if "clear" in ff else "1'b0"
            preset = expression(ff["preset"]) if "preset" in ff else "1'b0"
            lines.append(f"    wire clear_event = {clear};")
            lines.append(f"    wire preset_event = {preset};")
            events += ["posedge clear_event", "posedge preset_event"]
            body = (f"if (clear_event && preset_event) {ff['names'][0]} <= {both}; "
                    f"else if (clear_event) {ff['names'][0]} <= 1'b0; "
                    f"else if (preset_event) {ff['names'][0]} <= 1'b1; "
                    f"else {body}")
        lines.append(f"    always @({' or '.join(events)}) {body}")
    elif cell["latch"] is not None:
        latch = cell["latch"]
        lines.append(f"    always @(*) if ({expression(latch['enable'])}) "
                     f"{latch['names'][0]} <= {expression(latch['data_in'])};")
    elif cell["gate"] is not None:
        if cell["gate"] != "latch_posedge_precontrol":
            raise ValueError(f"{cell['name']}: clock gate kind {cell['gate']} has no model")
        clock = next(name for name, pin in pins.items() if pin.get("clock_gate_clock_pin") == "true")
        enables = [name for name, pin in pins.items()
                   if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true"]
        gated = next(name for name, pin in pins.items() if pin.get("clock_gate_out_pin") == "true")
        lines.append("    reg enabled;")
        lines.append(f"    always @(*) if (!{clock}) enabled <= {' | '.join(enables)};")
        lines.append(f"    assign {gated} = {clock} & enabled;")
        outputs = [name for name in outputs if name != gated]

    for name in outputs:
        function = pins[name].get("function")
        if function is None:
            raise ValueError(f"{cell['name']}: output {name} has no function")
        lines.append(f"    assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Zero-delay Verilog models of standard cells, written from their Liberty functions.")
    parser.add_argument("--out", required=True, help="Verilog file to write")
    parser.add_argument("liberty", nargs="+", help="Liberty files, plain or gzipped")
    arguments = parser.parse_args()

    cells = read_cells(arguments.liberty)
    if not cells:
        sys.exit("no cells found in the Liberty files")
    written = 0
    with open(arguments.out, "w") as out:
        out.write(f"// Generated by scripts/scan_cells.py from {len(arguments.liberty)} Liberty files. Do not edit.\n")
        for name in sorted(cells):
            cell = cells[name]
            if not any(pin.get("direction") in ("input", "output") for pin in cell["pins"].values()):
                continue
            try:
                text = model(cell)
            except (KeyError, ValueError, StopIteration) as problem:
                sys.exit(f"{name}: {problem}")
            out.write(text + "\n\n")
            written += 1
    print(f"{written} cell models written to {arguments.out}")


if __name__ == "__main__":
    main()
