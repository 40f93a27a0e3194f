#!/usr/bin/env python3
import argparse
import math
import os
import sys

SUBBANDS = 16
ANTENNAS = 32
LAYERS = 8
GROUPS = 4
GRAM_BEATS = 256
CHANNEL_BEATS = 1024
EGRESS_BEATS = 1024
RESOLVES = 4
UPDATES = 8
SCALE_MAX = 4

# Lower-triangle entries in Gram store order: (1,0), (2,0), (2,1), (3,0) ...
LOWER = [(i, j) for i in range(1, LAYERS) for j in range(i)]

# Factor store step order: forward, diagonal, back
STEPS = ([("L", i, k) for i in range(1, LAYERS) for k in range(i)]
         + [("R", i, i) for i in range(LAYERS)]
         + [("LH", i, k) for i in range(LAYERS - 2, -1, -1)
            for k in range(LAYERS - 1, i, -1)])


# NUMBER FORMATS

def narrow(value, shift, bits):
    if shift > 0:
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    else:
        quotient = value
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if quotient < low else high if quotient > high else quotient


def narrowu(value, shift, bits):
    if shift > 0:
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    else:
        quotient = value
    high = (1 << bits) - 1
    return 0 if quotient < 0 else high if quotient > high else quotient


def sat(value, bits):
    return narrow(value, 0, bits)


def divide_half_even(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cnarrow(value, shift, bits):
    return (narrow(value[0], shift, bits), narrow(value[1], shift, bits))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


# RECIPROCAL

SEED_TABLE = [divide_half_even(1 << 23, 129 + 2 * index) for index in range(64)]


def recip(d, newton_steps=2):
    lead = d.bit_length() - 1
    m = d << (30 - lead)
    index = (m >> 24) & 63
    r = SEED_TABLE[index] << 14
    for _ in range(newton_steps):
        t = narrowu(m * r, 30, 32)
        e = (1 << 31) - t
        r = narrowu(r * e, 30, 32)
    return narrow(r, lead - 12, 24)


# LDL FACTORIZATION

class Factor:
    def __init__(self, alpha):
        self.alpha = alpha
        self.c = {}                # (i, j) -> C_ij, s32.24
        self.l = {}                # (i, j) -> L_ij, s24.18
        self.d = [0] * LAYERS      # after the clamp
        self.r = [0] * LAYERS
        self.clamp = [False] * LAYERS

    def steps(self):
        words = []
        for kind, i, k in STEPS:
            if kind == "L":
                words.append(self.l[(i, k)])
            elif kind == "R":
                words.append((self.r[i], 0))
            else:
                words.append(self.l[(k, i)])
        return words

    def clamp_bits(self):
        return sum(1 << j for j in range(LAYERS) if self.clamp[j])


def regularize(diagonal, lower, alpha):
    a = {}
    for j in range(LAYERS):
        a[(j, j)] = (sat(diagonal[j] + alpha, 32), 0)
    for (i, j) in LOWER:
        a[(i, j)] = lower[(i, j)]
    return a


def factor(diagonal, lower, alpha):
    a = regularize(diagonal, lower, alpha)
    f = Factor(alpha)
    for j in range(LAYERS):
        for i in range(j, LAYERS):
            acc_re = a[(i, j)][0] << 6
            acc_im = a[(i, j)][1] << 6
            for k in range(j):
                product = cmul(f.l[(i, k)], conj(f.c[(j, k)]))
                acc_re = sat(acc_re - narrow(product[0], 12, 40), 40)
                acc_im = sat(acc_im - narrow(product[1], 12, 40), 40)
            if i == j:
                f.c[(i, j)] = (narrow(acc_re, 6, 32), 0)
            else:
                f.c[(i, j)] = (narrow(acc_re, 6, 32), narrow(acc_im, 6, 32))

        d = f.c[(j, j)][0]
        if d < 1 << 19:
            d = 1 << 19
            f.clamp[j] = True
        f.d[j] = d
        f.r[j] = recip(d)
        for i in range(j + 1, LAYERS):
            c = f.c[(i, j)]
            f.l[(i, j)] = (narrow(c[0] * f.r[j], 24, 24), narrow(c[1] * f.r[j], 24, 24))
    return f


# SOLVE

def p(f, v):
    return (narrow(f[0] * v[0] - f[1] * v[1], 3, 40), narrow(f[0] * v[1] + f[1] * v[0], 3, 40))


def right_hand_side(h):
    return [(re, -im) for (re, im) in h]


def weight_from_x(x, scales=None):
    scales = scales or [0] * LAYERS
    return [(narrow(re, e, 16), narrow(-im, e, 16)) for (re, im), e in zip(x, scales)]


# LAYER SCALE

# A work value at either end of s20.15 may have been clipped by the lane.
RAILS = (-(1 << 19), (1 << 19) - 1)


def result_saturates(v, e):
    return narrow(v, e, 16) != narrow(v, e, 24)


def result_need(v, railed=False):
    if railed:
        return SCALE_MAX + 1
    for e in range(SCALE_MAX + 1):
        if not result_saturates(v, e):
            return e
    return SCALE_MAX + 1


def x_needs(x):
    return [max(result_need(re, re in RAILS), result_need(-im, im in RAILS)) for (re, im) in x]


def pack_scales(scales):
    return sum(e << (3 * l) for l, e in enumerate(scales))


def solve(f, h, scales=None):
    scales = scales or [0] * LAYERS
    b = right_hand_side(h)

    # forward substitution
    y = [b[0]]
    for i in range(1, LAYERS):
        acc_re = b[i][0] << 15
        acc_im = b[i][1] << 15
        for k in range(i):
            product = p(f.l[(i, k)], y[k])
            acc_re = sat(acc_re - product[0], 40)
            acc_im = sat(acc_im - product[1], 40)
        y.append((narrow(acc_re, 15, 20), narrow(acc_im, 15, 20)))

    # diagonal scaling
    z = [cnarrow(p((f.r[i], 0), y[i]), 15, 20) for i in range(LAYERS)]

    # back substitution
    x = [None] * LAYERS
    x[LAYERS - 1] = z[LAYERS - 1]
    for i in range(LAYERS - 2, -1, -1):
        acc_re = z[i][0] << 15
        acc_im = z[i][1] << 15
        for k in range(LAYERS - 1, i, -1):
            product = p(conj(f.l[(k, i)]), x[k])
            acc_re = sat(acc_re - product[0], 40)
            acc_im = sat(acc_im - product[1], 40)
        x[i] = (narrow(acc_re, 15, 20), narrow(acc_im, 15, 20))

    w = weight_from_x(x, scales)
    saturated = any(need > e for need, e in zip(x_needs(x), scales))
    return w, y, z, x, saturated


# BALANCING

def leff(limit):
    root = math.isqrt(limit)
    return (root - 8) ** 2 if root > 8 else 0


def layer_power(g, s, e):
    return g * g * s << (2 * e)


def pa_powers(gains, sums, scales=None):
    scales = scales or [0] * LAYERS
    return [sum(layer_power(gains[l], sums[a][l], scales[l]) for l in range(LAYERS)) for a in range(ANTENNAS)]


def worst_pa(powers, leffs):
    worst = None
    worst_excess = 0
    for a in range(ANTENNAS):
        excess = powers[a] - (leffs[a] << 30)
        if excess > worst_excess:
            worst = a
            worst_excess = excess
    return worst


# A layer is at the rail when g M 2^e reaches (2^16 - 1) 2^14, where
# narrow(g M, 15 - e, 16) saturates.
RAIL = ((1 << 16) - 1) << 14


def layer_peaks(weights):
    peaks = [0] * LAYERS
    for subband in weights:
        for row in subband:
            for l, (re, im) in enumerate(row):
                peaks[l] = max(peaks[l], abs(re), abs(im))
    return peaks


def at_rail(gains, peaks, scales=None):
    scales = scales or [0] * LAYERS
    return [gains[l] * peaks[l] << scales[l] >= RAIL for l in range(LAYERS)]


# worst is None when no PA is over and the update is made for the rail alone.
def gain_update(gains, sums, powers, worst, gain_step, scales=None, railed=None):
    scales = scales or [0] * LAYERS
    railed = railed or [False] * LAYERS
    new = list(gains)
    for l in range(LAYERS):
        g = gains[l]
        lower = railed[l]
        if worst is not None and 8 * layer_power(g, sums[worst][l], scales[l]) >= powers[worst]:
            lower = True
        if g > 0 and lower:
            new[l] = g - max(1, narrow(g * gain_step, 16, 17))
    return new


def backoff_step(gains, powers, leffs, railed=None):
    if any(powers[a] > (leffs[a] << 32) for a in range(ANTENNAS)):
        return [narrow(g, 1, 17) for g in gains]
    # with no PA over, only the layers at the rail step
    over = any(powers[a] > (leffs[a] << 30) for a in range(ANTENNAS))
    railed = railed if railed is not None and not over else [True] * LAYERS
    return [g - max(1, narrow(g, 4, 17)) if g > 0 and railed[l] else g for l, g in enumerate(gains)]


# SLOT

class Config:
    def __init__(self, alpha=0x00010000, alpha_step=0x00100000, gain_step=0x1000,
                 gain_init=None, limits=None):
        self.alpha = alpha
        self.alpha_step = alpha_step
        self.gain_step = gain_step
        self.gain_init = list(gain_init) if gain_init else [0x8000] * LAYERS
        self.limits = list(limits) if limits else [0xFFFFFFFF] * ANTENNAS

    def words(self):
        return [self.alpha, self.alpha_step, self.gain_step] + self.gain_init + self.limits

    @classmethod
    def from_words(cls, words):
        return cls(words[0], words[1], words[2] & 0xFFFF,
                   [word & 0xFFFF for word in words[3:11]], words[11:43])


class Resolve:
    def __init__(self, index, alpha, scales=None):
        self.index = index
        self.alpha = alpha
        self.scales = list(scales) if scales else [0] * LAYERS
        self.needs = [0] * LAYERS
        self.factors = []          # per subband
        self.weights = []          # [s][a][l] = (I, Q), stored, x / 2^e
        self.lane = []             # [s][a] = (y, z, x)
        self.sums = None           # [a][l]
        self.saturated = False
        self.updates = []          # (worst PA, gains after the update)


class Slot:
    def __init__(self):
        self.resolves = []
        self.unscaled = None       # the run that the scale pass replaced
        self.scales = [0] * LAYERS
        self.leffs = []
        self.backoff = []          # gains after each back-off step
        self.gains = []
        self.egress = []
        self.pa_stream_power = []
        self.clamp = False
        self.weight_saturation = False

    @property
    def resolve_count(self):
        return len(self.resolves)

    @property
    def update_count(self):
        return sum(len(r.updates) for r in self.resolves)

    @property
    def backoff_steps(self):
        return len(self.backoff)

    @property
    def alpha_final(self):
        return self.resolves[-1].alpha

    @property
    def layer_scale(self):
        return pack_scales(self.scales)

    @property
    def resolve_windows(self):
        return self.resolve_count + (self.unscaled is not None)

    def status(self):
        return (1 | (int(self.clamp) << 3) | (int(self.weight_saturation) << 4)
                | (int(self.backoff_steps > 0) << 5))

    def result_words(self):
        return [self.status(), self.resolve_count, self.update_count, self.backoff_steps,
                self.alpha_final] + list(self.gains)


def power_sums(weights):
    sums = [[0] * LAYERS for _ in range(ANTENNAS)]
    for s in range(len(weights)):
        for a in range(ANTENNAS):
            for l in range(LAYERS):
                w = weights[s][a][l]
                sums[a][l] += w[0] * w[0] + w[1] * w[1]
    return sums


def run_resolve(index, alpha, grams, channel, scales=None):
    resolve = Resolve(index, alpha, scales)
    for s in range(SUBBANDS):
        diagonal, lower = grams[s]
        f = factor(diagonal, lower, alpha)
        resolve.factors.append(f)
        weights = []
        lane = []
        for a in range(ANTENNAS):
            w, y, z, x, saturated = solve(f, channel[s][a], resolve.scales)
            resolve.saturated |= saturated
            resolve.needs = [max(n, e) for n, e in zip(resolve.needs, x_needs(x))]
            weights.append(w)
            lane.append((y, z, x))
        resolve.weights.append(weights)
        resolve.lane.append(lane)
    resolve.sums = power_sums(resolve.weights)
    return resolve


def run_slot(grams, channel, config, rail=True):
    return balance_slot(config, lambda r, alpha, scales=None: run_resolve(r, alpha, grams, channel, scales), rail)


# A resolver is called as resolver(r, alpha) while every scale is 0, and as
# resolver(r, alpha, scales) after a scale pass. With rail False the layers are
# never tested against the rail, as in release 1.0.
def balance_slot(config, resolver, rail=True):
    slot = Slot()
    slot.leffs = [leff(limit) for limit in config.limits]
    gains = list(config.gain_init)
    passed = False
    rail_only = False

    for r in range(RESOLVES):
        alpha = min(config.alpha + r * config.alpha_step, (1 << 32) - 1)
        resolve = resolver(r, alpha, slot.scales) if any(slot.scales) else resolver(r, alpha)

        # scale pass: the same re-solve again, which replaces the run before it
        if slot.unscaled is None and any(n > e for n, e in zip(resolve.needs, slot.scales)):
            slot.unscaled = resolve
            slot.scales = [min(SCALE_MAX, max(e, n)) for n, e in zip(resolve.needs, slot.scales)]
            resolve = resolver(r, alpha, slot.scales)

        slot.resolves.append(resolve)
        slot.clamp |= any(any(f.clamp) for f in resolve.factors)
        slot.weight_saturation |= resolve.saturated
        peaks = layer_peaks(resolve.weights) if rail else [0] * LAYERS

        while True:
            powers = pa_powers(gains, resolve.sums, slot.scales)
            worst = worst_pa(powers, slot.leffs)
            railed = at_rail(gains, peaks, slot.scales)
            if worst is None and not any(railed):
                passed = True
                break
            if len(resolve.updates) == UPDATES:
                # the rail alone never starts a re-solve
                rail_only = worst is None
                break
            gains = gain_update(gains, resolve.sums, powers, worst, config.gain_step, slot.scales, railed)
            resolve.updates.append((worst, list(gains)))
        if passed or rail_only:
            break

    # back-off after the last re-solve, or after one that only the rail holds over
    if not passed:
        sums = slot.resolves[-1].sums
        while True:
            powers = pa_powers(gains, sums, slot.scales)
            railed = at_rail(gains, peaks, slot.scales)
            if worst_pa(powers, slot.leffs) is None and not any(railed):
                break
            gains = backoff_step(gains, powers, slot.leffs, railed)
            slot.backoff.append(list(gains))

    slot.gains = gains
    slot.egress, slot.pa_stream_power, clipped = egress(slot.resolves[-1].weights, gains, slot.scales)
    slot.weight_saturation |= clipped
    return slot


# EGRESS

def egress(weights, gains, scales=None):
    scales = scales or [0] * LAYERS
    beats = []
    power = [0] * ANTENNAS
    clipped = False
    for s in range(SUBBANDS):
        for l in range(LAYERS):
            for g in range(GROUPS):
                for half in range(2):
                    beat = 0
                    for k in range(4):
                        a = 8 * g + 4 * half + k
                        w = weights[s][a][l]
                        q = (narrow(gains[l] * w[0], 15 - scales[l], 16),
                             narrow(gains[l] * w[1], 15 - scales[l], 16))
                        clipped |= q != (narrow(gains[l] * w[0], 15 - scales[l], 24),
                                         narrow(gains[l] * w[1], 15 - scales[l], 24))
                        power[a] += q[0] * q[0] + q[1] * q[1]
                        beat |= ((q[0] & 0xFFFF) | (q[1] & 0xFFFF) << 16) << (32 * k)
                    beats.append(beat)
    return beats, power, clipped


# STREAMS

def pack_ingest(grams, channel):
    beats = []
    for s in range(SUBBANDS):
        diagonal, lower = grams[s]
        for word in range(2):
            beats.append(sum((diagonal[4 * word + k] & 0xFFFFFFFF) << (32 * k) for k in range(4)))
        for word in range(14):
            beat = 0
            for half in range(2):
                re, im = lower[LOWER[2 * word + half]]
                beat |= ((re & 0xFFFFFFFF) | (im & 0xFFFFFFFF) << 32) << (64 * half)
            beats.append(beat)
    for s in range(SUBBANDS):
        for l in range(LAYERS):
            for g in range(GROUPS):
                for half in range(2):
                    beat = 0
                    for k in range(4):
                        re, im = channel[s][8 * g + 4 * half + k][l]
                        beat |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (32 * k)
                    beats.append(beat)
    return beats


def unpack_ingest(beats):
    grams = []
    for s in range(SUBBANDS):
        words = beats[16 * s:16 * s + 16]
        diagonal = [signed(words[k // 4] >> (32 * (k % 4)), 32) for k in range(LAYERS)]
        lower = {}
        for n, entry in enumerate(LOWER):
            part = words[2 + n // 2] >> (64 * (n % 2))
            lower[entry] = (signed(part, 32), signed(part >> 32, 32))
        grams.append((diagonal, lower))
    channel = [[[None] * LAYERS for _ in range(ANTENNAS)] for _ in range(SUBBANDS)]
    for index in range(CHANNEL_BEATS):
        beat = beats[GRAM_BEATS + index]
        n, half = divmod(index, 2)
        sl, g = divmod(n, GROUPS)
        s, l = divmod(sl, LAYERS)
        for k in range(4):
            part = beat >> (32 * k)
            channel[s][8 * g + 4 * half + k][l] = (signed(part, 16), signed(part >> 16, 16))
    return grams, channel


def gram_from_channel(channel):
    grams = []
    for rows in channel:
        diagonal = []
        for j in range(LAYERS):
            exact = sum(h[j][0] * h[j][0] + h[j][1] * h[j][1] for h in rows)
            diagonal.append(narrow(exact, 6, 32))
        lower = {}
        for (i, j) in LOWER:
            product = [cmul(conj(h[i]), h[j]) for h in rows]
            lower[(i, j)] = (narrow(sum(v[0] for v in product), 6, 32),
                             narrow(sum(v[1] for v in product), 6, 32))
        grams.append((diagonal, lower))
    return grams


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))


def run_case(folder):
    grams, channel = unpack_ingest(read_hex(os.path.join(folder, "ingest.hex")))
    config = Config.from_words(read_hex(os.path.join(folder, "config.hex")))
    return run_slot(grams, channel, config)


# DUMP

def pack_gains(gains):
    return sum((g & 0xFFFF) << (16 * l) for l, g in enumerate(gains))


def pack_word(values, width):
    mask = (1 << width) - 1
    return sum(((re & mask) | (im & mask) << width) << (2 * width * k)
               for k, (re, im) in enumerate(values))


def dump_resolve(resolve, folder):
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "scale.hex"), [pack_scales(resolve.scales)], 8)
    write_hex(os.path.join(folder, "needs.hex"), [pack_scales(resolve.needs)], 8)
    write_hex(os.path.join(folder, "peaks.hex"), layer_peaks(resolve.weights), 4)

    steps = []
    for f in resolve.factors:
        steps += [(im & 0xFFFFFF) << 24 | (re & 0xFFFFFF) for (re, im) in f.steps()]
    write_hex(os.path.join(folder, "factor.hex"), steps, 12)
    write_hex(os.path.join(folder, "clamp.hex"), [f.clamp_bits() for f in resolve.factors], 2)
    write_hex(os.path.join(folder, "diagonal.hex"), [d for f in resolve.factors for d in f.d], 8)

    words = []
    for s in range(SUBBANDS):
        for l in range(LAYERS):
            for g in range(GROUPS):
                words.append(pack_word([resolve.weights[s][8 * g + k][l] for k in range(8)], 16))
    write_hex(os.path.join(folder, "weights.hex"), words, 64)

    banks = []
    for bank in range(4):
        for address in range(64):
            banks.append(resolve.sums[8 * bank + address // 8][address % 8])
    write_hex(os.path.join(folder, "power.hex"), banks, 16)

    with open(os.path.join(folder, "lane.txt"), "w") as handle:
        for s in range(SUBBANDS):
            for a in range(ANTENNAS):
                y, z, x = resolve.lane[s][a]
                for i in range(LAYERS):
                    handle.write("%d %d %d %d %d %d %d %d %d\n" % (
                        s, a, i, y[i][0], y[i][1], z[i][0], z[i][1], x[i][0], x[i][1]))


def dump(slot, out):
    os.makedirs(out, exist_ok=True)
    write_hex(os.path.join(out, "alpha.hex"), [r.alpha for r in slot.resolves], 8)
    write_hex(os.path.join(out, "leff.hex"), slot.leffs, 8)
    write_hex(os.path.join(out, "result.hex"), slot.result_words(), 8)
    write_hex(os.path.join(out, "scale.hex"), [slot.layer_scale], 8)
    write_hex(os.path.join(out, "egress.hex"), slot.egress, 32)

    gains = []
    with open(os.path.join(out, "updates.txt"), "w") as handle:
        for resolve in slot.resolves:
            for number, (worst, after) in enumerate(resolve.updates):
                handle.write("%d %d %d\n" % (resolve.index, number, -1 if worst is None else worst))
                gains.append(pack_gains(after))
    write_hex(os.path.join(out, "gains.hex"), gains, 32)
    write_hex(os.path.join(out, "backoff.hex"), [pack_gains(g) for g in slot.backoff], 32)

    for resolve in slot.resolves:
        dump_resolve(resolve, os.path.join(out, "resolve%d" % resolve.index))
    if slot.unscaled is not None:
        dump_resolve(slot.unscaled, os.path.join(out, "resolve%d_unscaled" % slot.unscaled.index))


def main():
    parser = argparse.ArgumentParser(description="Olkhon-PRE reference model")
    parser.add_argument("--dump", metavar="CASE", required=True,
                        help="slot folder, or a slot name in tests/cases")
    parser.add_argument("--out", required=True, help="folder for the intermediate values")
    args = parser.parse_args()

    folder = args.dump
    if not os.path.isdir(folder):
        folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", args.dump)
    slot = run_case(folder)
    dump(slot, args.out)

    expected = read_hex(os.path.join(folder, "egress.hex"))
    if expected != slot.egress:
        print("egress differs from %s" % folder, file=sys.stderr)
        return 1
    print("resolves %d, updates %d, back-off steps %d, alpha %08x, gains %s, scales %s" % (
        slot.resolve_count, slot.update_count, slot.backoff_steps, slot.alpha_final,
        " ".join("%04x" % g for g in slot.gains), " ".join("%d" % e for e in slot.scales)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
