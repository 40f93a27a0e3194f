#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import olkhon_model as model  # noqa: E402

ALPHAS = [0, 1, 0x10000, 0x1000000, 0x7FFFFFFF, 0xF0000000, 0xFFFFFFFF]


# SATURATION COUNT
# Each narrowing of the factorization is told apart by its shift and width.

saturations = {}
ties = {}


def kind_of(shift, bits):
    names = {(12, 40): "term", (0, 40): "accumulator", (6, 32): "C", (24, 24): "L", (0, 32): "A"}
    if (shift, bits) in names:
        return names[(shift, bits)]
    return "reciprocal" if bits == 24 else "other"


def counting(narrow):
    def wrapper(value, shift, bits):
        result = narrow(value, shift, bits)
        name = kind_of(shift, bits)
        if shift == 0 and result != value or shift > 0 and result != narrow(value, shift, 64):
            saturations[name] = saturations.get(name, 0) + 1
        if shift > 0 and value % (1 << shift) == 1 << (shift - 1):
            ties[name] = ties.get(name, 0) + 1
        return result
    return wrapper


model.narrow = counting(model.narrow)


# GRAM MATRICES

def random_word(rng):
    return rng.randrange(-(1 << 31), 1 << 31)


def from_channel(rng):
    power = rng.choice([0.001, 0.05, 0.5, 1.0])
    sigma = power ** 0.5 * (1 << 15)
    rows = []
    for _ in range(model.ANTENNAS):
        row = []
        for _ in range(model.LAYERS):
            re = max(-32768, min(32767, int(rng.gauss(0, sigma))))
            im = max(-32768, min(32767, int(rng.gauss(0, sigma))))
            row.append((re, im))
        rows.append(row)
    if rng.random() < 0.5:
        # two equal layers make the matrix singular
        a, b = rng.sample(range(model.LAYERS), 2)
        for row in rows:
            row[b] = row[a]
    (gram,) = model.gram_from_channel([rows])
    return gram


def wild(rng):
    diagonal = [random_word(rng) for _ in range(model.LAYERS)]
    lower = {entry: (random_word(rng), random_word(rng)) for entry in model.LOWER}
    return diagonal, lower


def skewed(rng):
    # small pivots under large entries drive L and the accumulators to their limits
    diagonal = [rng.randrange(1 << 18, 1 << 26) for _ in range(model.LAYERS)]
    lower = {entry: (rng.randrange(-(1 << 30), 1 << 30), rng.randrange(-(1 << 30), 1 << 30))
             for entry in model.LOWER}
    return diagonal, lower


def large_diagonal(rng):
    diagonal = [(1 << 31) - 1 - rng.randrange(1 << 24) for _ in range(model.LAYERS)]
    lower = {entry: (rng.randrange(-(1 << 28), 1 << 28), rng.randrange(-(1 << 28), 1 << 28))
             for entry in model.LOWER}
    return diagonal, lower


def sparse_word(rng):
    if rng.random() < 0.3:
        return 0
    return rng.choice([-1, 1]) * (1 << rng.randrange(28)) + rng.choice([-1, 0, 1]) * (1 << rng.randrange(28))


def sparse(rng):
    # few bits set, so that products often end exactly halfway between two results
    diagonal = [1 << rng.randrange(22, 30) for _ in range(model.LAYERS)]
    lower = {entry: (sparse_word(rng), sparse_word(rng)) for entry in model.LOWER}
    return diagonal, lower


def reciprocal_tie(d):
    lead = d.bit_length() - 1
    m = d << (30 - lead)
    r = model.SEED_TABLE[(m >> 24) & 63] << 14
    for _ in range(2):
        t = model.narrowu(m * r, 30, 32)
        r = model.narrowu(r * ((1 << 31) - t), 30, 32)
    return r % (1 << (lead - 12)) == 1 << (lead - 13)


def tie_diagonal(rng):
    # at alpha 0 every reciprocal ends on a tie
    diagonal = []
    while len(diagonal) < model.LAYERS:
        d = rng.randrange(1 << 19, 1 << 21)
        if reciprocal_tie(d):
            diagonal.append(d)
    return diagonal, {entry: (0, 0) for entry in model.LOWER}


def tie_fault(shift, bits, up):
    # narrow() with every tie rounded one way at one narrowing, a fault the testbench must see
    proper = model.narrow

    def narrow(value, s, b):
        if (s, b) == (shift, bits) and value % (1 << s) == 1 << (s - 1):
            return proper((value >> s) + int(up), 0, b)
        return proper(value, s, b)
    return narrow


def tie_fault_unsigned(up):
    proper = model.narrowu

    def narrowu(value, s, b):
        if (s, b) == (30, 32) and value % (1 << s) == 1 << (s - 1):
            return proper((value >> s) + int(up), 0, b)
        return proper(value, s, b)
    return narrowu


def term_tie(rng, up):
    # A tie in a product's narrowing moves the accumulator by one LSB, which seldom
    # reaches C, so sparse matrices are drawn until it does at alpha 0.
    proper = model.narrow
    while True:
        diagonal, lower = sparse(rng)
        expected = model.factor(diagonal, lower, 0).steps()
        model.narrow = tie_fault(12, 40, up)
        faulty = model.factor(diagonal, lower, 0).steps()
        model.narrow = proper
        if faulty != expected:
            return diagonal, lower


def newton_tie(rng):
    # A tie in a Newton product moves r by one unit in 2^30, which reaches R only for a
    # few D; the diagonal takes one found for each wrong tie rule, at alpha 0.
    proper = model.narrowu
    diagonal = []
    for up in (True, False):
        while True:
            d = rng.randrange(1 << 19, 1 << 20)
            expected = model.recip(d)
            model.narrowu = tie_fault_unsigned(up)
            faulty = model.recip(d)
            model.narrowu = proper
            if faulty != expected:
                diagonal.append(d)
                break
    diagonal += [rng.randrange(1 << 19, 1 << 21) for _ in range(model.LAYERS - 2)]
    return diagonal, {entry: (0, 0) for entry in model.LOWER}


# FILES

def main():
    parser = argparse.ArgumentParser(description="random Gram matrices and their factors")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    makers = [from_channel, wild, skewed, large_diagonal, sparse, sparse, tie_diagonal]
    grams = [term_tie(rng, True), term_tie(rng, False), newton_tie(rng)]
    grams += [rng.choice(makers)(rng) for _ in range(model.SUBBANDS - 3)]
    alphas = [0] + [rng.choice(ALPHAS) if rng.random() < 0.6 else rng.randrange(1 << 32)
                    for _ in range(model.RESOLVES - 1)]

    saturations.clear()
    ties.clear()
    os.makedirs(args.out, exist_ok=True)
    beats = model.pack_ingest(grams, [[[(0, 0)] * model.LAYERS] * model.ANTENNAS] * model.SUBBANDS)
    model.write_hex(os.path.join(args.out, "ingest.hex"), beats, 32)
    model.write_hex(os.path.join(args.out, "alpha.hex"), alphas, 8)
    for r, alpha in enumerate(alphas):
        folder = os.path.join(args.out, "resolve%d" % r)
        os.makedirs(folder, exist_ok=True)
        factors = [model.factor(diagonal, lower, alpha) for diagonal, lower in grams]
        steps = [(im & 0xFFFFFF) << 24 | (re & 0xFFFFFF) for f in factors for (re, im) in f.steps()]
        model.write_hex(os.path.join(folder, "factor.hex"), steps, 12)
        model.write_hex(os.path.join(folder, "clamp.hex"), [f.clamp_bits() for f in factors], 2)

    print("saturations: " + ", ".join("%s %d" % item for item in sorted(saturations.items())))
    print("ties: " + ", ".join("%s %d" % item for item in sorted(ties.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
