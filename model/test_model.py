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


# COMMITTED CASES

def read_case(name):
    folder = os.path.join(CASES, name)
    return {item: model.read_hex(os.path.join(folder, item + ".hex"))
            for item in ("ingest", "config", "egress", "result", "power")}


def check_case(files):
    grams, channel = model.unpack_ingest(files["ingest"])
    slot = model.run_slot(grams, channel, model.Config.from_words(files["config"]))
    assert slot.egress == files["egress"], "egress differs"
    assert slot.result_words() == files["result"], "result registers differ"
    assert slot.pa_stream_power == files["power"], "PA power differs"


def slot_names():
    with open(os.path.join(CASES, "slots.txt")) as handle:
        return [line.split()[0] for line in handle if line.strip()]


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
                mock.patch.object(model, "weight_from_x", lambda x: [(model.sat(re, 16), model.sat(im, 16)) for re, im in x]):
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
        with mock.patch.object(model, "weight_from_x", lambda x: [(model.sat(re, 16), model.sat(im, 16)) for re, im in x]):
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
