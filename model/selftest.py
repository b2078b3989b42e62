#!/usr/bin/env python3
import os
import random
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import inverse_model as model


# LITERAL FORM OF THE STEP

def literal_product(left, right):
    result = [[None] * model.SIZE for _ in range(model.SIZE)]
    for i in range(model.SIZE):
        for j in range(model.SIZE):
            real = sum(left[i][k][0] * right[k][j][0] - left[i][k][1] * right[k][j][1] for k in range(model.SIZE))
            imaginary = sum(left[i][k][0] * right[k][j][1] + left[i][k][1] * right[k][j][0] for k in range(model.SIZE))
            result[i][j] = (real, imaginary)
    return result


def literal_step(a, ea, x, ex, m):
    shift1 = 16 - (ea + ex)
    r = [[(model.sat16(32768 * (i == j) - model.rnd(acc[0], shift1)), model.sat16(-model.rnd(acc[1], shift1)))
          for j, acc in enumerate(row)] for i, row in enumerate(literal_product(a, x))]
    h = (m.bit_length() - 14) if m > 0 else 0
    ex2 = model.sat10(ex + h)
    shift2 = 14 + ex2 - ex
    x2 = [[(model.sat16(model.rnd(acc[0], shift2)), model.sat16(model.rnd(acc[1], shift2))) for acc in row]
          for row in literal_product(x, r)]
    return x2, ex2, max(abs(part) for row in x2 for entry in row for part in entry)


def literal_clamp(x, e):
    eo = min(max(e, -128), 127)
    clamped = [[(model.sat16(model.rnd(entry[0], eo - e)), model.sat16(model.rnd(entry[1], eo - e))) for entry in row]
               for row in x]
    return clamped, eo, eo != e


def random_matrix(generator, limit):
    return [[(generator.randint(-limit - 1, limit), generator.randint(-limit - 1, limit))
             for _ in range(model.SIZE)] for _ in range(model.SIZE)]


# CHECKS

def check_steps(generator, trials):
    failures = 0
    for trial in range(trials):
        a = random_matrix(generator, 32767)
        x = random_matrix(generator, 32767 if trial % 2 else 400)
        ea = generator.randint(-128, 127)
        ex = generator.choice([generator.randint(-512, 511), -ea + generator.randint(-40, 40), -512, 511])
        m = max(abs(part) for row in x for entry in row for part in entry)
        if trial % 5 == 0:
            m = generator.randint(0, 32768)
        if model.newton_step(a, ea, x, ex, m) != literal_step(a, ea, x, ex, m):
            failures += 1
        e = generator.randint(-512, 511)
        if model.east_port_clamp(x, e) != literal_clamp(x, e):
            failures += 1
        if model.words_to_matrix(model.matrix_to_words(x)) != x:
            failures += 1
        if model.words_to_matrix(model.east_port_words(x), order="east") != x:
            failures += 1
    return failures


def check_constants():
    failures = []
    table = model.RECIPROCAL_TABLE
    if (table[0], table[15]) != (31775, 16644):
        failures.append("table ends %d and %d" % (table[0], table[15]))
    worst = max(abs(model.reciprocal(f)["y"] - min(2 ** 29 / f, 32767)) for f in range(1 << 14, 1 << 15))
    if worst > 1.5:
        failures.append("reciprocal error %.2f steps" % worst)
    if model.east_port_position(0) != (0, 3) or model.east_port_position(31) != (7, 0):
        failures.append("east-port order")
    order = model.stream_order()
    seeds = sum(kind == "S" for kind, _ in order)
    beats = len(list(model.stream_matrices())) * model.BEATS
    if (seeds * 4, (len(order) - seeds) * 4, beats) != (52, 3276, 106496):
        failures.append("stream of %d seed copies, %d matrices, %d beats" % (seeds * 4, (len(order) - seeds) * 4, beats))
    if order.index(("S", 128)) != order.index(("R", 64)) - 1:
        failures.append("S(128) does not precede R(64)")
    return failures


def main():
    generator = random.Random(2024)
    failures = check_constants()
    mismatches = check_steps(generator, 300)
    if mismatches:
        failures.append("%d mismatches against the literal step, clamp or word order" % mismatches)
    for failure in failures:
        print("FAIL %s" % failure)
    print("selftest: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
