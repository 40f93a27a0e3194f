#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import olkhon_model as model  # noqa: E402

FULL = [-(1 << 23), (1 << 23) - 1]


# FACTORS AND CHANNEL
# An LDL never brings its factors near the ends of their formats, so they are drawn
# here directly. Level 2 (L up to +-32, R up to 32, h at full scale) saturates the
# products, the accumulators and the work values; levels 0 and 1 stay mostly in range.


def factor_part(rng, level):
    if level == 0:
        return rng.randint(-(1 << 15), 1 << 15)
    if level == 1:
        return rng.randint(-(1 << 21), 1 << 21)
    if rng.random() < 0.3:
        return rng.choice(FULL)
    return rng.randint(-(1 << 23), (1 << 23) - 1)


def channel_part(rng, level):
    if level == 2 and rng.random() < 0.3:
        return rng.choice([-(1 << 15), (1 << 15) - 1])
    if level == 0:
        return rng.randint(-(1 << 12), 1 << 12)
    return rng.randint(-(1 << 15), (1 << 15) - 1)


def random_factor(rng, level):
    f = model.Factor(0)
    for i in range(model.LAYERS):
        for k in range(i):
            f.l[(i, k)] = (factor_part(rng, level), factor_part(rng, level))
        if level == 2 and rng.random() < 0.3:
            f.r[i] = (1 << 23) - 1
        else:
            f.r[i] = rng.randint(1 << 16, (1 << 18, 1 << 21, (1 << 23) - 1)[level])
        f.clamp[i] = rng.random() < 0.05
    return f


def write_ingest(out, channel):
    os.makedirs(out, exist_ok=True)
    beats = [0] * model.GRAM_BEATS
    for s in range(model.SUBBANDS):
        for l in range(model.LAYERS):
            for g in range(model.GROUPS):
                for half in range(2):
                    beat = 0
                    for k in range(4):
                        re, im = channel[s][8 * g + 4 * half + k][l]
                        beat |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (32 * k)
                    beats.append(beat)
    model.write_hex(os.path.join(out, "ingest.hex"), beats, 32)


# One re-solve in the dump layout: factors, clamps, weights, power sums and every antenna's
# y, z and x. Returns the number of antenna solves with a clipped weight.
def write_resolve(folder, factors, channel, scales):
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, "scale.hex"), [model.pack_scales(scales)], 8)
    steps = []
    clamps = []
    weights = []
    saturated = 0
    lane = []
    for s, f in enumerate(factors):
        steps += [(im & 0xFFFFFF) << 24 | (re & 0xFFFFFF) for (re, im) in f.steps()]
        clamps.append(f.clamp_bits())
        rows = []
        for a in range(model.ANTENNAS):
            w, y, z, x, clipped = model.solve(f, channel[s][a], scales)
            saturated += clipped
            rows.append(w)
            for i in range(model.LAYERS):
                lane.append("%d %d %d %d %d %d %d %d %d\n" % (
                    s, a, i, y[i][0], y[i][1], z[i][0], z[i][1], x[i][0], x[i][1]))
        weights.append(rows)
    model.write_hex(os.path.join(folder, "factor.hex"), steps, 12)
    model.write_hex(os.path.join(folder, "clamp.hex"), clamps, 2)
    words = [model.pack_word([weights[s][8 * g + k][l] for k in range(8)], 16)
             for s in range(model.SUBBANDS) for l in range(model.LAYERS) for g in range(model.GROUPS)]
    model.write_hex(os.path.join(folder, "weights.hex"), words, 64)
    sums = model.power_sums(weights)
    model.write_hex(os.path.join(folder, "power.hex"),
                    [sums[8 * bank + address // 8][address % 8] for bank in range(4) for address in range(64)], 16)
    with open(os.path.join(folder, "lane.txt"), "w") as handle:
        handle.writelines(lane)
    return saturated


def main():
    parser = argparse.ArgumentParser(description="full-scale factors and channel in the dump layout, solved by the model")
    parser.add_argument("--out", required=True, help="folder for ingest.hex and resolveR/")
    parser.add_argument("--resolves", type=int, default=2)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    levels = [s % 3 for s in range(model.SUBBANDS)]
    channel = [[[(channel_part(rng, levels[s]), channel_part(rng, levels[s])) for _ in range(model.LAYERS)]
                for _ in range(model.ANTENNAS)] for s in range(model.SUBBANDS)]
    write_ingest(args.out, channel)

    # Re-solve 0 narrows at random layer scales, the others at scale 0.
    for r in range(args.resolves):
        scales = [rng.randint(0, model.SCALE_MAX) for _ in range(model.LAYERS)] if r == 0 else [0] * model.LAYERS
        factors = [random_factor(rng, levels[(s + r) % model.SUBBANDS]) for s in range(model.SUBBANDS)]
        saturated = write_resolve(os.path.join(args.out, "resolve%d" % r), factors, channel, scales)
        print("resolve %d: scales %s, %d antenna solves with a clipped weight" % (
            r, " ".join("%d" % e for e in scales), saturated))
    return 0

if __name__ == "__main__":
    sys.exit(main())
