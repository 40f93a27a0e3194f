#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import olkhon_model as model  # noqa: E402

POWER_MAX = 1 << 35
KINDS = ["ties", "extreme", "low_limits", "high_limits", "equal_layers"]


# SLOT
# Power sums are drawn directly, not solved from a channel, so that ties, full-scale sums, zero
# gains and every gain step meet the balancing controller. Each layer's weights are drawn up to a
# peak of its own, full scale in some layers, so that some layers reach the rail and others do
# not. Odd seeds draw layer needs as well, so a scale pass raises the scales and the sums carry
# factors up to 2^8.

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
    peaks = [rng.choice([32768, 32767, 1 << rng.randrange(10, 16), rng.randrange(1, 32768)])
             for _ in range(model.LAYERS)]
    weights = layer_weights(rng, peaks)
    for l, peak in enumerate(peaks):
        place_peak(rng, weights, l, -peak if peak == 32768 else rng.choice([peak, -peak]))
    return weights


def layer_weights(rng, peaks):
    return [[[(rng.randrange(1 - peak, peak), rng.randrange(1 - peak, peak)) for peak in peaks]
             for _ in range(model.ANTENNAS)] for _ in range(model.SUBBANDS)]


def place_peak(rng, weights, layer, value, subband=None, antenna=None, part=None):
    subband = rng.randrange(model.SUBBANDS) if subband is None else subband
    antenna = rng.randrange(model.ANTENNAS) if antenna is None else antenna
    part = rng.randrange(2) if part is None else part
    row = weights[subband][antenna]
    row[layer] = (value, row[layer][1]) if part == 0 else (row[layer][0], value)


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


# DIRECTED RAIL SLOTS
# The threshold is g M 2^e >= (2^16 - 1) 2^14. At each scale e, EDGE_GAIN[e] times EDGE_PEAK[e]
# is exactly (2^16 - 1) 2^(14 - e). UNDER and OVER hold the gains, peaks and scales whose
# products are one LSB from it, where such a product factors within a gain and a peak.
RAIL = ((1 << 16) - 1) << 14
EDGE_GAIN = [61680, 17476, 24672, 4369, 2056]
EDGE_PEAK = [17408, 30720, 10880, 30720, 32640]
UNDER = [(45743, 23473, 0), (24133, 11123, 2), (36691, 1829, 4)]
OVER = [(16577, 16193, 2)]
HIGH_LIMITS = [0xFFFFFFFF] * model.ANTENNAS


# Re-solves with the given sums and layer peaks, each peak at a random place among weights below
# it. The run that a scale pass replaces has unscaled_peaks, and re-solves after the first have
# later_peaks, where these are given.
def rail_resolver(rng, sums, peaks, needs=None, unscaled_peaks=None, later_peaks=None):
    zero_lane = ([(0, 0)] * model.LAYERS,) * 3

    def resolver(index, alpha, scales=None):
        resolve = model.Resolve(index, alpha, scales)
        resolve.needs = list(needs) if needs else [0] * model.LAYERS
        first_run = index == 0 and not any(resolve.scales) and needs
        chosen = unscaled_peaks if first_run and unscaled_peaks else later_peaks if index > 0 and later_peaks else peaks
        resolve.sums = [list(row) for row in sums]
        resolve.weights = layer_weights(rng, [max(1, abs(p)) for p in chosen])
        for l, peak in enumerate(chosen):
            place_peak(rng, resolve.weights, l, peak)
        resolve.lane = [[zero_lane] * model.ANTENNAS for _ in range(model.SUBBANDS)]
        return resolve
    return resolver


def small_sums(rng, bits=16):
    return [[rng.randrange(1 << bits) for _ in range(model.LAYERS)] for _ in range(model.ANTENNAS)]


def check(condition, text):
    if not condition:
        raise SystemExit("directed slot misses its purpose: " + text)


def rail_alone(rng):
    # Layer 3 streams -32,768 at gain 1.0 and alone holds the first evaluation over. Layer 5
    # peaks at 32,767 on the same gain and stays under.
    peaks = [100, 2000, -7000, -32768, 12, 32767, 300, 1]
    config = model.Config(gain_step=0x1000, limits=HIGH_LIMITS)
    slot = model.balance_slot(config, rail_resolver(rng, small_sums(rng), peaks))
    check(slot.update_count == 1 and slot.resolves[0].updates[0][0] is None, "one update for the rail alone")
    return config, slot


def rail_with_pa(rng):
    # PA 7 is over through layers 1 and 2. Layer 2 is also at the rail, and layer 6 is at the
    # rail with little power on PA 7, so the first update lowers 1, 2 and 6.
    sums = small_sums(rng)
    sums[7][1] = 1 << 30
    sums[7][2] = 1 << 30
    peaks = [500, 9000, -32768, 4000, 20000, 700, -32768, -32767]
    limits = list(HIGH_LIMITS)
    limits[7] = (math.isqrt(int(0.85 * (1 << 31))) + 9) ** 2
    config = model.Config(gain_step=0x1000, limits=limits)
    slot = model.balance_slot(config, rail_resolver(rng, sums, peaks))
    first = slot.resolves[0].updates[0]
    lowered = [l for l in range(model.LAYERS) if first[1][l] != config.gain_init[l]]
    check(first[0] == 7 and lowered == [1, 2, 6], "PA 7 worst and layers 1, 2 and 6 lowered first")
    return config, slot


def rail_backoff(rng):
    # A stored -32,768 at scale 4 and gain 65,535 with a gain step of 0 and no PA over: eight
    # updates of one LSB leave layer 0 at the rail, so re-solve 0 goes straight to the back-off,
    # which shrinks layer 0 alone until it is under the rail, in the longest back-off there is.
    peaks = [-32768, 1000, 2000, 3000, 4000, 5000, 6000, 7000]
    needs = [4, 0, 0, 0, 0, 0, 0, 0]
    gains = [65535, 0x8000, 0x8000, 1, 0, 40000, 0x8000, 0x8000]
    config = model.Config(gain_step=0, gain_init=gains, limits=HIGH_LIMITS)
    slot = model.balance_slot(config, rail_resolver(rng, small_sums(rng, 8), peaks, needs, [-32768] * 8))
    check(slot.resolve_count == 1 and slot.update_count == 8, "one re-solve of eight updates")
    check(slot.backoff_steps == 54 and slot.gains[0] == 2010, "the longest back-off, 54 steps to 2,010")
    check(slot.gains[1:] == gains[1:], "layer 0 alone shrinks")
    return config, slot


def rail_backoff_mixed(rng):
    # PA 7 is still over after four re-solves, so the first back-off step shrinks every gain.
    # Layer 6 (scale 4, gain 65,535) is still at the rail when the PA passes, and the steps after
    # that shrink it alone, while layer 0 keeps its gain.
    sums = small_sums(rng, 8)
    sums[7][1] = 1 << 30
    peaks = [1000, 2000, 3000, 4000, 5000, 6000, -32768, 7000]
    needs = [0, 0, 0, 0, 0, 0, 4, 0]
    gains = [0x8000, 0x8000, 0x8000, 1, 0, 40000, 65535, 0x8000]
    limits = list(HIGH_LIMITS)
    limits[7] = (math.isqrt(int(0.70 * (1 << 30))) + 9) ** 2
    config = model.Config(gain_step=0x100, gain_init=gains, limits=limits)
    slot = model.balance_slot(config, rail_resolver(rng, sums, peaks, needs, [-32768] * 8))
    check(slot.resolve_count == 4 and slot.backoff_steps > 2, "four re-solves and the back-off")
    before = slot.resolves[-1].updates[-1][1]
    first, second = slot.backoff[0], slot.backoff[1]
    check(all(g < h for g, h in zip(first, before) if h > 0), "every gain shrinks first")
    check([l for l in range(model.LAYERS) if second[l] != first[l]] == [6], "then layer 6 alone")
    return config, slot


def rail_edges(rng, offsets, peak_signs):
    # Layers 0 to 4 run at scales 0 to 4 with gains EDGE_GAIN + offset. With a gain step of 0
    # each update takes one LSB, so a layer that starts one above the threshold is tested there,
    # at it and one below. Layers 5 to 7 are at scale 0 around the peak of -32,768.
    peaks = [sign * peak for sign, peak in zip(peak_signs, EDGE_PEAK)] + [-32768, 32767, -32768]
    needs = [0, 1, 2, 3, 4, 0, 0, 0]
    gains = [g + offset for g, offset in zip(EDGE_GAIN, offsets)] + [32768, 32768, 32767]
    config = model.Config(gain_step=0, gain_init=gains, limits=HIGH_LIMITS)
    slot = model.balance_slot(config, rail_resolver(rng, small_sums(rng, 8), peaks, needs))
    for e in range(5):
        check(slot.gains[e] == EDGE_GAIN[e] - 1, "layer %d ends one LSB under the threshold" % e)
    check(slot.gains[5:] == [32767, 32768, 32767], "layers 5 to 7 at the gain of 1.0")
    return config, slot


def rail_edges_a(rng):
    return rail_edges(rng, [1, 0, -1, 1, 0], [1, -1, 1, -1, 1])


def rail_edges_b(rng):
    return rail_edges(rng, [0, -1, 1, 0, 1], [-1, 1, -1, 1, -1])


def rail_edges_peak(rng):
    # One peak LSB under the threshold at every scale, and the products one LSB under it.
    peaks = [EDGE_PEAK[e] - 1 for e in range(5)] + [-m for _, m, _ in UNDER]
    needs = [0, 1, 2, 3, 4] + [e for _, _, e in UNDER]
    gains = list(EDGE_GAIN) + [g for g, _, _ in UNDER]
    config = model.Config(gain_step=0, gain_init=gains, limits=HIGH_LIMITS)
    slot = model.balance_slot(config, rail_resolver(rng, small_sums(rng, 8), peaks, needs))
    check(slot.update_count == 0, "no layer at the rail")
    return config, slot


def rail_edges_peak_over(rng):
    # One peak LSB over the threshold at every scale, the product one LSB over it, and one gain
    # LSB over the product under it at scale 4. Layer 7 stays under at gain 1.0.
    peaks = [EDGE_PEAK[e] + 1 for e in range(5)] + [m for _, m, _ in OVER] + [-1829, 32767]
    needs = [0, 1, 2, 3, 4] + [e for _, _, e in OVER] + [4, 0]
    gains = list(EDGE_GAIN) + [g for g, _, _ in OVER] + [36692, 32768]
    config = model.Config(gain_step=0, gain_init=gains, limits=HIGH_LIMITS)
    slot = model.balance_slot(config, rail_resolver(rng, small_sums(rng, 8), peaks, needs))
    first = slot.resolves[0].updates[0]
    lowered = [l for l in range(model.LAYERS) if first[1][l] != config.gain_init[l]]
    check(first[0] is None and lowered == list(range(7)), "layers 0 to 6 lowered for the rail alone")
    return config, slot


def rail_scale_pass(rng):
    # The run that the scale pass replaces peaks at full scale in every layer. After the pass
    # layer 2 (scale 1) peaks at 16,000, under the rail at gain 1.0, where the old peak at the
    # new scale would be over it. Layer 4 is at the rail with its new peak.
    peaks = [3000, 100, 16000, 5000, -16384, 20, 8000, 1]
    needs = [0, 0, 1, 0, 1, 0, 0, 0]
    config = model.Config(gain_step=0x1000, limits=HIGH_LIMITS)
    slot = model.balance_slot(config, rail_resolver(rng, small_sums(rng, 8), peaks, needs, [-32768] * 8))
    check(slot.unscaled is not None and slot.update_count == 1, "a scale pass and one update")
    check([l for l in range(model.LAYERS) if slot.gains[l] != 0x8000] == [4], "only layer 4 lowered")
    return config, slot


def rail_resolves(rng):
    # PA 7 stays over through re-solve 0, and layer 3 (scale 2) stays at the rail. Re-solve 1
    # peaks lower in layer 3, whose gain its updates then leave alone: the peaks of re-solve 1
    # replace those of re-solve 0.
    sums = small_sums(rng, 8)
    sums[7][1] = 1 << 30
    peaks = [50, 9000, 600, -32768, 80, 900, 10, 11000]
    later = [50, 9000, 600, 1000, 80, 900, 10, 11000]
    needs = [0, 0, 0, 2, 0, 0, 0, 0]
    gains = [0x8000, 0x8000, 0x8000, 40000, 0x8000, 0x8000, 0x8000, 0x8000]
    limits = list(HIGH_LIMITS)
    limits[7] = (math.isqrt(int(0.25 * (1 << 30))) + 9) ** 2
    config = model.Config(gain_step=0x1000, gain_init=gains, limits=limits)
    slot = model.balance_slot(config, rail_resolver(rng, sums, peaks, needs, later_peaks=later))
    check(slot.resolve_count == 2 and len(slot.resolves[1].updates) > 0, "two re-solves, updates in both")
    before = slot.resolves[0].updates[-1][1][3]
    check(before < gains[3] and all(g[3] == before for _, g in slot.resolves[1].updates), "layer 3 lowered in re-solve 0 only")
    return config, slot


DIRECTED = {
    "rail_alone": rail_alone,
    "rail_with_pa": rail_with_pa,
    "rail_backoff": rail_backoff,
    "rail_backoff_mixed": rail_backoff_mixed,
    "rail_edges_a": rail_edges_a,
    "rail_edges_b": rail_edges_b,
    "rail_edges_peak": rail_edges_peak,
    "rail_edges_peak_over": rail_edges_peak_over,
    "rail_scale_pass": rail_scale_pass,
    "rail_resolves": rail_resolves,
}


def make_directed(name, out):
    config, slot = DIRECTED[name](random.Random(name))
    model.dump(slot, out)
    model.write_hex(os.path.join(out, "config.hex"), config.words(), 8)
    return name, slot


def main():
    parser = argparse.ArgumentParser(description="random or directed slot for the balancing and egress benches")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--seed", type=int)
    choice.add_argument("--case", choices=sorted(DIRECTED))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.case:
        kind, slot = make_directed(args.case, args.out)
    else:
        kind, slot = make_slot(args.seed, args.out)
    print("%s, %d re-solves, %d updates, %d back-off steps, scales %s, gains %s" % (
        kind, slot.resolve_count, slot.update_count, slot.backoff_steps, " ".join("%d" % e for e in slot.scales),
        " ".join("%d" % g for g in slot.gains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
