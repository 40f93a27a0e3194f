import math
import os
import random
import sys
import unittest
from fractions import Fraction
from unittest import mock

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import olkhon_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
LSB = 1 << 15


# CHANNELS AND REFERENCES

def random_channel(rng, power=0.1, rows=model.ANTENNAS):
    sigma = np.sqrt(power / 2) * LSB
    h = np.round(rng.normal(0, sigma, (rows, model.LAYERS)) + 1j * rng.normal(0, sigma, (rows, model.LAYERS)))
    h = np.clip(h.real, -LSB, LSB - 1) + 1j * np.clip(h.imag, -LSB, LSB - 1)
    return [[(int(h[a, l].real), int(h[a, l].imag)) for l in range(model.LAYERS)] for a in range(rows)]


def as_array(rows):
    return np.array([[complex(*v) for v in row] for row in rows]) / LSB


def model_weights(channel, alpha):
    (diagonal, lower), = model.gram_from_channel([channel])
    f = model.factor(diagonal, lower, alpha)
    return f, as_array([model.solve(f, h)[0] for h in channel])


def infinity_norm(matrix):
    return np.abs(matrix).sum(axis=1).max()


def weight_bound(f, a, w_max):
    # Lane rounding: half an LSB per part at y, z and x, carried through
    # L^-1 and L^-H. Factor rounding: L and R to 2^-18, about 2^-17 D
    # relative, times the condition number.
    lower = np.eye(model.LAYERS, dtype=complex)
    for (i, k), v in f.l.items():
        lower[i, k] = complex(*v) / 2**18
    inverse = np.linalg.inv(lower)
    r_max = max(f.r) / 2**18
    rounding = np.sqrt(0.5) * infinity_norm(inverse.conj().T) * (r_max * infinity_norm(inverse) + 2) + 0.01
    relative = np.linalg.cond(a) * 2**-17 * max(f.d) / 2**24
    return rounding + relative * w_max * LSB


def check_weights(rng, count=16):
    worst = 0.0
    for _ in range(count):
        channel = random_channel(rng)
        alpha = int(rng.choice([0x10000, 0x400000, 0x1000000]))
        h = as_array(channel)
        a = h.conj().T @ h + alpha / 2**24 * np.eye(model.LAYERS)
        reference = h @ np.linalg.inv(a)
        f, w = model_weights(channel, alpha)
        error = np.abs(w - reference).max() * LSB
        bound = weight_bound(f, a, np.abs(reference).max())
        assert error <= bound, "weight error %.2f LSB over bound %.2f" % (error, bound)
        worst = max(worst, error / bound)
    return worst


def check_diagonal(rng, count=16, alpha=0x10000):
    for _ in range(count):
        channel = random_channel(rng)
        h = as_array(channel)
        a = h.conj().T @ h + alpha / 2**24 * np.eye(model.LAYERS)
        f, w = model_weights(channel, alpha)
        product = h.conj().T @ w
        regularization = alpha / 2**24 / np.linalg.eigvalsh(a).min()
        rounding = np.abs(h).sum(axis=0).max() * weight_bound(f, a, np.abs(w).max()) / LSB
        deviation = np.abs(product - np.eye(model.LAYERS)).max()
        assert deviation <= regularization + rounding, \
            "H^H W deviates %.4f from I, bound %.4f" % (deviation, regularization + rounding)


def unconjugated_weights(x, scales=None):
    return [(model.sat(re, 16), model.sat(im, 16)) for re, im in x]


def embedded_example():
    # H = [[1, j], [0, 1]] / 2 on layers 0 and 1, each row repeated on 16
    # antennas, and Walsh columns on layers 2 to 7 orthogonal to both.
    half = LSB // 2
    channel = []
    for a in range(model.ANTENNAS):
        walsh = [half if bin(a & (l + 1)).count("1") % 2 == 0 else -half for l in range(6)]
        first = [(half, 0), (0, half)] if a < 16 else [(0, 0), (half, 0)]
        channel.append(first + [(v, 0) for v in walsh])
    return channel


def check_embedded_example():
    channel = embedded_example()
    f, w = model_weights(channel, 0)
    for a in range(model.ANTENNAS):
        expected = [1 / 8, 0] if a < 16 else [1j / 8, 1 / 8]
        assert np.array_equal(w[a, :2], np.array(expected)), "antenna %d weights %s" % (a, w[a, :2])
    product = as_array(channel).conj().T @ w
    assert np.array_equal(product, np.eye(model.LAYERS)), "H^H W is not the identity"


def reference_narrow(value, shift, bits):
    rounded = round(Fraction(value, 1 << shift))
    return min(max(rounded, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


NARROW_CASES = [
    (5, 1, 16, 2), (7, 1, 16, 4), (3, 1, 16, 2), (1, 1, 16, 0),
    (-1, 1, 16, 0), (-3, 1, 16, -2), (-5, 1, 16, -2), (-7, 1, 16, -4),
    (6, 2, 16, 2), (10, 2, 16, 2), (9, 2, 16, 2), (11, 2, 16, 3),
    (-9, 2, 16, -2), (-10, 2, 16, -2), (-11, 2, 16, -3), (-6, 2, 16, -2),
    (65535, 1, 16, 32767), (65533, 1, 16, 32766), (-65535, 1, 16, -32768),
    (-65537, 1, 16, -32768), (-65539, 1, 16, -32768),
    (1 << 20, 0, 16, 32767), (-(1 << 20), 0, 16, -32768),
    ((1 << 45) + (1 << 5), 6, 40, (1 << 39) - 1), (-(1 << 46), 6, 40, -(1 << 39)),
]


def check_narrow(function):
    for value, shift, bits, expected in NARROW_CASES:
        result = function(value, shift, bits)
        assert result == expected, "narrow(%d, %d, %d) = %d, expected %d" % (value, shift, bits, result, expected)
    rng = random.Random(7)
    for _ in range(20000):
        shift = rng.randint(0, 24)
        bits = rng.choice([16, 17, 20, 24, 32, 40])
        value = rng.randint(-(1 << (bits + shift)), 1 << (bits + shift))
        if rng.random() < 0.3:
            value = (value >> shift << shift) + (1 << shift >> 1)
        result = function(value, shift, bits)
        expected = reference_narrow(value, shift, bits)
        assert result == expected, "narrow(%d, %d, %d) = %d, expected %d" % (value, shift, bits, result, expected)


def narrow_half_up(value, shift, bits):
    rounded = (value + (1 << shift >> 1)) >> shift
    return min(max(rounded, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


def narrow_wrapping(value, shift, bits):
    return model.signed(round(Fraction(value, 1 << shift)), bits)


def recip_sweep():
    values = list(range(1 << 19, (1 << 19) + 4096))
    for lead in range(19, 31):
        for index in range(64):
            edge = (64 + index) << (lead - 6)
            values += [edge - 1, edge, edge + 1, edge + (1 << (lead - 7))]
    values += [(1 << 31) - 1, (1 << 31) - 2]
    rng = random.Random(11)
    values += [rng.randint(1 << 19, (1 << 31) - 1) for _ in range(20000)]
    values += [rng.randint(1 << 19, 1 << 21) for _ in range(5000)]
    return [v for v in values if (1 << 19) <= v < (1 << 31)]


def check_recip(function):
    for d in recip_sweep():
        result = function(d)
        error = abs(Fraction(result) - Fraction(1 << 42, d))
        assert error <= 1, "recip(%d) = %d, off by %s LSB" % (d, result, float(error))


def check_seed_table(table):
    for index, seed in enumerate(table):
        assert seed == round(Fraction(1 << 23, 129 + 2 * index)), "seed %d is %d" % (index, seed)


# BALANCING

def fixed_resolver(weights):
    def resolver(index, alpha):
        resolve = model.Resolve(index, alpha)
        resolve.weights = weights
        resolve.sums = model.power_sums(weights)
        return resolve
    return resolver


def uniform_weights(value):
    return [[[value] * model.LAYERS for _ in range(model.ANTENNAS)] for _ in range(model.SUBBANDS)]


def dr4_weights():
    # PA a carries only layer a / 4, 3,072 LSB in every subband
    return [[[(3072, 0) if l == a // 4 else (0, 0) for l in range(model.LAYERS)]
             for a in range(model.ANTENNAS)] for _ in range(model.SUBBANDS)]


def unrounded_power(weights, gains, a):
    total = 0
    for subband in weights:
        for l, w in enumerate(subband[a]):
            total += gains[l] ** 2 * (w[0] ** 2 + w[1] ** 2)
    return Fraction(total, 1 << 30)


def directed_cases():
    return [
        ("dr4", dr4_weights(), model.Config(gain_init=[21845] * 8, limits=[16 * 4194250] * 32)),
        ("small", uniform_weights((3, 0)), model.Config(gain_init=[16384] * 8, limits=[300] * 32)),
    ]


def check_narrowu(function):
    cases = [(-5, 1, 32, 0), (1 << 40, 0, 32, (1 << 32) - 1), (5, 1, 32, 2), (7, 1, 32, 4),
             ((1 << 31) + 1, 0, 32, (1 << 31) + 1), ((1 << 33) - 1, 1, 32, (1 << 32) - 1)]
    for value, shift, bits, expected in cases:
        result = function(value, shift, bits)
        assert result == expected, "narrowu(%d, %d, %d) = %d" % (value, shift, bits, result)


def worst_pa_case():
    weights = uniform_weights((0, 0))
    for s in range(model.SUBBANDS):
        weights[s][5] = [(1000, 0)] * 4 + [(0, 0)] * 4
        weights[s][9] = [(2100, 0)] + [(0, 0)] * 7
        weights[s][12] = [(2100, 0)] + [(0, 0)] * 7
    return weights


def check_worst_pa():
    config = model.Config(gain_step=0x4000, limits=[0] * 32)
    slot = model.balance_slot(config, fixed_resolver(worst_pa_case()))
    worst, gains = slot.resolves[0].updates[0]
    assert worst == 9, "update took PA %d" % worst
    assert gains == [0x8000 - 0x2000] + [0x8000] * 7, "gains %s" % gains


def first_over_pa(powers, leffs):
    over = [a for a in range(model.ANTENNAS) if powers[a] > leffs[a] << 30]
    return over[0] if over else None


def check_stream(slot, config):
    for a in range(model.ANTENNAS):
        assert slot.pa_stream_power[a] <= config.limits[a], \
            "PA %d streams %d over the limit %d" % (a, slot.pa_stream_power[a], config.limits[a])


def check_directed():
    figures = {}
    for name, weights, config in directed_cases():
        initial = model.egress(weights, config.gain_init)[1]
        assert unrounded_power(weights, config.gain_init, 0) <= config.limits[0]
        assert initial[0] > config.limits[0]
        slot = model.balance_slot(config, fixed_resolver(weights))
        check_stream(slot, config)
        figures[name] = (initial[0], slot)
    return figures


def random_balancing_case(rng):
    magnitude = rng.choice([4, 40, 400, 4000])
    weights = [[[(rng.randint(-magnitude, magnitude), rng.randint(-magnitude, magnitude))
                 for _ in range(model.LAYERS)] for _ in range(model.ANTENNAS)] for _ in range(model.SUBBANDS)]
    gains = [rng.randint(1, 65535) for _ in range(model.LAYERS)]
    limits = []
    for a in range(model.ANTENNAS):
        bound = unrounded_power(weights, gains, a)
        limits.append(min(int(bound * Fraction(rng.choice([1, 1, 0.9, 0.5, 0.1]))) + rng.randint(0, 2), 0xFFFFFFFF))
    step = rng.choice([0x100, 0x1000, 0x4000])
    return weights, model.Config(gain_step=step, gain_init=gains, limits=limits)


def check_random_balancing(count=40):
    rng = random.Random(3)
    for _ in range(count):
        weights, config = random_balancing_case(rng)
        slot = model.balance_slot(config, fixed_resolver(weights))
        check_stream(slot, config)


def check_random_slots(count=3):
    rng = np.random.default_rng(21)
    for _ in range(count):
        channel = [random_channel(rng) for _ in range(model.SUBBANDS)]
        grams = model.gram_from_channel(channel)
        gains = [int(g) for g in rng.integers(20000, 65535, model.LAYERS)]
        weights = model.run_resolve(0, 0x10000, grams, channel).weights
        fraction = Fraction(rng.choice([1, 1, 0.8]))
        limits = [min(math.ceil(unrounded_power(weights, gains, a) * fraction), 0xFFFFFFFF)
                  for a in range(model.ANTENNAS)]
        config = model.Config(alpha_step=0x40000, gain_step=0x10, gain_init=gains, limits=limits)
        check_stream(model.run_slot(grams, channel, config), config)


# LAYER SCALE

def generated_slot(build, seed):
    channel, config = build(random.Random(seed))
    grams = model.gram_from_channel(channel)
    return channel, config, model.run_slot(grams, channel, config)


def streamed_weights(slot, s):
    # W of subband s as fractions, from q / g_l
    w = np.zeros((model.ANTENNAS, model.LAYERS), dtype=complex)
    for n in range(model.LAYERS * model.GROUPS * 2):
        beat = slot.egress[64 * s + n]
        l, g, half = n // 8, (n // 2) % 4, n % 2
        for k in range(4):
            a = 8 * g + 4 * half + k
            q = complex(model.signed(beat >> (32 * k), 16), model.signed(beat >> (32 * k + 16), 16))
            if slot.gains[l] > 0:
                w[a, l] = q / slot.gains[l]
    return w


def check_nulls(channel, slot, limit=0.002):
    worst = 0.0
    for s in range(model.SUBBANDS):
        product = as_array(channel[s]).conj().T @ streamed_weights(slot, s)
        for i in range(model.LAYERS):
            for j in range(model.LAYERS):
                if slot.gains[j] > 0 and i != j:
                    worst = max(worst, abs(product[i, j]))
    assert worst <= limit, "H^H W leaks %.4f towards another layer" % worst
    return worst


def review_layer_slot():
    # |h| = 0.02 on every antenna of layer 2, orthogonal to the others (Walsh
    # rows), alpha 2^-16: G_22 = 0.0128, under the clamp at 1/32
    half = LSB // 4
    channel = []
    for a in range(model.ANTENNAS):
        walsh = [half if bin(a & (l + 1)).count("1") % 2 == 0 else -half for l in range(model.LAYERS)]
        walsh[2] = 655 if bin(a & 31).count("1") % 2 == 0 else -655
        channel.append([(v, 0) for v in walsh])
    return [channel] * model.SUBBANDS


# Balancing and egress as they were before the layer scale.
def unscaled_pa_powers(gains, sums, scales=None):
    return [sum(gains[l] * gains[l] * sums[a][l] for l in range(model.LAYERS)) for a in range(model.ANTENNAS)]


def unscaled_gain_update(gains, sums, powers, worst, gain_step, scales=None, railed=None):
    new = list(gains)
    for l in range(model.LAYERS):
        g = gains[l]
        if g > 0 and 8 * g * g * sums[worst][l] >= powers[worst]:
            new[l] = g - max(1, model.narrow(g * gain_step, 16, 17))
    return new


def unscaled_egress(weights, gains, scales=None):
    # the stream was not checked for saturation then
    beats = []
    power = [0] * model.ANTENNAS
    for s in range(model.SUBBANDS):
        for l in range(model.LAYERS):
            for g in range(model.GROUPS):
                for half in range(2):
                    beat = 0
                    for k in range(4):
                        a = 8 * g + 4 * half + k
                        w = weights[s][a][l]
                        q = (model.narrow(gains[l] * w[0], 15, 16), model.narrow(gains[l] * w[1], 15, 16))
                        power[a] += q[0] * q[0] + q[1] * q[1]
                        beat |= ((q[0] & 0xFFFF) | (q[1] & 0xFFFF) << 16) << (32 * k)
                    beats.append(beat)
    return beats, power, False


def unscaled_weights(x, scales=None):
    return [(model.sat(re, 16), model.sat(-im, 16)) for (re, im) in x]


def check_unscaled_slot(grams, channel, config):
    slot = model.run_slot(grams, channel, config)
    with mock.patch.object(model, "pa_powers", unscaled_pa_powers), \
            mock.patch.object(model, "gain_update", unscaled_gain_update), \
            mock.patch.object(model, "egress", unscaled_egress), \
            mock.patch.object(model, "weight_from_x", unscaled_weights):
        before = gen_cases.clipped_slot(grams, channel, config, rail=False)
    assert slot.egress == before.egress, "egress differs from the unscaled formulas"
    assert slot.result_words() == before.result_words(), "result registers differ from the unscaled formulas"
    assert slot.pa_stream_power == before.pa_stream_power, "PA power differs from the unscaled formulas"
    assert slot.layer_scale == 0 and slot.unscaled is None


class FakeResolver:
    # Re-solves with set needs, saturation and clamp, for the flag rules
    def __init__(self, runs):
        self.runs = runs           # (index, scaled) -> (needs, saturated, clamp)
        self.calls = []

    def __call__(self, index, alpha, scales=None):
        scaled = scales is not None and any(scales)
        self.calls.append((index, list(scales) if scales else [0] * model.LAYERS))
        needs, saturated, clamp = self.runs.get((index, scaled), ([0] * model.LAYERS, False, False))
        resolve = model.Resolve(index, alpha, scales)
        resolve.needs = list(needs)
        resolve.saturated = saturated
        f = model.Factor(alpha)
        f.clamp[0] = clamp
        resolve.factors = [f]
        resolve.weights = uniform_weights((1000, 0))
        resolve.sums = model.power_sums(resolve.weights)
        return resolve


# RAIL

def stream_saturates(gain, peak, e):
    return model.narrow(gain * peak, 15 - e, 16) != model.narrow(gain * peak, 15 - e, 24)


def check_rail_threshold(at_rail):
    # Both signs of a stored part, every scale, and one step either side of the
    # threshold in the gain and in the peak
    for e in range(model.SCALE_MAX + 1):
        edge_peak = 1 << (14 - e)
        cases = [(g, p) for g in (32768, 65535) for p in (32767, 32768)]
        cases += [(65535, p) for p in (edge_peak - 1, edge_peak, edge_peak + 1)]
        for peak in (32767, 32768, 20000):
            edge = -(-model.RAIL // (peak << e))
            cases += [(g, peak) for g in (edge - 1, edge, edge + 1) if g < 1 << 16]
        for gain, peak in cases:
            railed = at_rail([gain] + [0] * 7, [peak] + [0] * 7, [e] + [0] * 7)[0]
            assert railed == stream_saturates(gain, peak, e), \
                "gain %d, peak %d, scale %d: rail %s" % (gain, peak, e, railed)
            for part in (peak, -peak):
                if -32768 <= part <= 32767 and not railed:
                    q = model.narrow(gain * part, 15 - e, 16)
                    assert abs(q) <= 32767, "gain %d, part %d, scale %d streams %d under the rail" % (gain, part, e, q)


def peak_weights(peaks, subband=0):
    # Layer l stores its peak in I on antenna l of one subband (a peak of
    # 32,768 as -32,768), and 0 elsewhere
    weights = uniform_weights((0, 0))
    for l, peak in enumerate(peaks):
        weights[subband][l][l] = (-peak if peak > 32767 else peak, 0)
    return weights


def check_peaks():
    # |-32,768| counts as 32,768, and Q parts as I parts. At gain 1.0 a stored
    # -32,768 is at the rail and 32,767 is not.
    weights = uniform_weights((0, 0))
    weights[7][12][3] = (32767, -32768)
    weights[2][30][5] = (100, -20000)
    weights[15][0][6] = (32767, 5)
    peaks = model.layer_peaks(weights)
    assert peaks == [0, 0, 0, 32768, 0, 20000, 32767, 0], "peaks %s" % peaks
    slot = model.balance_slot(model.Config(), fixed_resolver(weights))
    assert slot.resolves[0].updates == [(None, [0x8000] * 3 + [0x7800] + [0x8000] * 4)], \
        "updates %s" % slot.resolves[0].updates


def lowered(gains, selected, gain_step):
    return [g - max(1, model.narrow(g * gain_step, 16, 17)) if pick and g > 0 else g
            for g, pick in zip(gains, selected)]


def railed_layers(gains, peaks, scales):
    return [stream_saturates(g, p, e) for g, p, e in zip(gains, peaks, scales)]


def check_rail_alone():
    # No PA is over. Layers 0 and 2 start at the rail (2 exactly at it) and
    # layer 3 one LSB under it.
    peaks = [30000, 20000, 16384, 16383, 100, 100, 100, 100]
    gains = [65535, 40000, 65535, 65535, 0x8000, 0x8000, 0, 0x8000]
    config = model.Config(gain_step=0x2000, gain_init=gains)
    slot = model.balance_slot(config, fixed_resolver(peak_weights(peaks)))
    expected = []
    while any(railed_layers(gains, peaks, [0] * 8)):
        gains = lowered(gains, railed_layers(gains, peaks, [0] * 8), config.gain_step)
        expected.append((None, gains))
    assert slot.resolves[0].updates == expected, "rail updates %s, expected %s" % (slot.resolves[0].updates, expected)
    assert slot.resolve_count == 1 and slot.backoff_steps == 0
    assert slot.update_count == 5 and slot.gains[1:] == [40000, 57343, 65535, 0x8000, 0x8000, 0, 0x8000]


def check_rail_with_pa_over():
    # PA 0 is over and carries layer 0 (the worst PA's layer) and a 1/100
    # share of layer 1. Layer 2 is at the rail on antenna 2, under its limit.
    weights = peak_weights([0, 0, 30000, 0, 0, 0, 0, 0], subband=3)
    for s in range(model.SUBBANDS):
        weights[s][0] = [(1000, 0), (100, 0)] + [(0, 0)] * 6
    gains = [0x8000, 0x8000, 65535, 0x8000, 0x8000, 0x8000, 0x8000, 0x8000]
    config = model.Config(gain_step=0x1000, gain_init=gains, limits=[100] + [0xFFFFFFFF] * 31)
    slot = model.balance_slot(config, fixed_resolver(weights))
    worst, after = slot.resolves[0].updates[0]
    assert worst == 0, "update took PA %s" % worst
    expected = lowered(gains, [True, False, True] + [False] * 5, config.gain_step)
    assert after == expected, "gains %s after the first update, expected %s" % (after, expected)


def check_rail_backoff():
    # gain_step 0 lowers layer 0 by 1 in each of the 8 updates of re-solve 0. The
    # ninth evaluation is over only at the rail, so no re-solve follows and the
    # back-off steps layer 0 alone, the layers under the rail keep their gains.
    peaks = [30000, 100, 100, 100, 100, 100, 100, 100]
    gains = [65535] + [0x8000] * 7
    config = model.Config(gain_step=0, gain_init=gains)
    slot = model.balance_slot(config, fixed_resolver(peak_weights(peaks)))
    assert slot.resolve_count == 1 and slot.update_count == 8, \
        "%d re-solves, %d updates" % (slot.resolve_count, slot.update_count)
    assert all(worst is None for r in slot.resolves for worst, _ in r.updates)
    gains = [65535 - 8] + [0x8000] * 7
    assert slot.resolves[-1].updates[-1][1] == gains
    expected = []
    while any(railed_layers(gains, peaks, [0] * 8)):
        gains = [gains[0] - max(1, model.narrow(gains[0], 4, 17))] + gains[1:]
        expected.append(gains)
    assert len(expected) == 10
    assert slot.backoff == expected, "back-off %s, expected %s" % (slot.backoff, expected)
    assert slot.result_words()[:4] == [0x21, 1, 8, 10]


class ScaledResolver:
    # The unscaled run stores layer 0 saturated at 32,767 and needs scale 1,
    # and the scale pass stores the peaks it is given. Without power sums no
    # PA is ever over.
    def __init__(self, scaled_peaks, needs=None, sums=True):
        self.scaled = peak_weights(scaled_peaks)
        self.unscaled = peak_weights([32767] + scaled_peaks[1:])
        self.needs = needs or [1] + [0] * 7
        self.sums = sums

    def __call__(self, index, alpha, scales=None):
        resolve = model.Resolve(index, alpha, scales)
        resolve.needs = list(self.needs)
        resolve.weights = self.scaled if scales and any(scales) else self.unscaled
        resolve.sums = model.power_sums(resolve.weights if self.sums else uniform_weights((0, 0)))
        return resolve


def check_longest_backoff():
    # A stored -32,768 at scale 4 under gain 65,535, after 8 updates of 1. The
    # sums are left at 0 so that the rail alone holds the back-off, which is
    # the longest one: 54 steps from 65,535 to 2,010.
    config = model.Config(gain_step=0, gain_init=[65535] + [0x8000] * 7)
    slot = model.balance_slot(config, ScaledResolver([32768] + [0] * 7, [4] + [0] * 7, sums=False))
    assert slot.scales == [4] + [0] * 7 and slot.update_count == 8
    assert slot.backoff_steps == 54, "%d back-off steps" % slot.backoff_steps
    assert slot.gains == [2010] + [0x8000] * 7, "gains %s after the back-off" % slot.gains
    assert slot.result_words()[3] == 54
    gains = [65535] + [0] * 7
    steps = 0
    while any(model.at_rail(gains, [32768] + [0] * 7, [4] + [0] * 7)):
        gains = model.backoff_step(gains, [0] * model.ANTENNAS, [0] * model.ANTENNAS,
                                   model.at_rail(gains, [32768] + [0] * 7, [4] + [0] * 7))
        steps += 1
    assert (steps, gains[0]) == (54, 2010), "%d steps to %d from 65,535" % (steps, gains[0])

    # With its true sums the PA that carries the weight is over by far more
    # than 4 times, so the back-off halves the gains three times and ends
    # sooner.
    slot = model.balance_slot(config, ScaledResolver([32768] + [0] * 7, [4] + [0] * 7))
    assert [b[0] for b in slot.backoff[:4]] == [32752, 16376, 8188, 7676], "back-off %s" % slot.backoff[:4]
    assert slot.backoff_steps == 25 and slot.gains[0] == 1980, "%d back-off steps" % slot.backoff_steps


def check_scale_pass_peaks():
    # At scale 1 a peak of 8,000 under gain 65,535 is under the rail, where
    # the run before the scale pass (32,767) is at it at either scale.
    slot = model.balance_slot(model.Config(gain_init=[65535] + [0x8000] * 7), ScaledResolver([8000] + [0] * 7))
    assert slot.unscaled is not None and slot.scales == [1] + [0] * 7
    assert slot.update_count == 0, "%d updates on peaks of the replaced run" % slot.update_count
    # At gain 1.0 the replaced run's 32,767 at scale 0 is under the rail, and
    # the scale pass's 16,400 at scale 1 is at it.
    slot = model.balance_slot(model.Config(gain_init=[0x8000] * 8), ScaledResolver([16400] + [0] * 7))
    assert not stream_saturates(0x8000, 32767, 0) and stream_saturates(0x8000, 16400, 1)
    assert slot.update_count == 1 and slot.resolves[0].updates[0] == (None, [0x8000 - 0x800] + [0x8000] * 7), \
        "updates %s" % slot.resolves[0].updates


def rail_off(gains, peaks, scales=None):
    return [False] * model.LAYERS


# ZERO FORCING

SOLVE_ERROR = 4        # LSB of x, the bound of the solve for random channels


def exact_inverse(h, alpha):
    # (H^H H + alpha I)^-1 in double, from an LDL whose D is held at 1/32 as
    # in the factor unit
    a = h.conj().T @ h + alpha * np.eye(model.LAYERS)
    lower = np.eye(model.LAYERS, dtype=complex)
    d = np.zeros(model.LAYERS)
    for j in range(model.LAYERS):
        d[j] = max((a[j, j] - sum(abs(lower[j, k]) ** 2 * d[k] for k in range(j))).real, 1 / 32)
        for i in range(j + 1, model.LAYERS):
            lower[i, j] = (a[i, j] - sum(lower[i, k] * lower[j, k].conjugate() * d[k] for k in range(j))) / d[j]
    inverse = np.linalg.inv(lower)
    return inverse.conj().T @ np.diag(1 / d) @ inverse


def clipped_parts(slot):
    count = 0
    for subband in slot.resolves[-1].weights:
        for row in subband:
            for l, w in enumerate(row):
                count += sum(stream_saturates(slot.gains[l], part, slot.scales[l]) for part in w)
    return count


def check_zero_forcing(channel, slot):
    # Each off-diagonal entry of H^H W, with W = q / g from the stream, is
    # held to the same entry of the exact solution. The bound sums over the
    # antennas |h| times the weight error: SOLVE_ERROR, the store's rounding
    # at scale e and the stream's at gain g.
    assert clipped_parts(slot) == 0, "%d streamed parts clipped" % clipped_parts(slot)
    worst = 0.0
    for s in range(model.SUBBANDS):
        h = as_array(channel[s])
        exact = h.conj().T @ h @ exact_inverse(h, slot.alpha_final / 2**24)
        product = h.conj().T @ streamed_weights(slot, s)
        for j in range(model.LAYERS):
            if slot.gains[j] == 0:
                continue
            e = slot.scales[j]
            error = (SOLVE_ERROR + (2**e / 2 * np.sqrt(2) if e else 0) + np.sqrt(0.5) * LSB / slot.gains[j]) / LSB
            for i in range(model.LAYERS):
                if i == j:
                    continue
                bound = np.abs(h[:, i]).sum() * error
                deviation = abs(product[i, j] - exact[i, j])
                assert deviation <= bound, "subband %d: (H^H W)_%d%d is %.5f off the exact solution, bound %.5f" % (
                    s, i, j, deviation, bound)
                worst = max(worst, deviation / bound)
    return worst


# COMMITTED CASES

def read_case(name):
    folder = os.path.join(CASES, name)
    return {item: model.read_hex(os.path.join(folder, item + ".hex"))
            for item in ("ingest", "config", "egress", "result", "power", "scale")}


def check_case(files):
    grams, channel = model.unpack_ingest(files["ingest"])
    slot = model.run_slot(grams, channel, model.Config.from_words(files["config"]))
    assert slot.egress == files["egress"], "egress differs"
    assert slot.result_words() == files["result"], "result registers differ"
    assert slot.pa_stream_power == files["power"], "PA power differs"
    assert [slot.layer_scale] == files["scale"], "LAYER_SCALE differs"


def slot_names():
    with open(os.path.join(CASES, "slots.txt")) as handle:
        return [line.split()[0] for line in handle if line.strip()]


def committed_slot(name, rail=True):
    files = read_case(name)
    grams, channel = model.unpack_ingest(files["ingest"])
    return channel, model.run_slot(grams, channel, model.Config.from_words(files["config"]), rail)


# ROUNDING SLOT
# Subband s of the rounding slot puts bits 3 to 0 of antenna 0's layer-0 diagonal-scaling
# product at s, Re in subbands 0, 1, 4, 5 ... and Im in the others. Each product rounded
# the other way must change beat 64 s, the first beat of the subband.

def check_rounding_slot(grams, channel, config):
    slot = model.run_slot(grams, channel, config)
    resolve = slot.resolves[-1]
    exact = model.p
    for s in range(model.SUBBANDS):
        part = (s >> 1) & 1
        r = resolve.factors[s].r[0]
        y = resolve.lane[s][0][0][0][part]
        assert (r * y) & 15 == s, "subband %d: the product ends in %x" % (s, (r * y) & 15)

        def other_way(f, v, r=r, y=y, part=part):
            value = list(exact(f, v))
            if f == (r, 0) and v[part] == y:
                low = (r * y) >> 3
                value[part] = low if value[part] == low + 1 else low + 1
            return tuple(value)

        with mock.patch.object(model, "p", other_way):
            changed = model.run_slot(grams, channel, config)
        assert changed.egress[64 * s] != slot.egress[64 * s], "subband %d: the beat does not change" % s


def narrow_sticky_and(value, shift, bits):
    # narrow with the two sticky bits of a 3-bit shift ANDed into the increment, not ORed
    if shift != 3:
        return model.narrow(value, shift, bits)
    up = (value >> 2) & 1 and ((value >> 3) & 1 or (value & 3) == 3)
    return model.sat((value >> 3) + up, bits)


def sticky_and_beats(grams, channel, config):
    # beats that differ when the lanes' product rounding ANDs the sticky bits
    slot = model.run_slot(grams, channel, config)

    def product(f, v):
        return (narrow_sticky_and(f[0] * v[0] - f[1] * v[1], 3, 40),
                narrow_sticky_and(f[0] * v[1] + f[1] * v[0], 3, 40))

    with mock.patch.object(model, "p", product):
        faulty = model.run_slot(grams, channel, config)
    return [n for n, (a, b) in enumerate(zip(slot.egress, faulty.egress)) if a != b]


def case_inputs(name):
    files = read_case(name)
    grams, channel = model.unpack_ingest(files["ingest"])
    return grams, channel, model.Config.from_words(files["config"])


# TESTS

class NarrowTest(unittest.TestCase):
    def test_narrow(self):
        check_narrow(model.narrow)

    def test_half_up_is_caught(self):
        self.assertRaises(AssertionError, check_narrow, narrow_half_up)

    def test_wrapping_is_caught(self):
        self.assertRaises(AssertionError, check_narrow, narrow_wrapping)

    def test_narrowu(self):
        check_narrowu(model.narrowu)

    def test_signed_range_is_caught(self):
        self.assertRaises(AssertionError, check_narrowu, model.narrow)


class RecipTest(unittest.TestCase):
    def test_seed_table(self):
        check_seed_table(model.SEED_TABLE)

    def test_truncated_seed_table_is_caught(self):
        table = [(1 << 23) // (129 + 2 * index) for index in range(64)]
        self.assertRaises(AssertionError, check_seed_table, table)

    def test_recip_within_one_lsb(self):
        check_recip(model.recip)

    def test_one_newton_step_is_caught(self):
        self.assertRaises(AssertionError, check_recip, lambda d: model.recip(d, newton_steps=1))


class WeightTest(unittest.TestCase):
    def test_weights_match_floating_point(self):
        worst = check_weights(np.random.default_rng(1))
        self.assertLess(worst, 1.0)

    def test_missing_conjugation_is_caught(self):
        with mock.patch.object(model, "right_hand_side", lambda h: list(h)), \
                mock.patch.object(model, "weight_from_x", unconjugated_weights):
            self.assertRaises(AssertionError, check_weights, np.random.default_rng(1), 2)


class ConjugationTest(unittest.TestCase):
    def test_embedded_example(self):
        check_embedded_example()

    def test_embedded_example_without_conjugation_is_caught(self):
        with mock.patch.object(model, "right_hand_side", lambda h: list(h)):
            self.assertRaises(AssertionError, check_embedded_example)

    def test_gram_product_is_diagonal(self):
        check_diagonal(np.random.default_rng(2))

    def test_gram_product_without_conjugation_is_caught(self):
        with mock.patch.object(model, "weight_from_x", unconjugated_weights):
            self.assertRaises(AssertionError, check_diagonal, np.random.default_rng(2), 2)


class BalancingTest(unittest.TestCase):
    def test_directed_cases(self):
        check_directed()

    def test_random_balancing(self):
        check_random_balancing()

    def test_random_slots(self):
        check_random_slots()

    def test_limit_without_margin_is_caught(self):
        with mock.patch.object(model, "leff", lambda limit: limit):
            self.assertRaises(AssertionError, check_directed)

    def test_random_balancing_without_margin_is_caught(self):
        with mock.patch.object(model, "leff", lambda limit: limit):
            self.assertRaises(AssertionError, check_random_balancing, 10)

    def test_random_slots_without_margin_are_caught(self):
        with mock.patch.object(model, "leff", lambda limit: limit):
            self.assertRaises(AssertionError, check_random_slots, 1)

    def test_gain_update_takes_worst_pa(self):
        check_worst_pa()

    def test_first_pa_over_is_caught(self):
        with mock.patch.object(model, "worst_pa", first_over_pa):
            self.assertRaises(AssertionError, check_worst_pa)


class LayerScaleTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.null = generated_slot(gen_cases.weak_null, 503)
        cls.phases = generated_slot(gen_cases.weak_phases, 504)

    def test_weak_null_needs_and_scales(self):
        _, _, slot = self.null
        self.assertEqual(slot.unscaled.index, 0)
        self.assertEqual(slot.unscaled.needs, [0] * 7 + [1])
        self.assertTrue(slot.unscaled.saturated)
        self.assertEqual(slot.unscaled.weights[0][0][7], (32767, 0))
        self.assertEqual(slot.scales, [0] * 7 + [1])
        self.assertEqual(slot.layer_scale, 1 << 21)
        self.assertTrue(all(r.scales == slot.scales for r in slot.resolves))
        self.assertTrue(all(r.alpha == 0 for r in slot.resolves))
        self.assertEqual(slot.resolves[0].weights[0][0][7], (22749, 0))
        self.assertEqual(slot.resolves[0].sums[0][7], 8280272016)
        self.assertEqual(slot.status(), 0x01)

    def test_weak_null_updates_after_the_scale_pass(self):
        _, _, slot = self.null
        self.assertEqual(slot.unscaled.updates, [])
        self.assertEqual(len(slot.resolves[0].updates), 8)
        self.assertEqual(slot.gains, [0x8000] * 7 + [9012])

    def test_weak_phases_keeps_nulls(self):
        channel, _, slot = self.phases
        self.assertEqual(slot.scales, [0, 0, 1, 0, 0, 0, 0, 0])
        check_nulls(channel, slot)

    def test_clipped_store_is_caught(self):
        channel, config, _ = self.phases
        clipped = gen_cases.clipped_slot(model.gram_from_channel(channel), channel, config)
        self.assertEqual(clipped.status() & 0x10, 0x10)
        self.assertRaises(AssertionError, check_nulls, channel, clipped)

    def test_weak_phases_streams_within_limits(self):
        _, config, slot = self.phases
        check_stream(slot, config)

    def test_power_without_scale_is_caught(self):
        _, config, _ = self.phases
        with mock.patch.object(model, "layer_power", lambda g, s, e: g * g * s):
            _, _, slot = generated_slot(gen_cases.weak_phases, 504)
        self.assertRaises(AssertionError, check_stream, slot, config)

    def test_scale_pass_not_counted(self):
        _, _, slot = self.null
        self.assertEqual(slot.resolve_count, 3)
        self.assertEqual(slot.resolve_windows, 4)
        self.assertEqual(slot.result_words()[1], 3)
        self.assertEqual([r.index for r in slot.resolves], [0, 1, 2])

    def test_review_layer_is_clamped(self):
        # The D clamp holds the first example of the review: 0.02 * 32 = 0.64
        channel = review_layer_slot()
        grams = model.gram_from_channel(channel)
        resolve = model.run_resolve(0, 0x100, grams, channel)
        self.assertTrue(resolve.factors[0].clamp[2])
        self.assertEqual(resolve.needs, [0] * model.LAYERS)
        self.assertEqual(abs(resolve.weights[0][0][2][0]), 20960)

    def test_slots_without_need_are_unchanged(self):
        for name in ("easy", "workload_0", "parallel", "clamp"):
            with self.subTest(slot=name):
                files = read_case(name)
                grams, channel = model.unpack_ingest(files["ingest"])
                check_unscaled_slot(grams, channel, model.Config.from_words(files["config"]))

    def test_scaled_slot_differs_from_unscaled(self):
        channel, config, _ = self.null
        grams = model.gram_from_channel(channel)
        self.assertRaises(AssertionError, check_unscaled_slot, grams, channel, config)

    def test_saturated_stream_sets_the_flag(self):
        # ties needs no scale. Without the rail test, gain 65,535 takes layer 7
        # to q of 32,768, which saturates and sets the flag.
        files = read_case("ties")
        grams, channel = model.unpack_ingest(files["ingest"])
        config = model.Config.from_words(files["config"])
        self.assertEqual(model.run_slot(grams, channel, config, rail=False).status(), 0x11)
        self.assertEqual(model.run_slot(grams, channel, config).status(), 0x01)


class ScaleRuleTest(unittest.TestCase):
    def test_result_need(self):
        cases = [(0, 0), (32767, 0), (-32768, 0), (32768, 1), (-32769, 1), (65534, 1), (65535, 2),
                 (-65536, 1), (-65537, 1), (65536, 2), ((1 << 19) - 9, 4), ((1 << 19) - 8, 5),
                 (1 << 19, 5), (-(1 << 19), 4)]
        for v, e in cases:
            self.assertEqual(model.result_need(v), e, "need of %d" % v)

    def test_rail_needs_five(self):
        x = [(-(1 << 19), 0), ((1 << 19) - 1, 0), (0, -(1 << 19)), (0, (1 << 19) - 1),
             (-(1 << 19) + 1, 0), (0, (1 << 19) - 2), (40000, 0), (0, 0)]
        self.assertEqual(model.x_needs(x), [5, 5, 5, 5, 4, 4, 1, 0])

    def test_rounding_up_saturates(self):
        self.assertTrue(model.result_saturates(65535, 1))
        self.assertFalse(model.result_saturates(65534, 1))
        self.assertFalse(model.result_saturates(65533, 1))
        self.assertTrue(model.result_saturates((1 << 19) - 1, 4))
        self.assertFalse(model.result_saturates((1 << 19) - 9, 4))
        self.assertFalse(model.result_saturates(-(1 << 19), 4))
        self.assertTrue(model.result_saturates(32768, 0))

    def test_rail_is_flagged_at_any_scale(self):
        # L = 0 and R at its top: z and x saturate at -2^19 in Q, so -Im x = 2^19
        f = model.Factor(0)
        for i in range(model.LAYERS):
            for k in range(i):
                f.l[(i, k)] = (0, 0)
            f.r[i] = (1 << 23) - 1
        h = [(0, 32767)] * model.LAYERS
        w, y, z, x, saturated = model.solve(f, h, [4] * model.LAYERS)
        self.assertEqual(model.x_needs(x), [5] * model.LAYERS)
        self.assertTrue(saturated)
        self.assertEqual(w[0], (0, 32767))
        h = [(0, -32768)] * model.LAYERS
        w, y, z, x, saturated = model.solve(f, h, [4] * model.LAYERS)
        self.assertEqual(x[0], (0, (1 << 19) - 1))
        self.assertEqual(w[0], (0, -32768))
        self.assertTrue(saturated)

    def test_scaled_weight(self):
        x = [(40001, -40001), (-40001, 40001), (3, -3)] + [(0, 0)] * 5
        w = model.weight_from_x(x, [1, 1, 1] + [0] * 5)
        self.assertEqual(w[:3], [(20000, 20000), (-20000, -20000), (2, 2)])

    def test_scaled_power_and_update(self):
        sums = [[0] * model.LAYERS for _ in range(model.ANTENNAS)]
        sums[0][0] = 100
        sums[0][1] = 1000
        gains = [0x8000, 0x8000] + [0] * 6
        powers = model.pa_powers(gains, sums, [2, 0] + [0] * 6)
        self.assertEqual(powers[0], 0x8000 ** 2 * (100 * 16 + 1000))
        after = model.gain_update(gains, sums, powers, 0, 0x1000, [2, 0] + [0] * 6)
        self.assertEqual(after[:2], [0x8000 - 0x800, 0x8000 - 0x800])
        after = model.gain_update(gains, sums, model.pa_powers(gains, sums), 0, 0x1000)
        self.assertEqual(after[:2], [0x8000, 0x8000 - 0x800])

    def test_scaled_egress(self):
        weights = uniform_weights((20000, -5))
        beats, _, clipped = model.egress(weights, [0x8000, 0x4000] + [0] * 6, [1, 1] + [0] * 6)
        self.assertEqual(model.signed(beats[0], 16), 32767)
        self.assertEqual(model.signed(beats[0] >> 16, 16), -10)
        self.assertEqual(model.signed(beats[8], 16), 20000)
        self.assertEqual(model.signed(beats[8] >> 16, 16), -5)
        self.assertTrue(clipped)
        self.assertFalse(model.egress(weights, [0x4000] * 8, [1] * 8)[2])

    def test_first_run_flags_dropped(self):
        need = [1] + [0] * 7
        resolver = FakeResolver({(0, False): (need, True, True), (0, True): (need, False, False)})
        slot = model.balance_slot(model.Config(), resolver)
        self.assertEqual(resolver.calls, [(0, [0] * 8), (0, need)])
        self.assertFalse(slot.weight_saturation)
        self.assertFalse(slot.clamp)
        self.assertEqual(slot.scales, need)

    def test_scale_pass_once_and_kept(self):
        # the scale pass still needs more, and re-solve 1 needs more than it keeps
        config = model.Config(gain_init=[0x8000] * 8, limits=[0] * 32)
        resolver = FakeResolver({(0, False): ([1] + [0] * 7, True, False),
                                 (0, True): ([2] + [0] * 7, True, False),
                                 (1, True): ([3] + [0] * 7, True, False)})
        slot = model.balance_slot(config, resolver)
        self.assertEqual([c[0] for c in resolver.calls], [0, 0, 1, 2, 3])
        self.assertTrue(all(c[1] == [1] + [0] * 7 for c in resolver.calls[1:]))
        self.assertTrue(slot.weight_saturation)
        self.assertEqual(slot.resolve_count, 4)

    def test_scale_pass_after_a_later_resolve(self):
        # re-solve 0 needs nothing, re-solve 1 needs 6 on layer 3 and gets 4
        config = model.Config(limits=[0] * 32)
        need = [0, 0, 0, 6] + [0] * 4
        resolver = FakeResolver({(1, False): (need, True, False), (1, True): (need, True, False)})
        slot = model.balance_slot(config, resolver)
        self.assertEqual(resolver.calls, [(0, [0] * 8), (1, [0] * 8), (1, [0, 0, 0, 4, 0, 0, 0, 0]),
                                          (2, [0, 0, 0, 4, 0, 0, 0, 0]), (3, [0, 0, 0, 4, 0, 0, 0, 0])])
        self.assertEqual(slot.unscaled.index, 1)
        self.assertEqual(slot.unscaled.updates, [])
        self.assertEqual([len(r.updates) for r in slot.resolves], [8, 8, 8, 8])
        self.assertEqual(slot.resolve_count, 4)
        self.assertEqual(slot.resolve_windows, 5)
        self.assertTrue(slot.weight_saturation)

    def test_saturation_of_kept_resolve_counts(self):
        need = [1] + [0] * 7
        config = model.Config(limits=[0] * 32)
        resolver = FakeResolver({(0, False): (need, True, False), (2, True): (need, True, False)})
        slot = model.balance_slot(config, resolver)
        self.assertTrue(slot.weight_saturation)


class RailTest(unittest.TestCase):
    def test_threshold_matches_narrow(self):
        check_rail_threshold(model.at_rail)

    def test_threshold_one_over_is_caught(self):
        with mock.patch.object(model, "RAIL", model.RAIL + 1):
            self.assertRaises(AssertionError, check_rail_threshold, model.at_rail)

    def test_peaks(self):
        check_peaks()

    def test_rail_alone_lowers_only_rail_layers(self):
        check_rail_alone()

    def test_update_with_pa_over_lowers_both(self):
        check_rail_with_pa_over()

    def test_backoff_held_by_rail(self):
        check_rail_backoff()

    def test_longest_backoff(self):
        check_longest_backoff()

    def test_scale_pass_replaces_peaks(self):
        check_scale_pass_peaks()

    def test_balancing_without_rail_is_caught(self):
        with mock.patch.object(model, "at_rail", rail_off):
            for check in (check_peaks, check_rail_alone, check_rail_with_pa_over, check_rail_backoff,
                          check_longest_backoff, check_scale_pass_peaks):
                with self.subTest(check=check.__name__):
                    self.assertRaises(AssertionError, check)


class ZeroForcingTest(unittest.TestCase):
    def test_weak_and_rail_slots(self):
        for name in ("weak", "weak_null", "weak_phases", "rail"):
            with self.subTest(slot=name):
                check_zero_forcing(*committed_slot(name))

    # L_21 of parallel saturates in the factor by design, so its weights are
    # not the exact solution.
    def test_other_slots(self):
        for name in slot_names():
            if name not in ("weak", "weak_null", "weak_phases", "rail", "parallel"):
                with self.subTest(slot=name):
                    check_zero_forcing(*committed_slot(name))

    def test_slots_without_rail_are_caught(self):
        for name in ("weak", "rail"):
            with self.subTest(slot=name):
                self.assertRaises(AssertionError, check_zero_forcing, *committed_slot(name, rail=False))

    def test_leakage_without_clipping_is_caught(self):
        channel, slot = committed_slot("rail", rail=False)
        with mock.patch.object(sys.modules[__name__], "clipped_parts", lambda slot: 0):
            self.assertRaises(AssertionError, check_zero_forcing, channel, slot)

    def test_rail_clipped_folder_is_the_release_stream(self):
        files = read_case("rail_clipped")
        grams, channel = model.unpack_ingest(files["ingest"])
        slot = model.run_slot(grams, channel, model.Config.from_words(files["config"]), rail=False)
        self.assertEqual(slot.egress, files["egress"])
        self.assertEqual(slot.status(), 0x11)
        self.assertEqual(read_case("rail")["ingest"], files["ingest"])


class RoundingSlotTest(unittest.TestCase):
    def test_rounding_slot(self):
        check_case(read_case("rounding"))
        check_rounding_slot(*case_inputs("rounding"))

    def test_slot_without_the_products_is_caught(self):
        self.assertRaises(AssertionError, check_rounding_slot, *case_inputs("easy"))

    def test_sticky_and_shows_only_in_rounding(self):
        # the rounding slot streams the fault in subbands 5 and 6 (patterns 0101 and 0110),
        # and the slots of slots.txt stream it unchanged
        self.assertEqual(sticky_and_beats(*case_inputs("rounding")), [320, 384])
        for name in slot_names():
            with self.subTest(slot=name):
                self.assertEqual(sticky_and_beats(*case_inputs(name)), [])


class CommittedCaseTest(unittest.TestCase):
    def test_cases_match_model(self):
        names = slot_names()
        self.assertGreater(len(names), 0)
        for name in names:
            with self.subTest(slot=name):
                check_case(read_case(name))

    def test_changed_egress_is_caught(self):
        files = read_case(slot_names()[0])
        files["egress"][100] ^= 1 << 40
        self.assertRaises(AssertionError, check_case, files)


if __name__ == "__main__":
    unittest.main()
