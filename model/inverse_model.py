#!/usr/bin/env python3
import argparse
import sys

import numpy as np

SIZE = 8
TONES = 3276
TILES = 4
TONES_PER_TILE = 819
ANCHOR_SPACING = 64
BEATS = 32

MANTISSA_MIN = -32768
MANTISSA_MAX = 32767
EXPONENT_MIN = -512
EXPONENT_MAX = 511
PORT_EXPONENT_MIN = -128
PORT_EXPONENT_MAX = 127
ACC_LIMIT = 1 << 35

# Shifts outside this range give the same result after sat16 or rounding.
SHIFT_MIN = -16
SHIFT_MAX = 40

RECIPROCAL_TABLE = tuple((2 ** 21 + 33 + 2 * idx) // (66 + 4 * idx) for idx in range(16))


# SCALAR FUNCTIONS

def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return min(max(value, MANTISSA_MIN), MANTISSA_MAX)


def sat10(value):
    return min(max(value, EXPONENT_MIN), EXPONENT_MAX)


def headroom(magnitude):
    if magnitude <= 0:
        return 0
    return magnitude.bit_length() - 1 - 13


# MATRIX CONVERSION

def to_array(matrix):
    array = np.asarray(matrix, dtype=np.int64)
    if array.shape != (SIZE, SIZE, 2):
        raise ValueError("matrix must be 8x8 entries of (re, im), got shape %s" % (array.shape,))
    return array


def to_lists(array):
    return [[(int(array[i, j, 0]), int(array[i, j, 1])) for j in range(SIZE)] for i in range(SIZE)]


def largest_magnitude(matrix):
    return int(np.abs(to_array(matrix)).max())


def identity_scaled(value):
    array = np.zeros((SIZE, SIZE, 2), dtype=np.int64)
    for i in range(SIZE):
        array[i, i, 0] = value
    return array


# ARITHMETIC ON ARRAYS

def _rnd_array(acc, shift):
    shift = min(max(shift, SHIFT_MIN), SHIFT_MAX)
    if shift <= 0:
        return acc << -shift
    return (acc + (1 << (shift - 1))) >> shift


def _sat16_array(values):
    clipped = np.clip(values, MANTISSA_MIN, MANTISSA_MAX)
    return clipped, int(np.count_nonzero(clipped != values))


def _complex_product(left, right):
    acc = np.empty((SIZE, SIZE, 2), dtype=np.int64)
    acc[:, :, 0] = left[:, :, 0] @ right[:, :, 0] - left[:, :, 1] @ right[:, :, 1]
    acc[:, :, 1] = left[:, :, 0] @ right[:, :, 1] + left[:, :, 1] @ right[:, :, 0]
    assert np.abs(acc).max() <= ACC_LIMIT, "accumulator exceeds 36 bits"
    return acc


def product1(a, ea, x, ex):
    acc = _complex_product(a, x)
    shift = 16 - (ea + ex)
    target = identity_scaled(32768)
    r, saturated = _sat16_array(target - _rnd_array(acc, shift))
    return {"acc": acc, "shift": shift, "R": r, "saturated": saturated}


def product2(x, ex, m, r):
    h = headroom(m)
    ex2 = sat10(ex + h)
    shift = 14 + ex2 - ex
    acc = _complex_product(x, r)
    x2, saturated = _sat16_array(_rnd_array(acc, shift))
    return {"h": h, "Ex": ex2, "acc": acc, "shift": shift, "X": x2,
            "M": int(np.abs(x2).max()), "saturated": saturated}


def step_detail(a, ea, x, ex, m):
    first = product1(a, ea, x, ex)
    second = product2(x, ex, m, first["R"])
    return first, second


def step_array(a, ea, x, ex, m):
    first, second = step_detail(a, ea, x, ex, m)
    return second["X"], second["Ex"], second["M"], first["saturated"] + second["saturated"]


# RECIPROCAL AND SEED

def trace(a):
    return int(sum(int(a[i][i][0]) for i in range(SIZE)))


def reciprocal(t, table=None):
    if table is None:
        table = RECIPROCAL_TABLE
    if t <= 0:
        t = 1
    level = t.bit_length() - 1
    if level <= 14:
        f = t << (14 - level)
    else:
        f = t >> (level - 14)
    idx = (f >> 10) & 0xF
    y = table[idx]
    trail = [y]
    for _ in range(2):
        e = f * y
        d = rnd((1 << 30) - e, 15)
        y = min(rnd(y * d, 14), MANTISSA_MAX)
        trail.append(y)
    return {"t": t, "L": level, "f": f, "idx": idx, "y": y, "trail": trail}


def seed_start_array(a, ea, table=None):
    unit = reciprocal(trace(a), table)
    ex0 = sat10(15 - unit["L"] - ea)
    return identity_scaled(unit["y"]), ex0, unit["y"]


def seed_anchor_array(a, ea, iterations, table=None):
    x, ex, m = seed_start_array(a, ea, table)
    saturated = 0
    for _ in range(iterations):
        x, ex, m, count = step_array(a, ea, x, ex, m)
        saturated += count
    return x, ex, m, saturated


def clamp_array(x, e):
    eo = min(max(e, PORT_EXPONENT_MIN), PORT_EXPONENT_MAX)
    if eo == e:
        return x.copy(), eo, False, 0
    clamped, saturated = _sat16_array(_rnd_array(x, eo - e))
    return clamped, eo, True, saturated


# PUBLIC FUNCTIONS ON NESTED LISTS

def newton_step(A, Ea, X, Ex, M):
    x2, ex2, m2, _ = step_array(to_array(A), Ea, to_array(X), Ex, M)
    return to_lists(x2), ex2, m2


def residual(A, Ea, X, Ex):
    return to_lists(product1(to_array(A), Ea, to_array(X), Ex)["R"])


def seed_start(A, Ea):
    x0, ex0, m0 = seed_start_array(to_array(A), Ea)
    return to_lists(x0), ex0, m0


def seed_anchor(A, Ea, N):
    x, ex, m, _ = seed_anchor_array(to_array(A), Ea, N)
    return to_lists(x), ex, m


def east_port_clamp(X, E):
    x, eo, flag, _ = clamp_array(to_array(X), E)
    return to_lists(x), eo, flag


# WORD FORMAT

def pack_word(entry0, entry1):
    parts = (entry0[0], entry0[1], entry1[0], entry1[1])
    word = 0
    for index, part in enumerate(parts):
        word |= (int(part) & 0xFFFF) << (16 * index)
    return word


def unpack_word(word):
    parts = []
    for index in range(4):
        part = (word >> (16 * index)) & 0xFFFF
        parts.append(part - 0x10000 if part & 0x8000 else part)
    return (parts[0], parts[1]), (parts[2], parts[3])


def gram_position(beat):
    return beat // 4, beat % 4


def east_port_position(word):
    return word % 8, 3 - word // 8


def matrix_to_words(matrix, order="gram"):
    position = gram_position if order == "gram" else east_port_position
    words = []
    for n in range(BEATS):
        row, pair = position(n)
        words.append(pack_word(matrix[row][2 * pair], matrix[row][2 * pair + 1]))
    return words


def words_to_matrix(words, order="gram"):
    position = gram_position if order == "gram" else east_port_position
    matrix = [[None] * SIZE for _ in range(SIZE)]
    for n, word in enumerate(words):
        row, pair = position(n)
        matrix[row][2 * pair], matrix[row][2 * pair + 1] = unpack_word(word)
    return matrix


def east_port_words(matrix):
    return matrix_to_words(matrix, order="east")


# STREAM ORDER

def tone_of(tile, round_index):
    return TONES_PER_TILE * tile + round_index


def is_anchor_round(round_index):
    return round_index % ANCHOR_SPACING == 0


def stream_order(last_round=TONES_PER_TILE - 1):
    groups = [("S", 0), ("S", ANCHOR_SPACING)]
    for round_index in range(last_round + 1):
        ahead = round_index + ANCHOR_SPACING
        if round_index > 0 and is_anchor_round(round_index) and ahead < TONES_PER_TILE:
            groups.append(("S", ahead))
        groups.append(("R", round_index))
    return groups


def stream_matrices(last_round=TONES_PER_TILE - 1):
    for kind, round_index in stream_order(last_round):
        for tile in range(TILES):
            yield kind == "S", tone_of(tile, round_index)


# TILE CHAINS

# Every anchor is taken as on time, as it is while the input keeps up.
def run_chain(grams, steps, iterations, last_round=TONES_PER_TILE - 1, table=None):
    anchors = {}
    slots = []
    chain = [None] * TILES
    for round_index in range(last_round + 1):
        for tile in range(TILES):
            tone = tone_of(tile, round_index)
            a, ea = grams[tone]
            saturated = 0
            if is_anchor_round(round_index):
                x, ex, m, saturated = seed_anchor_array(a, ea, iterations, table)
                anchors[tone] = (x, ex, m)
            else:
                x, ex, m = chain[tile]
            for _ in range(2 if steps else 1):
                x, ex, m, count = step_array(a, ea, x, ex, m)
                saturated += count
            chain[tile] = (x, ex, m)
            port, eo, flag, count = clamp_array(x, ex)
            slots.append({"tone": tone, "tile": tile, "round": round_index,
                          "X": x, "Ex": ex, "M": m, "port": port, "Eo": eo,
                          "range": flag, "saturated": saturated + count})
    return slots, anchors


# DEBUG PRINT OF ONE STEP

def random_gram(generator):
    while True:
        h = generator.standard_normal((32, SIZE)) + 1j * generator.standard_normal((32, SIZE))
        a = h.conj().T @ h + 4.0 * np.eye(SIZE)
        diagonal = a.diagonal().real
        if diagonal.max() <= 4.0 * diagonal.min():
            break
    ea = int(np.ceil(np.log2(diagonal.max() * 32768.0 / 32767.0)))
    scaled = a * 2.0 ** (15 - ea)
    array = np.zeros((SIZE, SIZE, 2), dtype=np.int64)
    array[:, :, 0] = np.rint(scaled.real)
    array[:, :, 1] = np.rint(scaled.imag)
    for i in range(SIZE):
        array[i, i, 1] = 0
        for j in range(i):
            array[i, j, 0] = array[j, i, 0]
            array[i, j, 1] = -array[j, i, 1]
    return array, ea


def print_matrix(name, array, hexadecimal):
    print("%s:" % name)
    width = max(len(str(int(v))) for v in array.flat)
    for i in range(SIZE):
        if hexadecimal:
            cells = ["%04x,%04x" % (int(v[0]) & 0xFFFF, int(v[1]) & 0xFFFF) for v in array[i]]
        else:
            cells = ["%*d,%*d" % (width, int(v[0]), width, int(v[1])) for v in array[i]]
        print("  " + "  ".join(cells))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the intermediate values of one Newton-Schulz step.")
    parser.add_argument("--seed", type=int, default=1, help="random seed of the Gram matrix")
    parser.add_argument("--exponent", type=int, help="replace the Gram exponent Ea")
    parser.add_argument("--before", type=int, default=0, help="steps run from X0 before the printed one")
    parser.add_argument("--hex", action="store_true", help="print mantissas as 16-bit hex")
    args = parser.parse_args(argv)

    generator = np.random.default_rng(args.seed)
    a, ea = random_gram(generator)
    if args.exponent is not None:
        ea = args.exponent
    unit = reciprocal(trace(a))
    x, ex, m = seed_start_array(a, ea)
    for _ in range(args.before):
        x, ex, m, _ = step_array(a, ea, x, ex, m)
    first, second = step_detail(a, ea, x, ex, m)

    print("seed %d  Ea %d  trace %d  L %d  f %d  idx %d  y %s" % (
        args.seed, ea, unit["t"], unit["L"], unit["f"], unit["idx"], " -> ".join(map(str, unit["trail"]))))
    print_matrix("A", a, args.hex)
    print("X: Ex %d  M %d  (after %d steps from X0)" % (ex, m, args.before))
    print_matrix("X", x, args.hex)
    print("product 1: s1 %d  saturated %d" % (first["shift"], first["saturated"]))
    print_matrix("acc1", first["acc"], False)
    print_matrix("R", first["R"], args.hex)
    print("product 2: h %d  Ex' %d  s2 %d  saturated %d  M' %d" % (
        second["h"], second["Ex"], second["shift"], second["saturated"], second["M"]))
    print_matrix("acc2", second["acc"], False)
    print_matrix("X'", second["X"], args.hex)
    return 0


if __name__ == "__main__":
    sys.exit(main())
