#!/usr/bin/env python3
import argparse
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

import channel
import inverse_model as model
import make_cases

# Four times the specification's entry error of 2^-13 times the condition number, over the
# Frobenius norm. The measured residuals stay below a third of it.
FLOOR_PER_KAPPA = 2.0 ** -11

SETS = {
    "carrier": {"tiles": make_cases.CASES["carrier"]["tiles"], "steps": 1, "iterations": 12},
    "carrier_one_step": {"tiles": make_cases.CASES["carrier"]["tiles"], "steps": 0, "iterations": 12},
    "kappa1_n6": {"tiles": None, "steps": 1, "iterations": 6},
    "near1_n6": {"tiles": [(41, make_cases.NEAR_IDENTITY, ("max", 1.1), None)] * 4,
                 "steps": 1, "iterations": 6},
    "kappa100_n12": {"tiles": [(42, make_cases.SQUARE, ("exact", 100.0), None)] * 4,
                     "steps": 1, "iterations": 12},
    "kappa800_n15": {"tiles": [(43, make_cases.CORRELATED, ("exact", 800.0), None)] * 4,
                     "steps": 1, "iterations": 15},
}


# MATRICES

def scaled_identities():
    """A = d I with d swept over the whole diagonal range, so every table entry is used."""
    grams = []
    for tone in range(model.TONES):
        d = 4096 + (tone * (model.MANTISSA_MAX - 4096)) // (model.TONES - 1)
        grams.append((model.identity_scaled(d), 0))
    return grams, {tone: 1.0 for tone in range(model.TONES)}


def residual_norm(a, ea, x, ex):
    product = channel.to_float(a, ea) @ channel.to_float(x, ex)
    return float(np.linalg.norm(product - np.eye(model.SIZE)))


# The iteration bound holds for the spectral norm, so it is scaled by sqrt(8) for the Frobenius norm.
def seed_bound(kappa, iterations):
    iteration = np.sqrt(model.SIZE) * (1.0 - 1.0 / (1.0 + 7.0 * kappa)) ** (2 ** iterations)
    return iteration + FLOOR_PER_KAPPA * kappa


# ONE SET

def percentiles(values):
    points = np.percentile(values, [50, 90, 99])
    return "median %.3e  90%% %.3e  99%% %.3e  max %.3e" % (points[0], points[1], points[2], max(values))


def check_set(name, table, verbose):
    spec = SETS[name]
    if spec["tiles"] is None:
        grams, kappa = scaled_identities()
    else:
        grams, kappa = make_cases.build_grams(spec["tiles"], model.TONES_PER_TILE - 1)
    slots, _ = model.run_chain(grams, spec["steps"], spec["iterations"], table=table)

    chain = []
    for slot in slots:
        a, ea = grams[slot["tone"]]
        chain.append(residual_norm(a, ea, slot["port"], slot["Eo"]))
    seed = []
    for tone in range(model.TONES):
        a, ea = grams[tone]
        x, ex, _, _ = model.seed_anchor_array(a, ea, spec["iterations"], table)
        seed.append(residual_norm(a, ea, x, ex))

    misses = []
    for slot, value in zip(slots, chain):
        if not np.isfinite(value) or value > FLOOR_PER_KAPPA * kappa[slot["tone"]]:
            misses.append(("inverse", slot["tone"], kappa[slot["tone"]], value, FLOOR_PER_KAPPA * kappa[slot["tone"]]))
    for tone, value in enumerate(seed):
        bound = seed_bound(kappa[tone], spec["iterations"])
        if not np.isfinite(value) or value > bound:
            misses.append(("anchor", tone, kappa[tone], value, bound))

    worst = int(np.argmax(chain))
    worst_slot = slots[worst]
    conditions = list(kappa.values())
    print("%s: STEPS %d, N %d, %d tones, condition number %.2f to %.2f" % (
        name, spec["steps"], spec["iterations"], len(slots), min(conditions), max(conditions)))
    print("  inverse   %s" % percentiles(chain))
    print("  seed only %s" % percentiles(seed))
    print("  worst inverse: tone %d (tile %d, round %d), condition number %.1f, residual %.3e, bound %.3e" % (
        worst_slot["tone"], worst_slot["tile"], worst_slot["round"], kappa[worst_slot["tone"]],
        chain[worst], FLOOR_PER_KAPPA * kappa[worst_slot["tone"]]))
    ratio = [value / (FLOOR_PER_KAPPA * kappa[slot["tone"]]) for slot, value in zip(slots, chain)]
    print("  largest residual / bound: inverse %.3f, seed only %.3f" % (
        max(ratio), max(value / seed_bound(kappa[tone], spec["iterations"]) for tone, value in enumerate(seed))))
    print("  tones with saturation %d, port exponent %d to %d, clamped %d" % (
        sum(slot["saturated"] > 0 for slot in slots), min(slot["Eo"] for slot in slots),
        max(slot["Eo"] for slot in slots), sum(slot["range"] for slot in slots)))
    for kind, tone, condition, value, bound in misses[:None if verbose else 5]:
        print("  MISS %s tone %d: condition number %.1f, residual %.3e above %.3e" % (kind, tone, condition, value, bound))
    if len(misses) > 5 and not verbose:
        print("  ... %d misses in all" % len(misses))
    print("  %s" % ("FAIL" if misses else "pass"))
    return len(misses)


def parse_table(entries):
    table = list(model.RECIPROCAL_TABLE)
    for entry in entries or []:
        index, value = entry.split("=")
        table[int(index)] = int(value, 0)
    return tuple(table)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Residual ||A X - I|| of the model's inverses.")
    parser.add_argument("--set", action="append", choices=sorted(SETS), help="check only this set")
    parser.add_argument("--table-entry", action="append", metavar="IDX=VALUE",
                        help="replace one reciprocal table entry, to show that the check fails")
    parser.add_argument("--verbose", action="store_true", help="list every miss")
    args = parser.parse_args(argv)

    table = parse_table(args.table_entry)
    if table != model.RECIPROCAL_TABLE:
        print("reciprocal table replaced: %s" % (table,))
    misses = sum(check_set(name, table, args.verbose) for name in args.set or list(SETS))
    print("accuracy: %s" % ("FAIL, %d misses" % misses if misses else "pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
