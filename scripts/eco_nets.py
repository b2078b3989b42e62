#!/usr/bin/env python3
"""Nets of the frozen top that the INPUT_LATE ECO taps, found by their function.

The frozen netlist is simulated on random register states, biased so that the slot
counter, the slot round and the APB address often take the values that matter. Each
role below is a function of register states and ports; the first net (by name) that
carries it, or its complement as the role asks, is written to a Tcl file for the ECO
script. A role that no net carries stops the run.
"""
import argparse
import random
import sys

import eco_query

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SLOT_SPACING = 275
ROUND_AFTER_LAST = 819
STATUS_WORD = 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="final netlist of the frozen top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    arguments = parser.parse_args()

    eco_query.WIDTH = WIDTH
    eco_query.MASK = MASK
    library = eco_query.read_liberty(arguments.liberty)
    frozen = eco_query.Netlist(arguments.frozen, library, {"scan_en": 0, "test_mode": 0})
    registers = sorted(frozen.registers)
    generator = random.Random(1)

    def register(prefix):
        found = [name for name in registers if name.startswith(prefix)]
        if len(found) != 1:
            sys.exit("eco_nets: %d registers named %s*" % (len(found), prefix))
        return found[0]

    def word(prefix, width):
        return [register("%s[%d]" % (prefix, bit)) for bit in range(width)]

    def pattern(probability):
        return sum(1 << index for index in range(WIDTH) if generator.random() < probability)

    # BIASED STATES
    state = {}
    ports = {}

    def set_word(names, favoured, target):
        values = []
        for _ in range(WIDTH):
            draw = generator.random()
            value = None
            total = 0.0
            for probability, choice in favoured:
                total += probability
                if draw < total:
                    value = choice
                    break
            values.append(generator.getrandbits(len(names)) if value is None else value)
        for bit, name in enumerate(names):
            target[name] = sum(((values[index] >> bit) & 1) << index for index in range(WIDTH))

    since = word("u_schedule.since_start", 9)
    slot_round = word("u_schedule.slot_round", 10)
    slot_tile = word("u_schedule.slot_tile", 2)
    gram = word("u_distribute.gram_loaded", 4)
    set_word(since, [(0.5, SLOT_SPACING)], state)
    set_word(slot_round, [(0.3, 0), (0.2, ROUND_AFTER_LAST)], state)
    set_word(slot_tile, [(0.3, 0)], state)
    set_word(gram, [], state)
    for prefix, probability in [("u_registers.carrier_run$", 0.7), ("u_registers.carrier_start$", 0.2),
                                ("u_registers.mbist_start$", 0.2), ("u_registers.done$", 0.5),
                                ("u_clock_reset.u_core_reset_sync.sync_rst_n", 0.85),
                                ("u_clock_reset.u_apb_reset_sync.sync_rst_n", 0.85)]:
        state[register(prefix)] = pattern(probability)
    set_word(["port:apb_paddr[%d]" % bit for bit in range(12)],
             [(0.4, STATUS_WORD << 2), (0.2, 4 << 2)], ports)
    ports["port:apb_psel"] = pattern(0.8)
    ports["port:apb_pwrite"] = pattern(0.3)
    ports["port:apb_penable"] = pattern(0.5)

    # Flops show QN, the complement of their state. Only gate outputs are tapped, so that
    # every role is taken after the test-mode reset bypass.
    plain_source = frozen.source

    def source(key):
        if key.startswith("register:") and key[len("register:"):] in state:
            return ~state[key[len("register:"):]] & MASK
        if key in ports:
            return ports[key]
        return plain_source(key)

    frozen.source = source

    def held(name):
        if name in state:
            return state[name]
        return ~plain_source("register:" + name) & MASK

    def equals(names, value):
        result = MASK
        for bit, name in enumerate(names):
            result &= state[name] if (value >> bit) & 1 else ~state[name]
        return result & MASK

    # ROLES OF THE SCHEDULER
    due = equals(since, SLOT_SPACING)
    first = equals(slot_round, 0) & equals(slot_tile, 0)
    active = held(register("u_registers.carrier_run$")) & ~equals(slot_round, ROUND_AFTER_LAST) & MASK
    gram_here = 0
    for tile in range(4):
        gram_here |= equals(slot_tile, tile) & state[gram[tile]]
    core_reset_n = held(register("u_clock_reset.u_core_reset_sync.sync_rst_n"))
    run_start = held(register("u_registers.carrier_start$")) | held(register("u_registers.mbist_start$"))

    # ROLES OF THE APB REGISTERS
    address = [frozen.value("apb_paddr[%d]" % bit) for bit in range(12)]
    select_status = MASK
    for bit in range(2, 12):
        select_status &= address[bit] if ((STATUS_WORD << 2) >> bit) & 1 else ~address[bit]
    ready = held(register("u_registers.response_ready$")) & ~(
        held(register("u_registers.start_requested$")) & ~held(register("u_clock_reset.u_core_reset_seen_sync.sync_rst_n")))
    pending = frozen.value("apb_psel") & ~(frozen.value("apb_penable") & ready)
    read_now = pending & ~frozen.value("apb_pwrite")
    apb_reset_n = held(register("u_clock_reset.u_apb_reset_sync.sync_rst_n"))
    done = held(register("u_registers.done$"))

    roles = [
        ("not_active", ~active, "no carrier runs, or every slot has started"),
        ("not_due", ~due, "the slot counter is not at 275"),
        ("not_first", ~first, "the next slot is not slot 0"),
        ("not_gram", ~gram_here, "the next slot's Gram is not complete in its tile"),
        ("reset_or_start_n", core_reset_n & ~run_start, "core reset released and no run starts"),
        ("apb_reset", ~apb_reset_n, "APB domain reset"),
        ("not_status_read_done", ~(read_now & select_status & done & apb_reset_n), "no STATUS read with DONE set"),
    ]

    by_signature = {}
    for net in sorted(frozen.driver):
        if frozen.driver[net][0] == "gate" and not net.startswith(("clknet", "scan_")):
            by_signature.setdefault(frozen.value(net), []).append(net)

    lines = ["# Generated by scripts/eco_nets.py from %s" % arguments.frozen]
    failed = 0
    for name, function, meaning in roles:
        function &= MASK
        ones = bin(function).count("1")
        if ones in (0, WIDTH):
            print("eco_nets: role %s is constant on the patterns" % name)
            failed += 1
            continue
        nets = by_signature.get(function, [])
        if not nets:
            print("eco_nets: no net carries %s (%s)" % (name, meaning))
            failed += 1
            continue
        print("%-22s %-12s %-45s (%d nets, %d of %d patterns at 1)" % (name, nets[0], meaning, len(nets), ones, WIDTH))
        lines.append("set eco_net(%s) {%s}" % (name, nets[0]))
        lines.append("set eco_candidates(%s) {%s}" % (name, " ".join(nets)))

    # TAPS BY NAME
    for name, flop, pin in [("prdata12_data", "u_registers.apb_prdata[12]$", "D"),
                            ("core_clock", "u_schedule.since_start[0]$", "CLK"),
                            ("apb_clock", "u_registers.g_status_sync[32].u_sync.stage1$", "CLK")]:
        net = frozen.registers[register(flop)][1].get(pin)
        if not net:
            print("eco_nets: %s has no %s net" % (flop, pin))
            failed += 1
            continue
        print("%-22s %-12s %s/%s" % (name, net, register(flop), pin))
        lines.append("set eco_net(%s) {%s}" % (name, net))
        lines.append("set eco_reference(%s) {%s}" % (name, register(flop)))

    if failed:
        print("eco_nets: %d roles not found" % failed)
        return 1
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
