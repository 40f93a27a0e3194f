#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import olkhon_model as model  # noqa: E402

POWER_MAX = 1 << 35
KINDS = ["ties", "extreme", "low_limits", "high_limits", "equal_layers"]


# SLOT
# Power sums are drawn directly, not solved from a channel, so that ties, full-scale sums, zero
# gains and every gain step meet the balancing controller. Weights are drawn with full-scale
# parts in every antenna, so that egress saturates q. Odd seeds draw layer needs as well, so a
# scale pass raises the scales and the sums carry factors up to 2^8.

def draw_limits(rng, kind):
    if kind == "high_limits":
        return [rng.randrange(1 << 24, 1 << 32) for _ in range(model.ANTENNAS)]
    choices = [0, 1, 64, 81, 82, 0xFFFFFFFF]
    return [rng.choice(choices + [rng.randrange(1 << 32), rng.randrange(1 << 20), rng.randrange(1 << 16) ** 2])
            for _ in range(model.ANTENNAS)]


def draw_sums(rng, kind):
    sums = [[0] * model.LAYERS for _ in range(model.ANTENNAS)]
    for a in range(model.ANTENNAS):
        for l in range(model.LAYERS):
            if kind == "extreme":
                sums[a][l] = rng.choice([0, POWER_MAX, POWER_MAX - 1, rng.randrange(POWER_MAX + 1)])
            elif kind == "high_limits":
                sums[a][l] = rng.randrange(POWER_MAX + 1) >> rng.randrange(8, 36)
            else:
                sums[a][l] = rng.randrange(POWER_MAX + 1) >> rng.randrange(30)
    if kind == "ties":
        for a in range(1, model.ANTENNAS, 3):
            sums[a] = list(sums[a - 1])
    if kind == "equal_layers":
        for a in range(0, model.ANTENNAS, 2):
            sums[a] = [sums[a][0]] * model.LAYERS
    return sums


def draw_weights(rng):
    full = [(-32768, -32768), (32767, 32767), (-32768, 32767)]
    weights = []
    for _ in range(model.SUBBANDS):
        rows = []
        for _ in range(model.ANTENNAS):
            row = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(model.LAYERS)]
            row[rng.randrange(model.LAYERS)] = rng.choice(full)
            rows.append(row)
        weights.append(rows)
    return weights


def make_slot(seed, out):
    rng = random.Random(seed)
    kind = KINDS[seed % len(KINDS)]
    gains = [rng.choice([0x8000, 0xFFFF, 1, 0, rng.randrange(1 << 16)]) for _ in range(model.LAYERS)]
    if not any(gains):
        gains[0] = 0xFFFF
    # Equal gains on equal sums make 8 g^2 S equal to E* of the worst PA in every layer.
    if kind == "equal_layers":
        gains = [rng.choice([0x8000, 0xFFFF, rng.randrange(1, 1 << 16)])] * model.LAYERS
    step = rng.choice([0x1000, 0xFFFF, 0, 1, 0x8000, rng.randrange(1 << 16)])
    limits = draw_limits(rng, kind)
    if kind == "ties":
        for a in range(1, model.ANTENNAS, 3):
            limits[a] = limits[a - 1]
    zero_lane = ([(0, 0)] * model.LAYERS,) * 3

    def resolver(index, alpha, scales=None):
        resolve = model.Resolve(index, alpha, scales)
        if seed % 2 == 1:
            resolve.needs = [rng.choice([0, 0, 1, 4, rng.randrange(model.SCALE_MAX + 1)]) for _ in range(model.LAYERS)]
        resolve.sums = draw_sums(rng, kind)
        resolve.weights = draw_weights(rng)
        resolve.lane = [[zero_lane] * model.ANTENNAS for _ in range(model.SUBBANDS)]
        return resolve

    config = model.Config(gain_step=step, gain_init=gains, limits=limits)
    slot = model.balance_slot(config, resolver)
    model.dump(slot, out)
    model.write_hex(os.path.join(out, "config.hex"), config.words(), 8)
    return kind, slot


def main():
    parser = argparse.ArgumentParser(description="random slot for the balancing and egress benches")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kind, slot = make_slot(args.seed, args.out)
    print("%s, %d re-solves, %d updates, %d back-off steps, scales %s" % (
        kind, slot.resolve_count, slot.update_count, slot.backoff_steps, " ".join("%d" % e for e in slot.scales)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
