#!/usr/bin/env python3
"""Self-checks of the reference model, and the classification study (--confusion)."""

import argparse
import cmath
import math
import os
import random
import sys
import unittest
from multiprocessing import Pool

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import ifc_model as model
import stimulus
import make_cases

CASE_DIR = os.path.join(HERE, "..", "tests", "cases")
QUICK_CASES = ["small_counts", "sweep_rank1", "sweep_rank2", "tiny_channel", "tiny_ranks",
               "tiny_layers", "faint_residual", "long_carry", "weak_pair", "near_noise", "noise_tie",
               "rank1_channel", "guard_edges", "guard_corners", "between_beams", "errors",
               "late_channel", "rank2_zero"]


def identity_channel(gain):
    return [[(gain if a == b else 0, 0) for b in range(4)] for a in range(4)]


def noiseless(rank, modulation):
    return dict(rank=rank, modulation=modulation, hshift=1, yshift=9, namp=0)


def covariance_of(bursts, start=0, size=24):
    fields = None
    for symbol in range(4):
        sums = [0] * 16
        for y in bursts[symbol][start:start + size]:
            sums = [s + t for s, t in zip(sums, model.outer_terms(y))]
        fields = model.cov_update(fields, sums, symbol)
    return fields


def draw_bursts(stream, prg, cfg, size=24):
    return [[stimulus.draw_vector(stream, prg, cfg) for _ in range(size)]
            for _ in range(model.NUM_SYMBOLS)]


class Formats(unittest.TestCase):
    def test_vector_round_trip(self):
        vector = [(-2048, 2047), (0, -1), (1, -2048), (2047, 5)]
        word = model.pack_vector(vector)
        self.assertEqual(model.unpack_vector(word), vector)
        self.assertEqual(word & 0xFFF, 0x800)
        self.assertEqual(word >> 12 & 0xFFF, 0x7FF)

    def test_memory_words(self):
        fields = list(range(-8, 8))
        word = model.pack_cov_word(fields)
        self.assertEqual(model.unpack_cov_word(word), fields)
        self.assertEqual(word >> 360, 7)
        self.assertEqual(word & 0xFFFFFF, 0xFFFFF8)

        bank0, bank1 = model.pack_moment_word([(1, -1)] * 4, 45, 2, 3, 4, 5, 6, 7)
        self.assertEqual((bank0 >> 96, bank0 & 0xFFF), (45 + 64, 1))
        self.assertEqual([bank1 & 0xFFFFFF, bank1 >> 24 & 63, bank1 >> 30 & 0xFFFFFF,
                          bank1 >> 54 & 127, bank1 >> 61], [3, 4, 5, 6, 7])

        mom = model.pack_mom_data(3, 4, 5, 6, 7, 45, 2, 1, 136, 137, 1)
        self.assertEqual([mom >> 87 & 63, mom >> 93 & 1, mom >> 94 & 1, mom >> 95 & 255,
                          mom >> 103 & 255, mom >> 111], [45, 1, 1, 136, 137, 1])

    def test_xorshift_known_values(self):
        stream = stimulus.carrier_stream(1, 0)
        self.assertEqual(stream.state, 0xDAA66D10)
        self.assertEqual([stream.next() for _ in range(3)], [0xF788B4D2, 0xC3420F3B, 0xD600E349])

    def test_channel_beat_is_column(self):
        channel = [[(16 * a + b, -(16 * a + b)) for b in range(4)] for a in range(4)]
        beats = stimulus.channel_beats(channel)
        self.assertEqual(model.unpack_vector(beats[2]), [(2, -2), (18, -18), (34, -34), (50, -50)])

    def test_zero_start_state(self):
        self.assertEqual(stimulus.Xorshift32(0).state, 1)


class Rotation(unittest.TestCase):
    def test_even_codes_exact(self):
        self.assertEqual(model.rot(3, -7, 0), (3, -7))
        self.assertEqual(model.rot(3, -7, 2), (7, 3))
        self.assertEqual(model.rot(3, -7, 4), (-3, 7))
        self.assertEqual(model.rot(3, -7, 6), (-7, -3))
        self.assertEqual(model.rot(3, -7, -2), (-7, -3))

    def test_odd_codes_round_down(self):
        self.assertEqual(model.rot(256, 0, 1), (181, 181))
        self.assertEqual(model.rot(256, 0, 3), (-181, 181))
        self.assertEqual(model.rot(256, 0, 5), (-181, -181))
        self.assertEqual(model.rot(256, 0, 7), (181, -181))
        self.assertEqual(model.rot(1, 0, 1), (0, 0))
        self.assertEqual(model.rot(-1, 0, 1), (-1, -1))

    def test_imaginary_part_is_turned_real_part(self):
        for x, y in ((3, -7), (1000, 999), (-1, 0), (-255, 77)):
            for k in range(8):
                self.assertEqual(model.rot(x, y, k)[1], model.rot(x, y, k - 2)[0])


class Covariance(unittest.TestCase):
    def test_terms_of_known_vector(self):
        y = [(1, 2), (3, -4), (0, 5), (-6, 0)]
        terms = model.outer_terms(y)
        self.assertEqual(terms[:4], [5, 25, 25, 36])
        self.assertEqual(terms[4:6], [1 * 3 + 2 * -4, 2 * 3 - 1 * -4])

    def test_sign_and_quarter_turn_symmetry(self):
        y = [(-2048, 17), (5, 2047), (-300, -301), (1000, -999)]
        negated = [(-i, -q) for i, q in y]
        turned = [(-q, i) for i, q in y]
        self.assertEqual(model.outer_terms(negated), model.outer_terms(y))
        self.assertEqual(model.outer_terms(turned), model.outer_terms(y))

    def test_overflow_bound(self):
        full = [(-2048, -2048)] * 4
        bursts = [[full] * 24 for _ in range(4)]
        fields = covariance_of(bursts)
        self.assertEqual(fields[0], 6291456)
        self.assertEqual(fields[4], 6291456)

        mixed = [(-2048, -2048), (2047, 2047), (-2048, -2048), (2047, 2047)]
        fields = covariance_of([[mixed] * 24 for _ in range(4)])
        self.assertEqual(fields[4], 4 * ((24 * -2 * 2048 * 2047) >> 7))
        for field in fields:
            self.assertTrue(model.fits_signed(field, 24))

    def test_overflow_is_caught(self):
        with self.assertRaises(AssertionError):
            model.cov_update([6291456] * 16, [1 << 29] * 16, 1)


class Projection(unittest.TestCase):
    def test_symmetric_channel_finds_every_index(self):
        stream = stimulus.Xorshift32(99)
        channel = identity_channel(512)
        for index in range(48):
            rank = model.hypothesis_rank(index)
            prg = dict(H=channel, rank=rank, modulation=0, index=index)
            bursts = draw_bursts(stream, prg, noiseless(rank, 0))
            winner = model.project(covariance_of(bursts), channel)
            self.assertEqual(winner["index"], index)
            self.assertEqual(winner["rank"], rank)

    def test_gram_is_exact(self):
        stream = stimulus.Xorshift32(5)
        prg = stimulus.draw_prg(stream, noiseless(1, 0))
        winner = model.project([0] * 16, prg["H"])
        for b in range(4):
            for c in range(b, 4):
                expected = (0, 0)
                for a in range(4):
                    expected = model.cadd(expected, model.cmul_conj(prg["H"][a][b],
                                                                    prg["H"][a][c]))
                self.assertEqual(winner["G"][b][c], expected)
        self.assertEqual(winner["P"][0][0], (0, 0))

    def test_rank2_direction_removes_layer2(self):
        stream = stimulus.Xorshift32(1234)
        for trial in range(20):
            channel = stimulus.draw_prg(stream, noiseless(2, 0))["H"]
            for index in range(32, 48):
                unscaled = model.unscaled_direction(channel, index)
                h2 = model.layer_channel(channel, model.layer_codes(index)[1])
                inner = (0, 0)
                for a in range(4):
                    inner = model.cadd(inner, model.cmul_conj(h2[a], unscaled[a]))
                self.assertEqual(inner, (0, 0))

    def test_direction_scaling(self):
        def length(values):
            return max((v if v >= 0 else -v - 1).bit_length() for v in values)

        stream = stimulus.Xorshift32(77)
        for trial in range(20):
            channel = stimulus.draw_prg(stream, noiseless(2, 0))["H"]
            for index in (0, 13, 33, 47):
                unscaled = [v for pair in model.unscaled_direction(channel, index) for v in pair]
                direction, dnorm2 = model.direction_for(channel, index)
                values = [v for pair in direction for v in pair]
                if length(unscaled) > 11:
                    self.assertEqual(length(values), 11)
                else:
                    self.assertEqual(values, unscaled)
                self.assertEqual(dnorm2, sum(v * v for v in values))
                self.assertLess(dnorm2, 1 << 26)


    def test_gain_normalization_on_correlated_channel(self):
        # Every column shares one strong pattern, so the raw captured power
        # favours the beams that the pattern favours.
        stream = stimulus.Xorshift32(31)
        found = 0
        found_raw = 0
        total = 0
        for trial in range(10):
            common = [(stream.rs(12) >> 2, stream.rs(12) >> 2) for a in range(4)]
            channel = [[None] * 4 for _ in range(4)]
            for a in range(4):
                for b in range(4):
                    channel[a][b] = (common[a][0] + (stream.rs(12) >> 4),
                                     common[a][1] + (stream.rs(12) >> 4))
            for index in range(0, 32, 3):
                prg = dict(H=channel, rank=1, modulation=0, index=index)
                bursts = draw_bursts(stream, prg, noiseless(1, 0))
                winner = model.project(covariance_of(bursts), channel)
                raw_best = max(range(32), key=lambda i: (winner["n"][i], -i))
                found += winner["best1"] == index
                found_raw += raw_best == index
                total += 1
        self.assertGreaterEqual(found, total - 2)
        self.assertLess(found_raw, total // 2)


class PairScores(unittest.TestCase):
    def random_matrix(self, stream, bits):
        matrix = [[None] * 4 for _ in range(4)]
        for b in range(4):
            matrix[b][b] = (abs(stream.rs(bits)), stream.rs(4))
            for c in range(b + 1, 4):
                matrix[b][c] = (stream.rs(bits), stream.rs(bits))
        return matrix

    def exact_form(self, matrix, left, right):
        total = 0
        for b in range(4):
            for c in range(4):
                if b == c:
                    entry = matrix[b][b][0]
                elif b < c:
                    entry = complex(*matrix[b][c])
                else:
                    entry = complex(*matrix[c][b]).conjugate()
                total += cmath.exp(-1j * cmath.pi / 4 * left[b]) * entry * cmath.exp(
                    1j * cmath.pi / 4 * right[c])
        return total

    def test_cross_form_identity(self):
        # Each odd rotation rounds its two parts down after a factor 181/256 in place of
        # 1/sqrt(2), so a term can be off by its size times 1.1e-4 plus 1.
        stream = stimulus.Xorshift32(606)
        for trial in range(20):
            matrix = self.random_matrix(stream, 30)
            largest = max(abs(v) for row in matrix for entry in row if entry for v in entry)
            for index in range(32, 48):
                first, second = model.layer_codes(index)
                re, im = model.cross_form(matrix, first)
                exact = self.exact_form(matrix, first, second)
                self.assertLess(abs(re - exact.real), 16 * (largest * 1.2e-4 + 1))
                self.assertLess(abs(im - exact.imag), 16 * (largest * 1.2e-4 + 1))
                if first[1] % 2 == 0:
                    self.assertEqual((re, im), (round(exact.real), round(exact.imag)))

    def test_pair_score_is_whitened_capture(self):
        stream = stimulus.Xorshift32(808)
        for trial in range(10):
            prg = stimulus.draw_prg(stream, dict(noiseless(2, 0), namp=2))
            bursts = draw_bursts(stream, prg, dict(noiseless(2, 0), namp=2))
            winner = model.project(covariance_of(bursts), prg["H"])
            for k, pair in enumerate(winner["pairs"]):
                first, second = model.layer_codes(32 + k)
                p2 = [[self.exact_form(winner["P"], x, y) for y in (first, second)]
                      for x in (first, second)]
                g2 = [[self.exact_form(winner["G"], x, y) for y in (first, second)]
                      for x in (first, second)]
                det = (g2[0][0] * g2[1][1] - g2[0][1] * g2[1][0]).real
                trace = (g2[1][1] * p2[0][0] + g2[0][0] * p2[1][1] - g2[0][1] * p2[1][0]
                         - g2[1][0] * p2[0][1]).real / det
                score = pair["u"] / pair["v"] * 2.0 ** (pair["p_shift"] - pair["g_shift"])
                self.assertLess(abs(score / trace - 1), 0.01)
            self.assertEqual(winner["best2"], prg["index"])
            self.assertEqual(winner["index"], prg["index"])

    def test_rank1_with_unequal_beam_gains(self):
        # Random channels give beam gains that differ by several times, so the best rank-2
        # pair holds the interferer's beam and a weak one. The rule of sum n over sum g
        # called about 30% of such PRGs rank 2.
        stream = stimulus.Xorshift32(4242)
        config = dict(noiseless(1, 0), namp=2)
        spread = []
        old_rank2 = 0
        for trial in range(30):
            prg = stimulus.draw_prg(stream, config)
            bursts = draw_bursts(stream, prg, config)
            winner = model.project(covariance_of(bursts), prg["H"])
            self.assertEqual(winner["index"], prg["index"])
            gains = winner["g"]
            spread.append(max(gains) / max(min(gains), 1))

            sums = []
            for index in range(32, 48):
                codes = model.layer_codes(index)
                n_sum = sum(model.quadratic_form(winner["P"], c) for c in codes)
                g_sum = sum(model.quadratic_form(winner["G"], c) for c in codes)
                sums.append((model.cut_mantissa(max(n_sum, 0), 12),
                             model.cut_mantissa(max(g_sum, 1), 12)))
            best = 0
            for k in range(1, 16):
                if model.better(sums[k], sums[best]):
                    best = k
            n1 = model.cut_mantissa(max(winner["n"][winner["best1"]], 0), 12)
            g1 = model.cut_mantissa(max(winner["g"][winner["best1"]], 1), 12)
            old_rank2 += 16 * sums[best][0] * g1 > 12 * n1 * sums[best][1]
        self.assertGreater(sorted(spread)[len(spread) // 2], 4)
        self.assertGreaterEqual(old_rank2, 5)


class RankRule(unittest.TestCase):
    def test_compares_read_values(self):
        # The mantissas alone pass the ratio test, their values do not.
        u_cut, v_cut, d_cut = 2912 << 35, 2750 << 31, 2808 << 32
        self.assertGreater(1024 * 2808 * 2750, 8 * 2912 * 2912)
        ratio_test, _ = model.rank_tests(u_cut, v_cut, d_cut, 0, 8)
        self.assertFalse(ratio_test)

    def test_equality_gives_rank1(self):
        # 1024 * 1024 * 8 = 8 * 1024^2 exactly
        self.assertEqual(model.rank_tests(1024, 8, 1024, 0, 8)[0], False)
        self.assertEqual(model.rank_tests(1024, 8, 1024, 0, 7)[0], True)
        # a = 2^18 and b = 1.25 a give (2a - b)(b - a) = 12 * 2^30, so d' v' = 12 ties
        self.assertEqual(model.rank_tests(8, 4, 3, 81920, 8), (True, False))
        self.assertEqual(model.rank_tests(8, 4, 4, 81920, 8), (True, True))
        # 3a = 2b exactly
        self.assertEqual(model.rank_tests(8, 4, 100, 98304, 8)[1], False)
        self.assertEqual(model.rank_tests(8, 4, 100, 98303, 8)[1], True)
        self.assertEqual(model.rank_tests(0, 4, 100, 0, 8)[1], False)

    def test_noise_test_is_smaller_eigenvalue_against_noise(self):
        # With A taken as b / (v' * 2^15), the squared-out compares must agree with
        # lmin > A - S.
        stream = stimulus.Xorshift32(2718)
        checked = 0
        passed = 0
        for trial in range(2000):
            u_cut = model.cut_mantissa(1 + stream.rnd(1 << 20), 12)
            v_cut = model.cut_mantissa(1 + stream.rnd(1 << 16), 12)
            d_cut = model.cut_mantissa(stream.rnd(1 + u_cut * u_cut // (4 * v_cut)), 12)
            trace_cut = model.cut_mantissa(stream.rnd(1 + 3 * (u_cut << 15) // v_cut), 12)
            pair_sum = u_cut / v_cut
            product = d_cut / v_cut
            total = model.cut_mantissa(trace_cut * v_cut, 12) / v_cut / 2.0 ** 15
            smaller = (pair_sum - math.sqrt(max(pair_sum ** 2 - 4 * product, 0))) / 2
            margin = smaller - (total - pair_sum)
            if abs(margin) < 1e-9 * pair_sum:
                continue
            _, noise_test = model.rank_tests(u_cut, v_cut, d_cut, trace_cut, 8)
            self.assertEqual(noise_test, margin > 0)
            checked += 1
            passed += noise_test
        self.assertGreater(checked, 1900)
        self.assertGreater(passed, checked // 4)
        self.assertLess(passed, 3 * checked // 4)

    def sweep(self, indices, yshift, namp, seed):
        stream = stimulus.Xorshift32(seed)
        rank = model.hypothesis_rank(indices[0])
        config = dict(noiseless(rank, 0), yshift=yshift, namp=namp)
        winners = []
        for index in indices:
            prg = dict(stimulus.draw_prg(stream, config), index=index)
            bursts = draw_bursts(stream, prg, config)
            winners.append((prg["index"], model.project(covariance_of(bursts), prg["H"])))
        return winners

    def test_rank1_near_noise_on_every_beam(self):
        # At yshift 12 and namp 16 (about 10 dB per antenna) the smaller eigenvalue of the
        # pair holding the beam is the noise, which passes the ratio test alone.
        winners = self.sweep(range(32), 12, 16, 3141)
        self.assertEqual(len(winners), 32)
        rank2 = sum(winner["rank"] == 2 for _, winner in winners)
        ratio_only = sum(winner["ratio_test"] for _, winner in winners)
        found = sum(winner["index"] == index for index, winner in winners)
        self.assertLessEqual(rank2, 2)
        self.assertGreaterEqual(ratio_only, 20)
        self.assertGreaterEqual(found, 30)

    def test_rank1_channel_guards(self):
        # A line-of-sight H has 11 null beams and no pair of full rank. With the guards every
        # winner is rank 1 and its direction holds the interferer.
        stream = stimulus.Xorshift32(6161)
        config = dict(noiseless(1, 0), namp=2, channel=stimulus.CHANNEL_RANK1)
        reached = 0
        for trial in range(24):
            prg = stimulus.draw_prg(stream, config)
            bursts = draw_bursts(stream, prg, config)
            winner = model.project(covariance_of(bursts), prg["H"])
            self.assertEqual(winner["beam_kept"].count(False), 11)
            self.assertFalse(any(pair["kept"] for pair in winner["pairs"]))
            self.assertEqual(winner["rank"], 1)
            layer = received_layers(prg)[0]
            power = sum(abs(x) ** 2 for x in layer)
            if power < 1e-3 * sum(abs(complex(*h)) ** 2 for row in prg["H"] for h in row):
                continue
            reached += 1
            direction = [complex(*d) for d in winner["d"]]
            captured = abs(sum(d.conjugate() * x for d, x in zip(direction, layer))) ** 2
            self.assertGreater(captured, 0.9 * sum(abs(d) ** 2 for d in direction) * power)
        self.assertGreaterEqual(reached, 12)

    def test_guards_on_random_channels(self):
        stream = stimulus.Xorshift32(555)
        for trial in range(200):
            prg = stimulus.draw_prg(stream, noiseless(0, 0))
            winner = model.project([0] * 16, prg["H"])
            self.assertTrue(all(winner["beam_kept"]))
            self.assertTrue(all(pair["kept"] for pair in winner["pairs"]))

    def test_guard_limits(self):
        # A beam needs a longer gain than L(tr G) - 8, and a pair L(v) > L(g1) + L(g2) - 8 and
        # L(v) + 2 sG > max(L(tr G) - 10, 3) + L(g) of its larger layer gain.
        self.assertTrue(model.beam_guard(1 << 12, (1 << 20) - 1))
        self.assertFalse(model.beam_guard((1 << 12) - 1, (1 << 20) - 1))
        self.assertFalse(model.beam_guard(-5, 1 << 8))
        self.assertTrue(model.beam_guard(-5, (1 << 8) - 1))
        terms = dict(v=1 << 16, g_shift=0, g_terms=[1 << 11, 1 << 11, 0, 0])
        self.assertTrue(model.pair_guard(terms, 1 << 12, 1 << 11))
        terms["v"] = (1 << 16) - 1
        self.assertFalse(model.pair_guard(terms, 1 << 12, 1 << 11))
        terms["v"] = -3
        self.assertFalse(model.pair_guard(terms, 1 << 12, 1 << 11))

        # 21-bit tr G, sG of 9 and a 21-bit layer gain: kept from L(v) = 15
        terms = dict(v=1 << 14, g_shift=9, g_terms=[1 << 11, 100, 0, 0])
        self.assertTrue(model.pair_guard(terms, (1 << 21) - 1, 1 << 20))
        self.assertFalse(model.pair_guard(dict(terms, v=(1 << 14) - 1), (1 << 21) - 1, 1 << 20))
        self.assertFalse(model.pair_guard(terms, 1 << 21, 1 << 20))
        self.assertFalse(model.pair_guard(terms, (1 << 21) - 1, 1 << 21))

        # the floor: below a 14-bit tr G, v needs L(v) + 2 sG > 3 + L(g)
        terms = dict(v=1 << 12, g_shift=0, g_terms=[1 << 8, 1 << 8, 0, 0])
        for trace in (0, 1 << 10, (1 << 13) - 1):
            self.assertTrue(model.pair_guard(terms, trace, 1 << 8))
            self.assertFalse(model.pair_guard(dict(terms, v=(1 << 12) - 1), trace, 1 << 8))
        self.assertFalse(model.pair_guard(terms, 1 << 13, 1 << 8))

    def test_rank2_near_noise_keeps_rank(self):
        winners = self.sweep(range(32, 48), 12, 16, 1618)
        self.assertEqual(len(winners), 16)
        self.assertGreaterEqual(sum(winner["index"] == index for index, winner in winners), 15)


class Moments(unittest.TestCase):
    def test_cut(self):
        direction = [(1, 0), (0, 0), (0, 0), (0, 0)]
        (m2, e2), (m4, e4) = model.moment_terms(direction, [(3, 4), (9, 9), (9, 9), (9, 9)])
        self.assertEqual((m2, e2, m4, e4), (25, 0, 0, 16))
        direction = [(2047, 0), (0, 0), (0, 0), (0, 0)]
        (m2, e2), (m4, e4) = model.moment_terms(direction, [(2047, 0)] + [(0, 0)] * 3)
        p2 = 2047 ** 4
        e_expected = p2.bit_length() - 16
        self.assertEqual((m2, e2), (p2 >> e_expected, e_expected))
        self.assertEqual((m4, e4), ((m2 * m2) >> 16, 2 * e_expected + 16))

    def test_power_ignores_direction_length(self):
        stream = stimulus.Xorshift32(8)
        prg = stimulus.draw_prg(stream, noiseless(1, 1))
        bursts = draw_bursts(stream, prg, noiseless(1, 1))
        direction, _ = model.direction_for(prg["H"], prg["index"])
        powers = []
        for shift in (0, 2):
            scaled = [(i >> shift, q >> shift) for i, q in direction]
            m2 = (0, 0)
            for burst in bursts[4:]:
                for y in burst:
                    m2 = model.acc_add(m2, model.moment_terms(scaled, y)[0])
            dnorm2 = sum(i * i + q * q for i, q in scaled)
            code = model.power_code(m2[0], m2[1], dnorm2, 240)
            powers.append((1 + (code & 1023) / 1024) * 2.0 ** ((code >> 10) - 32))
        self.assertLess(abs(powers[1] / powers[0] - 1), 0.02)

    def test_accumulator(self):
        self.assertEqual(model.acc_add((0, 0), (65535, 0)), (65535, 0))
        self.assertEqual(model.acc_add(((1 << 24) - 1, 0), (1, 0)), (1 << 23, 1))
        self.assertEqual(model.acc_add((100, 5), (64, 3)), (116, 5))
        self.assertEqual(model.acc_add((100, 3), (64, 5)), (89, 5))
        self.assertEqual(model.acc_add((0, 0), (40000, 30)), (40000, 30))


class Classifier(unittest.TestCase):
    thresholds = model.DEFAULT_KAPPA_THRESHOLDS

    def test_power_code(self):
        self.assertEqual(model.power_code(240, 0, 1, 240), 32 << 10)
        self.assertEqual(model.power_code(360, 0, 1, 240), (32 << 10) | 512)
        self.assertEqual(model.power_code(240, 10, 1, 240), 42 << 10)
        self.assertEqual(model.power_code(1, 0, 1 << 25, 240), 1 << 10)
        self.assertEqual(model.power_code((1 << 24) - 1, 63, 1, 120), (63 << 10) | 1023)
        self.assertEqual(model.power_code(0, 0, 5, 240), 0)
        self.assertEqual(model.power_code(5, 0, 0, 240), 0)

    def test_kappa_and_class(self):
        # One term of m2 = 2^15 at N = 1 has kappa exactly 1.0 (Q2.14 16384).
        result = model.classify(1 << 15, 0, 1 << 14, 16, 1, 1, self.thresholds)
        self.assertEqual(result["kq"], 16384)
        self.assertEqual(result["cls"], model.CLASS_QPSK)
        self.assertEqual(result["k7"], 32)

        t1 = self.thresholds[0]
        self.assertEqual(model.classify(1 << 15, 0, t1, 16, 1, 1, self.thresholds)["cls"],
                         model.CLASS_16QAM)
        self.assertEqual(model.classify(1 << 15, 0, t1 - 1, 16, 1, 1, self.thresholds)["cls"],
                         model.CLASS_QPSK)
        saturated = model.classify(1, 0, 1 << 23, 20, 1, 240, self.thresholds)
        self.assertEqual((saturated["kq"], saturated["k7"], saturated["cls"]), (65535, 127, 0))
        zero = model.classify(0, 0, 5, 20, 9, 240, self.thresholds, index=40, rank=2)
        self.assertEqual((zero["kq"], zero["cls"], zero["power"]), (0, 0, 0))
        self.assertEqual(zero["word"], (1 << 33) | (1 << 29) | (40 << 23))

    def test_word_layout(self):
        word = model.result_word(3, 2, 45, 0xABCD, 0x55)
        self.assertEqual(model.decode_word(word),
                         dict(valid=1, cls=3, rank=2, index=45, power=0xABCD, k7=0x55))


class Chain(unittest.TestCase):
    def run_noiseless(self, rank, modulation, seed, half_last=0):
        cfg = dict(noiseless(rank, modulation), prg_count=6, half_last=half_last)
        slot = stimulus.draw_slot(stimulus.carrier_stream(seed, 0), cfg)
        words, details = model.carrier_slot(slot["symbols"], slot["channels"], 6, half_last,
                                            detail=True)
        return slot["prgs"], details

    def test_qpsk_kappa_near_one(self):
        for rank in (1, 2):
            for half_last in (0, 1):
                prgs, details = self.run_noiseless(rank, 0, 11 + rank, half_last)
                checked = 0
                for prg, item in zip(prgs, details):
                    # Without noise any direction sees a rank-1 interferer's kappa, but a
                    # rank-2 one only along the right pair.
                    if rank == 1 or item["winner"]["index"] == prg["index"]:
                        self.assertGreater(item["result"]["kq"], 16384 * 0.99)
                        self.assertLess(item["result"]["kq"], 16384 * 1.01)
                        self.assertEqual(item["result"]["cls"], model.CLASS_QPSK)
                        checked += 1
                self.assertGreaterEqual(checked, 2)
                self.assertEqual(details[-1]["count"], 120 if half_last else 240)

    def test_rank2_without_projection_reads_high(self):
        # Measured along h1 alone the second layer leaks into z.
        stream = stimulus.Xorshift32(4321)
        kappa_projected = []
        kappa_h1 = []
        for trial in range(10):
            prg = stimulus.draw_prg(stream, noiseless(2, 0))
            bursts = draw_bursts(stream, prg, noiseless(2, 0))
            h1 = model.layer_channel(prg["H"], model.layer_codes(prg["index"])[0])
            projected, _ = model.direction_for(prg["H"], prg["index"])
            for direction, out in ((projected, kappa_projected), (h1, kappa_h1)):
                m2 = (0, 0)
                m4 = (0, 0)
                for burst in bursts[4:]:
                    for y in burst:
                        term2, term4 = model.moment_terms(direction, y)
                        m2 = model.acc_add(m2, term2)
                        m4 = model.acc_add(m4, term4)
                out.append(model.kappa_q14(m2[0], m2[1], m4[0], m4[1], 240) / 16384)
        self.assertLess(max(kappa_projected), 1.01)
        self.assertGreater(sum(kappa_h1) / len(kappa_h1), 1.1)

    def test_block_banks(self):
        block = model.BlockModel()
        self.assertEqual(block.lookup(1, 0), 0)
        block.complete_slot(1, [11, 12, 13])
        self.assertEqual([block.lookup(1, p) for p in range(4)], [11, 12, 13, 0])
        self.assertEqual(block.lookup(0, 0), 0)
        block.complete_slot(1, [21])
        self.assertEqual([block.lookup(1, p) for p in range(3)], [21, 0, 0])
        block.disable(1)
        self.assertEqual(block.lookup(1, 0), 0)


class Cases(unittest.TestCase):
    def test_cases_are_current(self):
        for name in QUICK_CASES:
            case = make_cases.CASES[name]
            expected = []
            words_by_carrier = []
            for index, cfg in enumerate(case["carriers"]):
                if cfg["enabled"] and cfg["prg_count"] > 0:
                    words_by_carrier.append(make_cases.carrier_words(
                        (case["seed"], case["slots"], index, cfg,
                         case.get("rank2", make_cases.DEFAULT_RANK2_THRESHOLD))))
            for slot in range(case["slots"]):
                for words in words_by_carrier:
                    expected += words[slot]
            with open(os.path.join(CASE_DIR, name + ".hex")) as hex_file:
                stored = [int(line, 16) for line in hex_file if not line.startswith("//")]
            self.assertEqual(stored, expected, name)
            with open(os.path.join(CASE_DIR, name + ".cfg")) as cfg_file:
                stored = [int(line, 16) for line in cfg_file if not line.startswith("//")]
            self.assertEqual(stored, make_cases.config_lines(case), name)

    def test_tiny_channel_corners(self):
        # The case exists for an exact power quotient and a tie of rank-1 scores, so the
        # generator must still produce both.
        cfg = make_cases.CASES["tiny_channel"]["carriers"][0]
        seed = make_cases.CASES["tiny_channel"]["seed"]
        slot = stimulus.draw_slot(stimulus.carrier_stream(seed, 0), cfg)
        _, details = model.carrier_slot(slot["symbols"], slot["channels"], cfg["prg_count"], 0,
                                        detail=True)

        a2, e2 = details[1]["m2"]
        num = a2 << e2
        den = details[1]["count"] * details[1]["winner"]["dnorm2"]
        t = model.floor_log2_ratio(num, den)
        self.assertGreater(t, 0)
        self.assertEqual((num * 1024) % (den << t), 0)

        winner = details[0]["winner"]
        cut = [(model.cut_mantissa(max(n, 0), 12), model.cut_mantissa(max(g, 1), 12))
               for n, g in zip(winner["n"], winner["g"])]
        self.assertEqual(cut[6], cut[15])
        self.assertEqual(winner["best1"], 6)
        self.assertEqual(winner["index"], 6)

    def test_tiny_layers_tie(self):
        # Carrier 0's PRG 4 must keep its tie between the two layers of one pair.
        case = make_cases.CASES["tiny_layers"]
        cfg = case["carriers"][0]
        slot = stimulus.draw_slot(stimulus.carrier_stream(case["seed"], 0), cfg)
        _, details = model.carrier_slot(slot["symbols"], slot["channels"], cfg["prg_count"], 0,
                                        detail=True)
        winner = details[4]["winner"]
        cut = [(model.cut_mantissa(max(n, 0), 12), model.cut_mantissa(max(g, 1), 12))
               for n, g in zip(winner["n"], winner["g"])]
        self.assertEqual(cut[6], cut[20])
        self.assertNotEqual(cut[6][0], 0)
        self.assertEqual(winner["best1"], 6)
        self.assertEqual(winner["index"], 6)

    def case_details(self, name):
        cfg = make_cases.CASES[name]["carriers"][0]
        seed = make_cases.CASES[name]["seed"]
        slot = stimulus.draw_slot(stimulus.carrier_stream(seed, 0), cfg)
        _, details = model.carrier_slot(slot["symbols"], slot["channels"], cfg["prg_count"], 0,
                                        detail=True)
        return details

    def test_tiny_ranks_exact(self):
        # Every n and g fits the 12-bit cut and no pair term is shifted, so no rounding step is
        # hidden by a cut, some g is clamped to 1, and both ranks win.
        details = self.case_details("tiny_ranks")
        for item in details:
            for value in item["winner"]["n"] + item["winner"]["g"]:
                self.assertLess(abs(value), 1 << 12)
            for pair in item["winner"]["pairs"]:
                self.assertEqual((pair["p_shift"], pair["g_shift"]), (0, 0))
        self.assertTrue(any(min(item["winner"]["g"]) < 1 for item in details))
        self.assertEqual({item["winner"]["rank"] for item in details}, {1, 2})

    def test_faint_residual_traces(self):
        # Diagonal fields stay 0, and in at least two PRGs the first two diagonal entries of
        # P have opposite signs and a negative sum while the scores still pick a winner other
        # than hypothesis 0, which wins when every n is clamped to 0.
        details = self.case_details("faint_residual")
        crossing = 0
        for item in details:
            self.assertEqual(item["fields"][:4], [0, 0, 0, 0])
            first, second = item["winner"]["P"][0][0][0], item["winner"]["P"][1][1][0]
            if (first < 0) != (second < 0) and first + second < 0 and item["winner"]["index"] != 0:
                crossing += 1
        self.assertGreaterEqual(crossing, 2)

    def test_long_carry(self):
        # One add of PRG 0's M2 sum must carry out of bits 0 to 4 through every bit from 5 to
        # 20 of the aligned operands.
        case = make_cases.CASES["long_carry"]
        cfg = case["carriers"][0]
        slot = stimulus.draw_slot(stimulus.carrier_stream(case["seed"], 0), cfg)
        _, details = model.carrier_slot(slot["symbols"], slot["channels"], cfg["prg_count"], 0,
                                        detail=True)
        direction = details[0]["winner"]["d"]
        accumulator = (0, 0)
        chains = 0
        for symbol in range(4, model.NUM_SYMBOLS):
            for y in slot["symbols"][symbol][:model.VECTORS_PER_PRG]:
                term = model.moment_terms(direction, y)[0]
                mantissa, exponent = accumulator
                if exponent >= term[1]:
                    left, right = mantissa, term[0] >> (exponent - term[1])
                else:
                    left, right = mantissa >> (term[1] - exponent), term[0]
                if ((left ^ right) >> 5) & 0xFFFF == 0xFFFF and (left & 31) + (right & 31) >= 32:
                    chains += 1
                accumulator = model.acc_add(accumulator, term)
        self.assertGreaterEqual(chains, 1)

    def test_weak_pair_layers(self):
        # PRG 0 must stay rank 1 with hypothesis 21 best, and hypothesis 7, the other layer of
        # its pair, must score less than 0.5% below it.
        details = self.case_details("weak_pair")
        winner = details[0]["winner"]
        cut = [(model.cut_mantissa(max(n, 0), 12), model.cut_mantissa(max(g, 1), 12))
               for n, g in zip(winner["n"], winner["g"])]
        self.assertEqual(winner["index"], 21)
        self.assertTrue(winner["ratio_test"] and not winner["noise_test"])
        best = cut[21][0] * cut[7][1]
        partner = cut[7][0] * cut[21][1]
        self.assertLess(partner, best)
        self.assertGreater(1000 * partner, 995 * best)

    def test_noise_tie_margin(self):
        # PRG 0 must win at rank 2 through the noise test's product compare. In the units of
        # that compare, where y is 32 times the product of q normalized and a' - q, x must
        # exceed y by at most 256, and bits 1 and 2 of the product must be set.
        winner = self.case_details("noise_tie")[0]["winner"]
        self.assertEqual(winner["rank"], 2)
        self.assertTrue(winner["ratio_test"] and winner["noise_test"])
        u_cut, v_cut = winner["pair_cut"][winner["best2"] - 32]
        inside = u_cut << 15
        total = model.cut_mantissa(winner["trace_cut"] * v_cut, 12)
        self.assertTrue(inside <= total and 2 * total < 3 * inside)
        exponent = inside.bit_length() - 12
        a_mantissa = inside >> exponent
        q = (total - inside) >> exponent
        self.assertEqual((total - inside) % (1 << exponent), 0)
        shift = 12 - q.bit_length()
        product = (q << shift) * (a_mantissa - q)
        self.assertEqual(product % 8, 6)
        margin = (winner["d_cut"] * v_cut << 30) - (2 * inside - total) * (total - inside)
        scale = 1 << (2 * exponent - shift - 5)
        self.assertEqual(margin % scale, 0)
        self.assertTrue(0 < margin // scale <= 256)

    def test_near_noise_branches(self):
        # The noise test must overrule the ratio test in many PRGs, and the two compares must
        # each decide: 3a <= 2b, b < a, and the product compare both ways.
        case = make_cases.CASES["near_noise"]
        overruled = 0
        branches = set()
        for index, cfg in enumerate(case["carriers"]):
            slot = stimulus.draw_slot(stimulus.carrier_stream(case["seed"], index), cfg)
            _, details = model.carrier_slot(slot["symbols"], slot["channels"],
                                            cfg["prg_count"], 0, detail=True)
            for item in details:
                winner = item["winner"]
                u_cut, v_cut = winner["pair_cut"][winner["best2"] - 32]
                inside = u_cut << 15
                total = model.cut_mantissa(winner["trace_cut"] * v_cut, 12)
                overruled += winner["ratio_test"] and not winner["noise_test"]
                if 3 * inside <= 2 * total:
                    branches.add("outside")
                elif total < inside:
                    branches.add("inside")
                else:
                    branches.add("product %s" % winner["noise_test"])
        self.assertGreaterEqual(overruled, 10)
        self.assertEqual(branches, {"outside", "inside", "product True", "product False"})

    def test_guard_edges_move_with_limits(self):
        # Every limit of the guards moved by one bit either way must change a word of the case.
        case = make_cases.CASES["guard_edges"]
        jobs = [(case["seed"], 1, index, cfg) for index, cfg in enumerate(case["carriers"])]
        expected = [make_cases.carrier_words(job) for job in jobs]
        names = ("BEAM_GUARD", "PAIR_GUARD", "TRACE_GUARD", "FLOOR_GUARD")
        saved = {name: getattr(model, name) for name in names}
        try:
            for name in names:
                for step in (-1, 1):
                    setattr(model, name, saved[name] + step)
                    moved = [make_cases.carrier_words(job) for job in jobs]
                    setattr(model, name, saved[name])
                    self.assertNotEqual(moved, expected, (name, step))
        finally:
            for name, value in saved.items():
                setattr(model, name, value)


# Classification study

def study(job):
    rank, modulation, namp, yshift, seed = job
    prg_count = 20
    cfg = dict(prg_count=prg_count, half_last=0, rank=rank, modulation=modulation,
               hshift=1, yshift=yshift, namp=namp)
    stream = stimulus.carrier_stream(seed, 0)
    classes = [0] * 5
    rank2 = 0
    wrong_pair = 0
    for _ in range(10):
        slot = stimulus.draw_slot(stream, cfg)
        _, details = model.carrier_slot(slot["symbols"], slot["channels"], prg_count, 0,
                                        detail=True)
        for prg, item in zip(slot["prgs"], details):
            classes[item["result"]["cls"]] += 1
            rank2 += item["winner"]["rank"] == 2
            wrong_pair += rank == 2 and item["winner"]["best2"] != prg["index"]
    return job, classes, rank2, wrong_pair


def confusion(jobs, levels):
    # Every level reuses the same seeds, so the draws differ only in the interferer's scale.
    names = ["QPSK", "16QAM", "64QAM", "256QAM"]
    runs = []
    for namp in (2, 16):
        for yshift in levels:
            for rank in (1, 2):
                for modulation in range(4):
                    runs.append((rank, modulation, namp, yshift, 1000 + 8 * rank + modulation))
    with Pool(jobs) as pool:
        results = pool.map(study, runs)
    print("namp yshift rank sent     noise  QPSK 16QAM 64QAM 256QAM  rank2  pair  right")
    totals = {}
    for (rank, modulation, namp, yshift, _), classes, rank2, wrong_pair in results:
        right = classes[modulation + 1]
        count = sum(classes)
        print("%4d %6d %4d %-7s %6d %5d %5d %5d %6d %6d %5d %5.0f%%" % (
            namp, yshift, rank, names[modulation], classes[0], classes[1], classes[2],
            classes[3], classes[4], rank2, wrong_pair, 100.0 * right / count))
        total = totals.setdefault((namp, yshift), [0, 0, 0, 0, 0])
        if rank == 1:
            total[0] += count
            total[1] += rank2
        else:
            total[2] += count
            total[3] += count - rank2
            total[4] += wrong_pair
    print()
    print("namp yshift  rank 1 as 2  rank 2 as 1  wrong pair")
    for (namp, yshift), total in sorted(totals.items()):
        print("%4d %6d  %10.1f%%  %10.1f%%  %9.1f%%" % (
            namp, yshift, 100.0 * total[1] / total[0], 100.0 * total[3] / total[2],
            100.0 * total[4] / total[2]))


# Rank-1 channel study

def received_layers(prg):
    """Exact antenna response of each layer of the sent hypothesis."""
    layers = []
    for codes in model.layer_codes(prg["index"]):
        layer = []
        for a in range(4):
            total = 0
            for b in range(4):
                total += complex(*prg["H"][a][b]) * cmath.exp(1j * math.pi * codes[b] / 4)
            layer.append(total)
        layers.append(layer)
    return layers


def channel_study(job):
    rank, namp, yshift, seed = job
    cfg = dict(rank=rank, modulation=stimulus.MODULATION_RANDOM, hshift=1, yshift=yshift,
               namp=namp, channel=stimulus.CHANNEL_RANK1)
    stream = stimulus.Xorshift32(seed)
    reached = rank2 = lost = 0
    signal = 0.0
    for _ in range(200):
        prg = stimulus.draw_prg(stream, cfg)
        bursts = draw_bursts(stream, prg, cfg)
        winner = model.project(covariance_of(bursts), prg["H"])
        layers = received_layers(prg)
        power = sum(abs(x) ** 2 for layer in layers for x in layer)
        gain = sum(abs(complex(*h)) ** 2 for row in prg["H"] for h in row)
        # a sent beam on a null of the channel never reaches the antennas
        if power < 1e-3 * gain:
            continue
        reached += 1
        direction = [complex(*d) for d in winner["d"]]
        length = sum(abs(d) ** 2 for d in direction)
        captured = sum(abs(sum(d.conjugate() * x for d, x in zip(direction, layer))) ** 2
                       for layer in layers)
        rank2 += winner["rank"] == 2
        lost += length == 0 or captured < 0.5 * length * power
        received = sum(i * i + q * q for burst in bursts for y in burst for i, q in y)
        signal += received / (4 * sum(len(burst) for burst in bursts))
    return job, reached, rank2, lost, signal / max(reached, 1)


def rank1_channels(jobs):
    runs = []
    for namp, yshift in ((2, 9), (2, 10), (16, 9), (16, 11)):
        for rank in (1, 2):
            runs.append((rank, namp, yshift, 2000 + 8 * rank + yshift))
    with Pool(jobs) as pool:
        results = pool.map(channel_study, runs)
    print("namp yshift rank  INR (dB)  reached  rank 2  direction lost")
    for (rank, namp, yshift, _), reached, rank2, lost, signal in results:
        noise = 2 * namp * (namp + 1) / 3
        print("%4d %6d %4d %9.0f %8d %7d %15d" % (namp, yshift, rank,
                                                  10 * math.log10(signal / noise - 1),
                                                  reached, rank2, lost))


# Guard studies
# Each study runs the same draws under four rules: no guards, the limit on v against
# g1 g2 alone, that and the limit against tr(G), and the model's own.

GUARD_RULES = [
    ("none", dict(BEAM_GUARD=64, PAIR_GUARD=64, TRACE_GUARD=64, FLOOR_GUARD=-64)),
    ("g1 g2 only", dict(BEAM_GUARD=8, PAIR_GUARD=8, TRACE_GUARD=64, FLOOR_GUARD=-64)),
    ("tr G", dict(BEAM_GUARD=8, PAIR_GUARD=8, TRACE_GUARD=10, FLOOR_GUARD=-64)),
    ("model", dict(BEAM_GUARD=model.BEAM_GUARD, PAIR_GUARD=model.PAIR_GUARD,
                   TRACE_GUARD=model.TRACE_GUARD, FLOOR_GUARD=model.FLOOR_GUARD)),
]


def project_under(rules, fields, channel):
    saved = {name: getattr(model, name) for name in rules}
    try:
        for name, value in rules.items():
            setattr(model, name, value)
        return model.project(fields, channel)
    finally:
        for name, value in saved.items():
            setattr(model, name, value)


def direction_lost(winner, layers):
    direction = [complex(*d) for d in winner["d"]]
    length = sum(abs(d) ** 2 for d in direction)
    power = sum(abs(x) ** 2 for layer in layers for x in layer)
    captured = sum(abs(sum(d.conjugate() * x for d, x in zip(direction, layer))) ** 2
                   for layer in layers)
    return length == 0 or captured < 0.5 * length * power


def between_beams_channel(rng, dual_polarized):
    # H = h a^T rounded, with |h| from 0.3 to 1 of a scale and the port phases a off
    # the codebook's grid
    scale = rng.choice((300, 1000, 1400))
    response = [cmath.rect(scale * rng.uniform(0.3, 1), rng.uniform(0, 2 * math.pi))
                for _ in range(4)]
    if dual_polarized:
        tilt = rng.uniform(0, 2 * math.pi)
        polarization = rng.uniform(0, 2 * math.pi)
        phases = [0, tilt, polarization, polarization + tilt]
    else:
        phases = [0] + [rng.uniform(0, 2 * math.pi) for _ in range(3)]
    channel = []
    for a in range(4):
        row = []
        for b in range(4):
            value = response[a] * cmath.exp(1j * phases[b])
            row.append((round(value.real), round(value.imag)))
        channel.append(row)
    return channel


def received_bursts(rng, channel, index, amplitude, noise):
    bursts = []
    for _ in range(4):
        burst = []
        for _ in range(24):
            ports = [(0, 0)] * 4
            for codes in model.layer_codes(index):
                symbol = (rng.choice((-amplitude, amplitude)), rng.choice((-amplitude, amplitude)))
                for b in range(4):
                    ports[b] = model.cadd(ports[b], model.rot(symbol[0], symbol[1], codes[b]))
            vector = []
            for a in range(4):
                total = (0, 0)
                for b in range(4):
                    total = model.cadd(total, model.cmul(channel[a][b], ports[b]))
                re = (total[0] >> 11) + rng.randint(-noise, noise)
                im = (total[1] >> 11) + rng.randint(-noise, noise)
                vector.append((stimulus.saturate12(re), stimulus.saturate12(im)))
            burst.append(vector)
        bursts.append(burst)
    return bursts


def between_beams_study(job):
    dual_polarized, seed, count = job
    rng = random.Random(seed)
    reached = 0
    counts = [[0, 0] for _ in GUARD_RULES]
    for _ in range(count):
        channel = between_beams_channel(rng, dual_polarized)
        index = rng.randrange(32)
        bursts = received_bursts(rng, channel, index, rng.choice((64, 512)),
                                 rng.choice((0, 2, 8)))
        layers = received_layers(dict(H=channel, index=index))
        power = sum(abs(x) ** 2 for x in layers[0])
        if power < 1e-2 * sum(abs(complex(*h)) ** 2 for row in channel for h in row):
            continue
        reached += 1
        fields = covariance_of(bursts)
        for k, (_, rules) in enumerate(GUARD_RULES):
            winner = project_under(rules, fields, channel)
            counts[k][0] += winner["rank"] == 2
            counts[k][1] += direction_lost(winner, layers)
    return job, reached, counts


def between_beams(jobs, count):
    runs = [(dual, 3000 + 100 * dual + part, count // 4)
            for dual in (True, False) for part in range(4)]
    with Pool(jobs) as pool:
        results = pool.map(between_beams_study, runs)
    print("port phases       PRGs  " + "  ".join("%-18s" % name for name, _ in GUARD_RULES))
    for dual in (True, False):
        reached = 0
        counts = [[0, 0] for _ in GUARD_RULES]
        for (job_dual, _, _), part_reached, part_counts in results:
            if job_dual != dual:
                continue
            reached += part_reached
            for total, part in zip(counts, part_counts):
                total[0] += part[0]
                total[1] += part[1]
        print("%-15s %6d  " % ("dual-polarized" if dual else "four free", reached)
              + "  ".join("%4d rank 2 %4d lost" % tuple(total) for total in counts))


def small_channel_study(job):
    rank, channel_kind, hshift, seed = job
    cfg = dict(rank=rank, modulation=stimulus.MODULATION_RANDOM, hshift=hshift,
               yshift=max(0, 10 - hshift), namp=2, channel=channel_kind)
    stream = stimulus.Xorshift32(seed)
    traces = []
    reached = 0
    counts = [[0, 0] for _ in GUARD_RULES]
    for _ in range(240):
        prg = stimulus.draw_prg(stream, cfg)
        bursts = draw_bursts(stream, prg, cfg)
        layers = received_layers(prg)
        power = sum(abs(x) ** 2 for layer in layers for x in layer)
        gain = sum(re * re + im * im for row in prg["H"] for re, im in row)
        traces.append(gain)
        if power < 1e-3 * gain:
            continue
        reached += 1
        fields = covariance_of(bursts)
        for k, (_, rules) in enumerate(GUARD_RULES):
            winner = project_under(rules, fields, prg["H"])
            counts[k][0] += winner["rank"] == 2
            if channel_kind == stimulus.CHANNEL_RANDOM:
                counts[k][1] += winner["index"] == prg["index"]
            else:
                counts[k][1] += direction_lost(winner, layers)
    return job, sorted(traces)[len(traces) // 2], reached, counts


def small_channels(jobs, levels):
    # PRGs whose sent layers miss the antennas are not counted. On random channels the
    # second figure counts the sent hypothesis, on rank-1 channels the lost directions.
    kinds = {stimulus.CHANNEL_RANK1: "rank 1", stimulus.CHANNEL_BETWEEN: "between",
             stimulus.CHANNEL_RANDOM: "random"}
    runs = []
    for channel_kind, rank in ((stimulus.CHANNEL_RANK1, 1), (stimulus.CHANNEL_BETWEEN, 1),
                               (stimulus.CHANNEL_RANDOM, 1), (stimulus.CHANNEL_RANDOM, 2)):
        for hshift in levels:
            runs.append((rank, channel_kind, hshift, 4000 + 16 * channel_kind + 4 * rank + hshift))
    with Pool(jobs) as pool:
        results = pool.map(small_channel_study, runs)
    print("channel  rank  hshift  median tr G  reached  "
          + "  ".join("%-16s" % name for name, _ in GUARD_RULES))
    for (rank, channel_kind, hshift, _), trace, reached, counts in results:
        word = "sent" if channel_kind == stimulus.CHANNEL_RANDOM else "lost"
        print("%-7s %5d %7d %12d %8d  " % (kinds[channel_kind], rank, hshift, trace, reached)
              + "  ".join("%4d rank 2 %4d %s" % (total[0], total[1], word) for total in counts))


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--confusion", action="store_true")
    parser.add_argument("--rank1-channels", action="store_true")
    parser.add_argument("--between-beams", action="store_true")
    parser.add_argument("--small-channels", action="store_true")
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--hshift", type=int, nargs="+", default=[1, 6, 7, 8, 9, 10, 11])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--yshift", type=int, nargs="+", default=[9, 10, 11, 12])
    args, rest = parser.parse_known_args()
    if args.confusion:
        confusion(args.jobs, args.yshift)
    elif args.rank1_channels:
        rank1_channels(args.jobs)
    elif args.between_beams:
        between_beams(args.jobs, args.count)
    elif args.small_channels:
        small_channels(args.jobs, args.hshift)
    else:
        unittest.main(argv=[sys.argv[0]] + rest)
