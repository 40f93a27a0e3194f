#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import olkhon_model as model  # noqa: E402

LSB = 1 << 15
PEAK = 29491                       # 0.9 in Q1.15


# CHANNELS

def gaussian_channel(rng, power=0.1, layer_scale=None, subband_scale=None):
    channel = []
    for s in range(model.SUBBANDS):
        rows = []
        for a in range(model.ANTENNAS):
            row = []
            for l in range(model.LAYERS):
                sigma = math.sqrt(power / 2) * LSB
                if layer_scale:
                    sigma *= layer_scale(s, l)
                re = min(max(round(rng.gauss(0, sigma)), -PEAK), PEAK)
                im = min(max(round(rng.gauss(0, sigma)), -PEAK), PEAK)
                row.append((re, im))
            rows.append(row)
        channel.append(rows)
    return channel


def unrounded_power(weights, gains, a):
    total = 0
    for subband in weights:
        for l, w in enumerate(subband[a]):
            total += gains[l] ** 2 * (w[0] ** 2 + w[1] ** 2)
    return total


def first_weights(grams, channel, alpha):
    return model.run_resolve(0, alpha, grams, channel).weights


# SLOTS

def easy(rng):
    channel = gaussian_channel(rng)
    return channel, model.Config()


def workload(rng, fraction):
    channel = gaussian_channel(rng)
    grams = model.gram_from_channel(channel)
    gains = [0x8000] * model.LAYERS
    weights = first_weights(grams, channel, 0x10000)
    limits = [int(unrounded_power(weights, gains, a) * fraction * rng.uniform(0.9, 1.1)) >> 30
              for a in range(model.ANTENNAS)]
    return channel, model.Config(alpha=0x10000, alpha_step=0x40000, gain_step=0x100,
                                 gain_init=gains, limits=limits)


def conj(rng):
    channel = gaussian_channel(rng)
    return channel, model.Config(alpha=0x1000, alpha_step=0x1000)


def tight(rng):
    channel = gaussian_channel(rng)
    grams = model.gram_from_channel(channel)
    gains = [rng.randint(0x4000, 0xC000) for _ in range(model.LAYERS)]
    gains[5] = 0
    weights = first_weights(grams, channel, 0x10000)
    limits = [-(-unrounded_power(weights, gains, a) >> 30) for a in range(model.ANTENNAS)]
    return channel, model.Config(alpha=0x10000, alpha_step=0x10000, gain_step=0x10,
                                 gain_init=gains, limits=limits)


def dr4(rng):
    # Layer l on antennas 4l to 4l+3 only, h = 0.1875, so G = 0.140625 I and
    # alpha 1.859375 makes A = 2 I and every weight 0.09375 (3,072 LSB).
    channel = [[[(6144, 0) if l == a // 4 else (0, 0) for l in range(model.LAYERS)]
                for a in range(model.ANTENNAS)] for _ in range(model.SUBBANDS)]
    return channel, model.Config(alpha=0x1DC0000, alpha_step=0x100000, gain_step=0x80,
                                 gain_init=[21845] * 8, limits=[16 * 4194250] * 32)


def clamp(rng):
    channel = gaussian_channel(rng)
    for rows in channel:
        for row in rows:
            row[7] = row[6]
    return channel, model.Config(alpha=0, alpha_step=0x100000, gain_step=0x1000)


def weak(rng):
    # Layer 3 of subband 5 is 1/12 as strong as the others, so its weights
    # saturate while the rest stay small enough for gains near 2.
    channel = gaussian_channel(rng, power=0.3,
                               layer_scale=lambda s, l: 1 / 12 if (s, l) == (5, 3) else 1.0)
    gains = [0xF000] * model.LAYERS
    return channel, model.Config(alpha=0x1000, alpha_step=0x4000, gain_step=0x800,
                                 gain_init=gains, limits=[0xFFFFFFFF] * 32)


def weak_null(rng):
    # Layer 7 is 0.045 (1,475) on antennas 0 to 15 and 0 on the rest, and the
    # other layers sum to exactly 0 over those antennas, so it is orthogonal to
    # them. With alpha 0, G_77 = 0.0324 stays above the clamp and every weight
    # of the layer is 1.39, which needs e_7 = 1: the first run stores 32,767
    # and the scale pass 22,749. ALPHA_STEP is 0, so every re-solve keeps alpha
    # 0 and streams such weights. With the reset step the slot ends on alpha
    # 1/16, where the layer fits the store without a scale. The other registers
    # are at their reset values.
    weak = 7
    channel = gaussian_channel(rng)
    for rows in channel:
        for l in range(model.LAYERS):
            for part in range(2):
                values = [rows[a][l][part] for a in range(16)]
                mean = round(sum(values) / 16)
                values = [v - mean for v in values]
                values[0] -= sum(values)
                assert sum(values) == 0 and max(abs(v) for v in values) <= PEAK
                for a in range(16):
                    rows[a][l] = (values[a], rows[a][l][1]) if part == 0 else (rows[a][l][0], values[a])
        for a in range(model.ANTENNAS):
            rows[a][weak] = (1475, 0) if a < 16 else (0, 0)
    return channel, model.Config(alpha=0, alpha_step=0)


def weak_phases(rng):
    # Layer 2 reaches only antennas 1, 5, 9 ... 29, at |h| = 0.08 with random
    # phases, and the other layers are projected onto its orthogonal
    # complement. D_2 = 8 * 0.08^2 = 0.051 stays above the clamp, and with
    # alpha near 0 its weights reach 1 / (8 * 0.08) = 1.56, so it needs
    # e_2 = 1. Every PA that carries layer 2 is over even the largest limit at
    # gain 1, so the balancing brings that gain to about 0.24. The phases
    # spread the parts, so clipping them in the store would turn each weight
    # and undo the nulls.
    weak = 2
    magnitude = 0.08 * LSB
    channel = gaussian_channel(rng)
    for rows in channel:
        column = [complex(0, 0)] * model.ANTENNAS
        for a in range(1, model.ANTENNAS, 4):
            phase = rng.uniform(0, 2 * math.pi)
            column[a] = complex(round(magnitude * math.cos(phase)), round(magnitude * math.sin(phase)))
        energy = sum(abs(v) ** 2 for v in column)
        for l in range(model.LAYERS):
            if l == weak:
                continue
            h = [complex(*rows[a][l]) for a in range(model.ANTENNAS)]
            c = sum(column[a].conjugate() * h[a] for a in range(model.ANTENNAS)) / energy
            for a in range(model.ANTENNAS):
                v = h[a] - c * column[a]
                rows[a][l] = (min(max(round(v.real), -PEAK), PEAK), min(max(round(v.imag), -PEAK), PEAK))
        for a in range(model.ANTENNAS):
            rows[a][weak] = (int(column[a].real), int(column[a].imag))
    return channel, model.Config(alpha=0x100, alpha_step=0x100, gain_step=0x1000)


def weak_zero(rng):
    # A channel built as for weak_phases, with limits of 0: a scale pass, four re-solves,
    # 32 updates and a back-off to gains of 0, the longest update of the cases.
    channel, _ = weak_phases(rng)
    return channel, model.Config(alpha=0x100, alpha_step=0x100, gain_step=0x1000, limits=[0] * 32)


def parallel(rng):
    # Layer 2 is at full scale with alternating signs, orthogonal to layer 0,
    # and layer 1 is layer 0 plus c h_2 with |c| = 1/40, turned a quarter turn
    # from one subband to the next. D_1 is then about 0.04 and L_21 = 1 / conj(c)
    # saturates in every subband, in each direction. Layer 5 starts at gain 0
    # and stays there through the back-off's shrink steps.
    turns = [(1, 0), (-1, 0), (0, 1), (0, -1)]
    channel = gaussian_channel(rng, power=0.05)
    for s, rows in enumerate(channel):
        turn_re, turn_im = turns[s % 4]
        for a, row in enumerate(rows):
            sign = 1 if a % 2 == 0 else -1
            base = (9830, 0)
            full = (sign * 32767, sign * 32767)
            offset = ((turn_re * full[0] - turn_im * full[1]) * 819 // 32767,
                      (turn_re * full[1] + turn_im * full[0]) * 819 // 32767)
            row[0] = base
            row[1] = (base[0] + offset[0], base[1] + offset[1])
            row[2] = full
    grams = model.gram_from_channel(channel)
    gains = [0x8000] * model.LAYERS
    gains[5] = 0
    weights = first_weights(grams, channel, 0x10000)
    limits = [int(unrounded_power(weights, gains, a) * 0.5 * rng.uniform(0.9, 1.1)) >> 30
              for a in range(model.ANTENNAS)]
    return channel, model.Config(alpha=0x10000, alpha_step=0x40000, gain_step=0x100,
                                 gain_init=gains, limits=limits)


def square_sum(n, count):
    # n as a sum of count squares of at most 16,383, or None
    if count == 1:
        root = math.isqrt(n)
        return (root,) if root * root == n and root <= 16383 else None
    first = min(math.isqrt(n), 16383)
    for x in range(first, max(first - 2000, -1), -1):
        rest = square_sum(n - x * x, count - 1)
        if rest is not None:
            return (x,) + rest
    return None


def hair_layer(total):
    # Halves of h for the four antennas of a layer, 16 subbands: the first
    # antenna's |h / 2|^2 sums to total, and each subband's four sum to 2^28.
    base = math.isqrt(total // 16)
    for x in range(base, base - 3000, -1):
        last = square_sum(total - 15 * x * x, 2)
        if last is None:
            continue
        rows = []
        for first in [(x, 0)] * 15 + [last]:
            rest = square_sum((1 << 28) - first[0] ** 2 - first[1] ** 2, 4)
            rows.append([first, rest[0:2], rest[2:4], (0, 0)])
        return rows
    raise ValueError("no layer for %d" % total)


def ties(rng):
    # Layer l sits on antennas 4l to 4l+3 with alpha 1.0 and G = I, so A = 2 I.
    # In layers 0, 1, 2, 4 and 5 every h is 0.5 turned a random quarter turn, so
    # every weight is 8,192 LSB, S = 2^30 and E = g^2 2^30. Their limits put
    # isqrt(limit) - 8 at g, at both ends of its range, so every such PA is
    # exactly at Leff and is not over. The squares of gains 0 and 2 end in
    # the bit patterns 001 (bits 5 to 3) and 010 (bits 7 to 5). Layers 6 and 7
    # carry one full-scale h a subband in subbands 0 to 7, so w = 0.5, in each
    # of the eight parts of a beat in turn. Gain 65,530 streams q = 32,765 in
    # every part, and gain 65,535 q at both full-scale ends.
    turns = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    channel = [[[(0, 0)] * model.LAYERS for _ in range(model.ANTENNAS)] for _ in range(model.SUBBANDS)]
    for s, rows in enumerate(channel):
        for l in range(6):
            for k in range(4):
                turn = rng.choice(turns)
                rows[4 * l + k][l] = (turn[0] * 16384, turn[1] * 16384)
        for l in (6, 7):
            if s < 8:
                value = -32768 if l == 7 and s % 2 == 1 else 32767
                rows[4 * l + s // 2][l] = (value, 0) if s % 2 == 0 else (0, value)
            else:
                for k in range(4):
                    rows[4 * l + k][l] = (1000, -600)
    # Layer 3 puts PA 12 over by a hair: with gain 0x9003 and S = ceil(52,592^2
    # 2^30 / g^2), E exceeds Leff 2^30 by 17,642, so one update runs.
    hair_gain = 0x9003
    hair_root = 52592
    hair_sum = -(-(hair_root * hair_root << 30) // (hair_gain * hair_gain))
    for s, halves in enumerate(hair_layer(hair_sum)):
        for k, half in enumerate(halves):
            channel[s][12 + k][3] = (2 * half[0], 2 * half[1])
    candidates = range(0x6001, 0xF000, 2)
    gains = [rng.choice([g for g in candidates if (g * g) % 64 // 8 == 1]),
             rng.choice(candidates),
             rng.choice([g for g in candidates if (g * g) % 256 // 32 == 2 and (g * g) % 64 // 8 == 1]),
             rng.choice(candidates), rng.choice(candidates), rng.choice(candidates),
             65530, 65535]
    gains[3] = hair_gain
    limits = [0xFFFFFFFF] * model.ANTENNAS
    for a in range(24):
        root = gains[a // 4] + 8
        if a // 4 != 3:
            limits[a] = root * root if a % 2 == 0 else (root + 1) * (root + 1) - 1
    limits[12] = (hair_root + 8) ** 2
    return channel, model.Config(alpha=0x1000000, alpha_step=0x100000, gain_step=0x1000,
                                 gain_init=gains, limits=limits)


def rail(rng):
    # Layer 4 of subband 9 is 1/9 as strong as the others, so its weights reach
    # 0.75 (24,711) with no need of a scale. At gains of 1.875 that layer would
    # stream parts of up to 1.41, while the largest PA carries 3.6e9 of its
    # Leff of 4.29e9, so no PA is over in the whole slot. The rail lowers gain 4
    # by 1/32 in each of the eight updates of re-solve 0, and then by 1/16 in two
    # back-off steps of that layer alone, since the rail never starts a re-solve.
    channel = gaussian_channel(rng, power=0.5,
                               layer_scale=lambda s, l: 1 / 9 if (s, l) == (9, 4) else 1.0)
    return channel, model.Config(alpha=0x1000, alpha_step=0x1000, gain_step=0x800,
                                 gain_init=[0xF000] * model.LAYERS)


def zero(rng):
    channel = gaussian_channel(rng)
    return channel, model.Config(alpha=0xF0000000, alpha_step=0x08000000, gain_step=0x1000,
                                 limits=[0] * 32)


SLOTS = [
    ("easy", "easy", 101, easy),
    ("workload_0", "workload", 201, lambda rng: workload(rng, 0.5)),
    ("workload_1", "workload", 202, lambda rng: workload(rng, 0.6)),
    ("workload_2", "workload", 203, lambda rng: workload(rng, 0.4)),
    ("workload_3", "workload", 204, lambda rng: workload(rng, 0.55)),
    ("conj", "conj", 301, conj),
    ("tight", "tight", 401, tight),
    ("dr4", "tight", 402, dr4),
    ("clamp", "clamp", 501, clamp),
    ("weak", "weak", 502, weak),
    ("weak_null", "weak", 503, weak_null),
    ("weak_phases", "weak", 504, weak_phases),
    ("weak_zero", "zero", 505, weak_zero),
    ("zero", "zero", 601, zero),
    ("parallel", "parallel", 701, parallel),
    ("ties", "ties", 801, ties),
    ("rail", "rail", 506, rail),
]


# OUTPUT

def diagonal_deviation(channel, weights):
    worst = 0.0
    for s in range(model.SUBBANDS):
        for i in range(model.LAYERS):
            for j in range(model.LAYERS):
                total = sum(complex(*channel[s][a][i]).conjugate() * complex(*weights[s][a][j])
                            for a in range(model.ANTENNAS)) / (1 << 30)
                worst = max(worst, abs(total - (i == j)))
    return worst


def clamp_edge():
    # Layer 7 at 1/32 on every antenna and Walsh rows of 0.25 on the others:
    # G_77 and D_7 are 1/32 exactly, the edge of the clamp, where a check in
    # floating point cannot tell whether the factor unit clamps. Low gains end
    # the slot in re-solve 0, with alpha 0.
    channel = []
    for a in range(model.ANTENNAS):
        walsh = [8192 if bin(a & (l + 1)).count("1") % 2 == 0 else -8192 for l in range(model.LAYERS - 1)]
        channel.append([(v, 0) for v in walsh] + [(1024, 0)])
    return [channel] * model.SUBBANDS, model.Config(alpha=0, gain_init=[0x1000] * model.LAYERS)


# PRODUCT ROUNDING
# The lanes narrow every product by 3 bits before the accumulate, and the work value by 15 more.
# Layer 0's diagonal scaling is one product alone, z_0 = narrow(narrow(r_0 y_0, 3, 40), 15, 20),
# with y_0 = conj(h) of the antenna, and x_0 = z_0 plus the narrowed back substitution, so at
# scale 0 and gain 1.0 every change of z_0 moves a streamed part by one LSB.


def rounding_target(pattern):
    # The product modulo 2^19 whose bits 3 to 0 are the pattern and whose rounding decides z:
    # bits 17 to 3 at half an LSB of z with bit 18 even, or one below half with bit 18 odd.
    if pattern & 8:
        return (1 << 18) | (0x3FFF << 3) | (pattern & 7)
    return (0x4000 << 3) | (pattern & 7)


def rounding_decides(product):
    low = product >> 3
    return model.narrow(low, 15, 20) != model.narrow(low + 1, 15, 20)


def diagonal_recip(rows, alpha):
    diagonal, lower = model.gram_from_channel([rows])[0]
    return model.factor(diagonal, lower, alpha).r[0]


def first_recip(exact, alpha):
    # r_0 of the factor from the exact sum of |h|^2 over layer 0: D_0 = G_00 + alpha, clamped
    d = model.sat(model.narrow(exact, 6, 32) + alpha, 32)
    return model.recip(max(d, 1 << 19))


def tune_rounding(rows, pattern, part, alpha):
    # Sets part (0 Re, 1 Im) of antenna 0's layer-0 entry to a y with r_0 y at the pattern's
    # target, and the real part of antenna 1's layer-0 entry so that the factor's r_0 is the
    # r that y was chosen for. Returns (r_0, y).
    natural = diagonal_recip(rows, alpha)
    target = rounding_target(pattern)
    for offset in range(20000):
        for r in (natural + offset, natural - offset):
            twos = (r & -r).bit_length() - 1
            if target % (1 << twos):
                continue
            modulus = 1 << (19 - twos)
            base = (target >> twos) * pow(r >> twos, -1, modulus) % modulus
            candidates = [y for y in range(base - (1 << 19), 1 << 19, modulus) if 2048 <= abs(y) <= PEAK]
            if not candidates:
                continue
            y = min(candidates, key=abs)
            h0 = (y, rows[0][0][1]) if part == 0 else (rows[0][0][0], -y)
            rest = sum(h[0][0] ** 2 + h[0][1] ** 2 for h in rows[2:]) + h0[0] ** 2 + h0[1] ** 2 + rows[1][0][1] ** 2
            # r_0 falls as antenna 1's real part grows from 0
            low, high = 0, PEAK
            if first_recip(rest + high * high, alpha) > r or first_recip(rest, alpha) < r:
                continue
            while low < high:
                middle = (low + high) // 2
                if first_recip(rest + middle * middle, alpha) <= r:
                    high = middle
                else:
                    low = middle + 1
            if first_recip(rest + low * low, alpha) != r:
                continue
            rows[0][0] = h0
            rows[1][0] = (low, rows[1][0][1])
            assert diagonal_recip(rows, alpha) == r
            assert (r * y) & 15 == pattern and rounding_decides(r * y)
            return r, y
    raise ValueError("no r_0 for pattern %d" % pattern)


def rounding(rng):
    # Subband s puts bits 3 to 0 of the product r_0 y_0 of antenna 0 at s, with that product's
    # rounding deciding z_0: every pattern of the LSB, the round bit and the two sticky bits, at a
    # tie and above it. The part is Re in subbands 0, 1, 4, 5 ... and Im in 2, 3, 6, 7 ....
    # Register reset values: alpha 2^-8, gains of 1.0 and no PA over, so the slot streams
    # re-solve 0 at scale 0, and each pattern rounded the other way moves beat 64 s.
    config = model.Config()
    channel = gaussian_channel(rng)
    for s, rows in enumerate(channel):
        tune_rounding(rows, s, (s >> 1) & 1, config.alpha)
    return channel, config


# The slot as a store without the layer scale gives it: every need is
# dropped, so re-solve 0 runs once and the weights saturate.
def clipped_slot(grams, channel, config, rail=True):
    def resolver(r, alpha, scales=None):
        resolve = model.run_resolve(r, alpha, grams, channel)
        resolve.needs = [0] * model.LAYERS
        return resolve
    return model.balance_slot(config, resolver, rail)


# The slot as release 1.0 balanced it, without the rail test, so egress clips
# the parts of a layer whose gain is too high for its weights.
def release_slot(grams, channel, config):
    return model.run_slot(grams, channel, config, rail=False)


def write_slot(folder, channel, config, run=model.run_slot):
    grams = model.gram_from_channel(channel)
    slot = run(grams, channel, config)
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, "ingest.hex"), model.pack_ingest(grams, channel), 32)
    model.write_hex(os.path.join(folder, "config.hex"), config.words(), 8)
    model.write_hex(os.path.join(folder, "egress.hex"), slot.egress, 32)
    model.write_hex(os.path.join(folder, "result.hex"), slot.result_words(), 8)
    model.write_hex(os.path.join(folder, "power.hex"), slot.pa_stream_power, 10)
    model.write_hex(os.path.join(folder, "scale.hex"), [slot.layer_scale], 8)
    return slot


def main():
    parser = argparse.ArgumentParser(description="write the test case slots")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "slots.txt"), "w") as handle:
        for name, kind, seed, build in SLOTS:
            handle.write("%s %s\n" % (name, kind))
    for name, kind, seed, build in SLOTS:
        channel, config = build(random.Random(seed))
        slot = write_slot(os.path.join(args.out, name), channel, config)
        saturated_q = sum(1 for beat in slot.egress for k in range(8)
                          if (beat >> (16 * k)) & 0xFFFF in (0x7FFF, 0x8000))
        line = "%-11s status %02x resolves %d updates %2d back-off %2d alpha %08x scales %s q at full scale %d" % (
            name, slot.status(), slot.resolve_count, slot.update_count, slot.backoff_steps,
            slot.alpha_final, "".join("%d" % e for e in slot.scales), saturated_q)
        if kind == "conj":
            line += " H^H W off I by %.5f" % diagonal_deviation(channel, slot.resolves[-1].weights)
        print(line)

    # bad inputs of the bench's zero-forcing check, not slots
    channel, config = weak_phases(random.Random(504))
    slot = write_slot(os.path.join(args.out, "weak_phases_clipped"), channel, config, clipped_slot)
    print("%-11s status %02x resolves %d updates %2d, the stream of weak_phases from a clipping store" % (
        "weak_phases_clipped", slot.status(), slot.resolve_count, slot.update_count))
    channel, config = rail(random.Random(506))
    slot = write_slot(os.path.join(args.out, "rail_clipped"), channel, config, release_slot)
    print("%-11s status %02x resolves %d updates %2d, the stream of rail without the rail test" % (
        "rail_clipped", slot.status(), slot.resolve_count, slot.update_count))
    channel, config = clamp_edge()
    slot = write_slot(os.path.join(args.out, "clamp_edge"), channel, config)
    print("%-11s status %02x resolves %d scales %s, D_7 at the clamp" % (
        "clamp_edge", slot.status(), slot.resolve_count, "".join("%d" % e for e in slot.scales)))
    channel, config = rounding(random.Random(901))
    slot = write_slot(os.path.join(args.out, "rounding"), channel, config)
    print("%-11s status %02x resolves %d scales %s, one product's dropped bits decide each subband's first beat" % (
        "rounding", slot.status(), slot.resolve_count, "".join("%d" % e for e in slot.scales)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
