#!/usr/bin/env python3
import argparse
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

import channel
import inverse_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUT = os.path.join(os.path.dirname(HERE), "tests", "cases")
LAST_ROUND = model.TONES_PER_TILE - 1

STATUS_EXPONENT_RANGE = 1 << 2

REALISTIC = {"antennas": 16, "rho_range": (0.3, 0.98)}
NEAR_IDENTITY = {"antennas": 32, "rho_range": (0.0, 0.3)}
CORRELATED = {"antennas": 12, "rho_range": (0.9, 0.995)}
SQUARE = {"antennas": 8, "rho_range": (0.8, 0.99)}

# Each tile's matrices: channel seed, channel shape, regularization, fixed exponent or None.
# A case may scale single tones, keyed by tile and round.
CASES = {
    "carrier": {"steps": 1, "iterations": 12, "last_round": LAST_ROUND,
                "tiles": [(18, REALISTIC, ("max", 99.0), None)] * 4,
                "matrices": "realistic, condition number 10 to 100"},
    "short": {"steps": 1, "iterations": 6, "last_round": 7,
              "tiles": [(7, REALISTIC, ("max", 99.0), None)] * 4,
              "matrices": "realistic, condition number up to 100"},
    "one_step": {"steps": 0, "iterations": 12, "last_round": 66,
                 "tiles": [(4, REALISTIC, ("max", 99.0), None)] * 4,
                 "matrices": "realistic, condition number up to 100"},
    "seed_n6": {"steps": 1, "iterations": 6, "last_round": 66,
                "tiles": [(21, NEAR_IDENTITY, ("max", 1.1), None)] * 4,
                "matrices": "condition number up to 1.1"},
    "seed_n15": {"steps": 1, "iterations": 15, "last_round": 66,
                 "tiles": [(2, CORRELATED, ("max", 800.0), None)] * 4,
                 "matrices": "condition number up to 800"},
    "exponent": {"steps": 1, "iterations": 6, "last_round": 3,
                 "tiles": [(31, REALISTIC, ("max", 99.0), -128),
                           (31, REALISTIC, ("max", 99.0), -127),
                           (31, REALISTIC, ("max", 99.0), 127),
                           (32, SQUARE, ("exact", 1024.0), -116)],
                 "matrices": "Ea -128, -127 and 127 in tiles 0 to 2, condition number 1024 at Ea -116 in tile 3"},
    # Factors 1.875 and 1.9366 leave the largest magnitude of tile 0's inverses of rounds 1 and 50
    # between 2^10 and 2^11. The powers of two move s1 of the next step below 0, above 40 and below -16.
    "exponent_step": {"steps": 0, "iterations": 6, "last_round": 68,
                      "tiles": [(21, NEAR_IDENTITY, ("max", 1.1), None)] * 4,
                      "scales": {(0, 1): 1.875, (1, 1): 1.9375, (2, 1): 1.5, (3, 1): 0.5, (0, 50): 1.9366,
                                 (0, 65): 2.0 ** 15, (1, 65): 2.0 ** 16, (2, 65): 2.0 ** 17, (3, 65): 2.0 ** 18,
                                 (0, 66): 2.0 ** -30, (1, 66): 2.0 ** -30, (2, 66): 2.0 ** -30, (3, 66): 2.0 ** -30,
                                 (0, 67): 2.0 ** 40, (1, 67): 2.0 ** 40, (2, 67): 2.0 ** 40, (3, 67): 2.0 ** 40},
                      "matrices": "condition number up to 1.1, single tones scaled by 0.5 to 1.9375 at rounds 1 and 50 "
                                  "and by 2^15 to 2^18, 2^-30 and 2^40 at rounds 65 to 67"},
}


# GRAM MATRICES OF A CASE

def tones_used(last_round):
    return sorted({tone for _, tone in model.stream_matrices(last_round)})


def build_grams(tiles, last_round, scales=None):
    """Quantized Gram of every tone in the stream, as a list indexed by tone."""
    scales = scales or {}
    grams = [None] * model.TONES
    kappa = {}
    used = tones_used(last_round)
    built = {}
    for tile, (seed, shape, regularization, exponent) in enumerate(tiles):
        key = (seed, tuple(sorted(shape.items())), regularization)
        if key not in built:
            floating = channel.gram(channel.channel(seed, **shape))
            built[key] = channel.regularize(floating, *regularization)[0]
        regularized = built[key]
        mine = [tone for tone in used if tone // model.TONES_PER_TILE == tile]
        factors = np.array([scales.get((tile, tone % model.TONES_PER_TILE), 1.0) for tone in mine])
        mantissas, exponents = channel.quantize(regularized[mine] * factors[:, None, None], exponent)
        conditions = channel.condition(channel.to_float(mantissas, exponents))
        for index, tone in enumerate(mine):
            grams[tone] = (mantissas[index], int(exponents[index]))
            kappa[tone] = float(conditions[index])
    return grams, kappa


# HEX FILES

def input_lines(grams, last_round):
    for seed_copy, tone in model.stream_matrices(last_round):
        a, ea = grams[tone]
        for beat, word in enumerate(model.matrix_to_words(a)):
            last = int(beat == model.BEATS - 1)
            yield (int(seed_copy) << 85) | (last << 84) | ((ea & 0xFF) << 76) | (tone << 64) | word


def output_lines(slots):
    for slot in slots:
        for n, word in enumerate(model.east_port_words(slot["port"])):
            last = int(n == model.BEATS - 1)
            yield (last << 84) | ((slot["Eo"] & 0xFF) << 76) | (slot["tone"] << 64) | word


def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


# ONE CASE

def run_case(name, table=None):
    case = CASES[name]
    grams, kappa = build_grams(case["tiles"], case["last_round"], case.get("scales"))
    slots, anchors = model.run_chain(grams, case["steps"], case["iterations"], case["last_round"], table)
    return case, grams, kappa, slots, anchors


def write_case(name, out):
    case, grams, kappa, slots, anchors = run_case(name)
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    header = "generated by model/make_cases.py --case %s" % name

    inputs = list(input_lines(grams, case["last_round"]))
    outputs = list(output_lines(slots))
    status = STATUS_EXPONENT_RANGE if any(slot["range"] for slot in slots) else 0
    config = case["steps"] | (case["iterations"] << 8)
    whole = int(case["last_round"] == LAST_ROUND)
    params = [config, len(inputs), len(outputs), status, whole, len(slots)] + [0] * 10

    write_hex(os.path.join(folder, "params.hex"), header, params, 8)
    write_hex(os.path.join(folder, "input.hex"), header, inputs, 22)
    write_hex(os.path.join(folder, "output.hex"), header, outputs, 22)

    conditions = [kappa[tone] for tone in kappa]
    summary = {
        "name": name, "config": config, "beats": len(inputs), "words": len(outputs),
        "tones": len(slots), "status": status,
        "kappa": (min(conditions), max(conditions)),
        "gram_exponent": (min(g[1] for g in grams if g), max(g[1] for g in grams if g)),
        "exponent": (min(slot["Ex"] for slot in slots), max(slot["Ex"] for slot in slots)),
        "clamped": sum(slot["range"] for slot in slots),
        "clamped_tiles": sorted({slot["tile"] for slot in slots if slot["range"]}),
        "saturated": sum(slot["saturated"] > 0 for slot in slots),
    }
    print("%(name)-9s CONFIG %(config)08x  beats %(beats)6d  words %(words)6d  tones %(tones)4d  "
          "status %(status)x  kappa %(kappa)s  Ea %(gram_exponent)s  Ex %(exponent)s  "
          "clamped %(clamped)d  saturated tones %(saturated)d" % summary)
    return summary


# README OF THE CASES

def stream_text(last_round):
    if last_round == LAST_ROUND:
        return "whole carrier"
    return "S(0) to R(%d)" % last_round


def write_readme(out, summaries):
    rows = []
    for summary in summaries:
        case = CASES[summary["name"]]
        seeds = sorted({tile[0] for tile in case["tiles"]})
        rows.append((summary["name"], "0x%08x" % summary["config"], stream_text(case["last_round"]),
                     ", ".join(str(seed) for seed in seeds), case["matrices"],
                     "%.1f to %.1f" % summary["kappa"], "%d to %d" % summary["exponent"],
                     "0x%x" % summary["status"]))
    headings = ("Case", "CONFIG", "Stream", "Seed", "Matrices", "Condition number",
                "Inverse exponent", "STATUS[11:8]")
    lines = [
        "Test cases",
        "==========",
        "",
        "These folders are generated by ``model/make_cases.py`` from fixed channel seeds, and this file",
        "is written with them. ``python3 model/make_cases.py`` regenerates every case, and",
        "``python3 model/make_cases.py --case NAME`` regenerates one. Each case folder holds",
        "``params.hex``, ``input.hex`` and ``output.hex``, read with ``$readmemh``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in (headings,) + tuple(rows):
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    lines += [
        "",
        "The seed selects the tapped-delay channel of ``model/channel.py``. The condition number is",
        "measured on the quantized Gram matrices, and the inverse exponent is the internal 10-bit",
        "exponent before the clamp at the east port.",
        "",
        "Expected output assumes that every anchor reaches its tile in time, so ANCHOR_LATE is 0 in",
        "every case.",
    ]
    for summary in summaries:
        if summary["clamped_tiles"]:
            lines += ["In ``%s``, %d inverses of tiles %s are clamped at the east port and set EXPONENT_RANGE."
                      % (summary["name"], summary["clamped"], " and ".join(map(str, summary["clamped_tiles"])))]
    lines.append("")
    with open(os.path.join(out, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vectors of every case.")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="write only this case")
    parser.add_argument("--out", default=DEFAULT_OUT, help="folder of the case folders")
    args = parser.parse_args(argv)

    names = args.case or list(CASES)
    summaries = [write_case(name, args.out) for name in names]
    if not args.case:
        write_readme(args.out, summaries)
    return 0


if __name__ == "__main__":
    sys.exit(main())
