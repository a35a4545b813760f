#!/usr/bin/env python3
"""Second implementation of the hypothesis search, written from the specification alone."""

import argparse
import sys
import os
import random
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import ifc_model as model
import make_cases
import stimulus

PAIR_INDEX = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
RANK2_THRESHOLD = 8
GUARD_BITS = 8
TRACE_BITS = 10
FLOOR_BITS = 3


# Arithmetic

def length(x):
    return x.bit_length() if x >= 0 else (-x - 1).bit_length()


def cut(value):
    exponent = max(0, value.bit_length() - 12)
    return (value >> exponent) << exponent


def rotate(z, k):
    x, y = z
    k %= 8
    if k == 0:
        return (x, y)
    if k == 2:
        return (-y, x)
    if k == 4:
        return (-x, -y)
    if k == 6:
        return (y, -x)
    real = {1: x - y, 3: -x - y, 5: y - x, 7: x + y}[k]
    imag = {1: x + y, 3: x - y, 5: -x - y, 7: y - x}[k]
    return ((real * 181) // 256, (imag * 181) // 256)


def times(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj_times(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


# Matrices

def covariance(fields):
    r = [[(0, 0)] * 4 for _ in range(4)]
    for a in range(4):
        r[a][a] = (fields[a], 0)
    for j, (a, b) in enumerate(PAIR_INDEX):
        r[a][b] = (fields[4 + 2 * j], fields[5 + 2 * j])
        r[b][a] = (fields[4 + 2 * j], -fields[5 + 2 * j])
    return r


def matrices(fields, h):
    r = covariance(fields)
    scaled = [[None] * 4 for _ in range(4)]
    for a in range(4):
        for c in range(4):
            re = im = 0
            for k in range(4):
                x = times(r[a][k], h[k][c])
                re += x[0]
                im += x[1]
            scaled[a][c] = (re >> 15, im >> 15)
    p = {}
    g = {}
    for b in range(4):
        for c in range(b, 4):
            pr = pi = gr = gi = 0
            for a in range(4):
                x = conj_times(h[a][b], scaled[a][c])
                y = conj_times(h[a][b], h[a][c])
                pr += x[0]
                pi += x[1]
                gr += y[0]
                gi += y[1]
            p[b, c] = (pr, pi)
            g[b, c] = (gr, gi)
    return p, g


# Hypotheses

def beam_codes(index):
    m, n = divmod(index, 4)
    return [0, m, 2 * n, 2 * n + m]


def pair_codes(index):
    m, n = divmod(index - 32, 2)
    return [0, m, 2 * n, 2 * n + m], [0, m + 4, 2 * n + 4, 2 * n + m]


def beam_of(codes):
    m = codes[1] % 8
    n = ((codes[2] % 8) // 2)
    assert (2 * n + m - codes[3]) % 8 == 0
    return 4 * m + n


def quadratic(a, codes):
    total = sum(a[b, b][0] for b in range(4))
    for b in range(4):
        for c in range(b + 1, 4):
            total += 2 * rotate(a[b, c], codes[c] - codes[b])[0]
    return total


def cross(a, codes):
    def term(b, c):
        return rotate(a[b, c], codes[c] - codes[b])
    real = (a[0, 0][0] - a[1, 1][0] - a[2, 2][0] + a[3, 3][0]
            + 2 * term(0, 3)[0] - 2 * term(1, 2)[0])
    imag = 2 * (term(1, 3)[1] + term(2, 3)[1] - term(0, 1)[1] - term(0, 2)[1])
    return real, imag


def shared_shift(values):
    return max(0, max(length(x) for x in values) - 12)


def search(fields, h, threshold=RANK2_THRESHOLD, guards=True):
    p, g = matrices(fields, h)
    trace = sum(g[b, b][0] for b in range(4))

    # rank 1
    kept = []
    beams = []
    raw = []
    for index in range(32):
        codes = beam_codes(index)
        n = max(quadratic(p, codes), 0)
        raw.append(quadratic(g, codes))
        gain = max(raw[-1], 1)
        out = guards and gain.bit_length() <= trace.bit_length() - GUARD_BITS
        kept.append(not out)
        beams.append((0 if out else cut(n), cut(gain)))
    best1 = 0
    for index in range(1, 32):
        n, gain = beams[index]
        if n * beams[best1][1] > beams[best1][0] * gain:
            best1 = index

    # rank 2
    pairs = []
    for index in range(32, 48):
        first, second = pair_codes(index)
        n1 = max(quadratic(p, first), 0)
        n2 = max(quadratic(p, second), 0)
        nr, ni = cross(p, first)
        g1 = max(quadratic(g, first), 1)
        g2 = max(quadratic(g, second), 1)
        gr, gi = cross(g, first)
        sp = shared_shift([n1, n2, nr, ni])
        sg = shared_shift([g1, g2, gr, gi])
        n1, n2, nr, ni = (x >> sp for x in (n1, n2, nr, ni))
        g1, g2, gr, gi = (x >> sg for x in (g1, g2, gr, gi))
        u = max(g2 * n1 + g1 * n2 - 2 * (gr * nr + gi * ni), 0)
        v = max(g1 * g2 - gr * gr - gi * gi, 1)
        d = max(n1 * n2 - nr * nr - ni * ni, 0)
        margin = max(trace.bit_length() - TRACE_BITS, FLOOR_BITS)
        layer_gain = max(raw[beam_of(first)], raw[beam_of(second)], 1)
        out = guards and (not kept[beam_of(first)] or not kept[beam_of(second)]
                          or v.bit_length() <= g1.bit_length() + g2.bit_length() - GUARD_BITS
                          or v.bit_length() + 2 * sg <= margin + layer_gain.bit_length())
        pairs.append(dict(u=0 if out else cut(u << (sp + sg)), v=cut(v << (2 * sg)),
                          d=cut(d << (2 * sp)), kept=not out))
    best2 = 0
    for k in range(1, 16):
        if pairs[k]["u"] * pairs[best2]["v"] > pairs[best2]["u"] * pairs[k]["v"]:
            best2 = k

    # rank rule
    u, v, d = (pairs[best2][key] for key in "uvd")
    ratio = 1024 * d * v > threshold * u * u
    a = u << 15
    b = cut(cut(sum(fields[:4])) * v)
    noise = 3 * a > 2 * b and (d * v << 30) > (2 * a - b) * (b - a)
    rank = 2 if ratio and noise else 1
    index = 32 + best2 if rank == 2 else best1
    direction, power = steer(h, index)
    return dict(index=index, rank=rank, best1=best1, best2=32 + best2, beam_kept=kept,
                pair_kept=[x["kept"] for x in pairs], pair_cut=[(x["u"], x["v"]) for x in pairs],
                ratio_test=ratio, noise_test=noise,
                d=direction, dnorm2=power, trace=trace, gains=[b[1] for b in beams], raw_gains=raw)


def steer(h, index):
    def layer(codes):
        out = []
        for a in range(4):
            re = im = 0
            for b in range(4):
                x = rotate(h[a][b], codes[b])
                re += x[0]
                im += x[1]
            out.append((re, im))
        return out

    if index < 32:
        e = layer(beam_codes(index))
    else:
        first, second = pair_codes(index)
        h1 = layer(first)
        h2 = layer(second)
        power = sum(x * x + y * y for x, y in h2)
        inner = (0, 0)
        for x, y in zip(h2, h1):
            z = conj_times(x, y)
            inner = (inner[0] + z[0], inner[1] + z[1])
        e = []
        for x, y in zip(h1, h2):
            z = times(inner, y)
            e.append((power * x[0] - z[0], power * x[1] - z[1]))
    shift = max(0, max(length(c) for z in e for c in z) - 11)
    d = [(x >> shift, y >> shift) for x, y in e]
    return d, sum(x * x + y * y for x, y in d)


# Inputs

def random_channel(rng, bits=12):
    top = 1 << (bits - 1)
    return [[(rng.randrange(-top, top), rng.randrange(-top, top)) for _ in range(4)]
            for _ in range(4)]


def rank1_channel(rng, bits=12):
    top = 1 << (bits - 1)
    response = [(rng.randrange(-top, top), rng.randrange(-top, top)) for _ in range(4)]
    codes = beam_codes(rng.randrange(32))
    return [[rotate(response[a], -codes[b]) for b in range(4)] for a in range(4)]


def outer_sums(vectors):
    sums = [0] * 16
    for y in vectors:
        for a in range(4):
            sums[a] += y[a][0] ** 2 + y[a][1] ** 2
        for j, (a, b) in enumerate(PAIR_INDEX):
            sums[4 + 2 * j] += y[a][0] * y[b][0] + y[a][1] * y[b][1]
            sums[5 + 2 * j] += y[a][1] * y[b][0] - y[a][0] * y[b][1]
    return sums


def outer_fields(vectors):
    return [total >> 7 for total in outer_sums(vectors)]


def case_inputs(name):
    case = make_cases.CASES[name]
    inputs = []
    for carrier, cfg in enumerate(case["carriers"]):
        if not cfg["enabled"] or cfg["prg_count"] == 0:
            continue
        stream = stimulus.carrier_stream(case["seed"], carrier)
        for _ in range(case["slots"]):
            slot = stimulus.draw_slot(stream, cfg)
            start = 0
            for prg in range(cfg["prg_count"]):
                size = 12 if cfg["half_last"] and prg == cfg["prg_count"] - 1 else 24
                fields = [0] * 16
                for symbol in range(4):
                    sums = outer_sums(slot["symbols"][symbol][start:start + size])
                    fields = [f + (total >> 7) for f, total in zip(fields, sums)]
                inputs.append((fields, slot["channels"][prg]))
                start += size
    return inputs


def received(rng, h, index, amplitude, noise):
    vectors = []
    layers = [beam_codes(index)] if index < 32 else list(pair_codes(index))
    for _ in range(96):
        ports = [(0, 0)] * 4
        for codes in layers:
            s = (rng.choice((-amplitude, amplitude)), rng.choice((-amplitude, amplitude)))
            for b in range(4):
                x = rotate(s, codes[b])
                ports[b] = (ports[b][0] + x[0], ports[b][1] + x[1])
        y = []
        for a in range(4):
            z = (0, 0)
            for b in range(4):
                t = times(h[a][b], ports[b])
                z = (z[0] + t[0], z[1] + t[1])
            re = (z[0] >> 11) + rng.randint(-noise, noise)
            im = (z[1] >> 11) + rng.randint(-noise, noise)
            y.append((max(-2048, min(2047, re)), max(-2048, min(2047, im))))
        vectors.append(y)
    return vectors


def draw_case(rng):
    kind = rng.randrange(8)
    bits = rng.choice((2, 4, 8, 11, 12, 12))
    h = rank1_channel(rng, bits) if kind < 4 else random_channel(rng, bits)
    if kind in (0, 4):
        fields = outer_fields(received(rng, h, rng.randrange(48), rng.choice((8, 64, 512)),
                                       rng.choice((0, 2, 16))))
    elif kind == 7:
        fields = [0] * 16
    else:
        fields = [rng.randrange(0, 6291457) for _ in range(4)]
        fields += [rng.randrange(-3145728, 3145729) for _ in range(12)]
    return fields, h


def compare(fields, h):
    mine = search(fields, h)
    theirs = model.project(list(fields), [row[:] for row in h])
    theirs["pair_kept"] = [pair["kept"] for pair in theirs["pairs"]]
    keys = ("index", "rank", "best1", "best2", "beam_kept", "pair_kept", "pair_cut",
            "ratio_test", "noise_test", "d", "dnorm2")
    return [key for key in keys if plain(mine[key]) != plain(theirs[key])]


def plain(value):
    if isinstance(value, (list, tuple)):
        return [plain(x) for x in value]
    return value


# Checks

def full_scale_rank1(index):
    response = [(2047, -2048), (-2048, 2047), (1000, -3), (-2048, -2048)]
    codes = beam_codes(index)
    return [[rotate(response[a], -codes[b]) for b in range(4)] for a in range(4)]


class Worked(unittest.TestCase):
    def test_zero_channel_keeps_beams(self):
        # g and v clamped to 1 fall below the floor of the limit on v, so every pair is out
        h = [[(0, 0)] * 4 for _ in range(4)]
        out = search([100] * 4 + [0] * 12, h)
        self.assertEqual(out["trace"], 0)
        self.assertTrue(all(out["beam_kept"]))
        self.assertFalse(any(out["pair_kept"]))
        self.assertEqual((out["index"], out["rank"]), (0, 1))

    def test_beam_limit_example(self):
        # tr G of 2,000,000 has 21 bits, so g of 8,191 is out and 8,192 kept
        trace = 2000000
        self.assertEqual(trace.bit_length(), 21)
        self.assertTrue((8191).bit_length() <= trace.bit_length() - 8)
        self.assertFalse((8192).bit_length() <= trace.bit_length() - 8)

    def test_rank1_channel_leaves_out_every_pair(self):
        for index in range(32):
            h = full_scale_rank1(index)
            fields = outer_fields(received(random.Random(index), h, index, 512, 2))
            out = search(fields, h)
            self.assertFalse(any(out["pair_kept"]))
            self.assertEqual(out["rank"], 1)
            self.assertTrue(out["beam_kept"][index])
            self.assertGreaterEqual(max(out["gains"]).bit_length(), out["trace"].bit_length() - 1)

    def test_largest_beam_is_kept(self):
        rng = random.Random(5)
        for _ in range(300):
            h = rank1_channel(rng, rng.choice((3, 6, 12))) if rng.random() < 0.5 \
                else random_channel(rng, rng.choice((3, 6, 12)))
            out = search([0] * 16, h)
            largest = max(range(32), key=lambda i: out["gains"][i])
            self.assertTrue(out["beam_kept"][largest])

    def test_every_beam_sits_on_one_pair(self):
        layers = sorted(beam_of(codes) for index in range(32, 48) for codes in pair_codes(index))
        self.assertEqual(layers, list(range(32)))
        self.assertEqual([beam_of(codes) for codes in pair_codes(32)], [0, 18])

    def test_weak_beam_at_limit(self):
        # One receive antenna: beams 16 to 19 have g = (1000 - x)^2 against a 21-bit tr G
        for column, gain, kept in ((910, 8100, False), (909, 8281, True)):
            h = [[(0, 0)] * 4 for _ in range(4)]
            h[0][0] = (1000, 0)
            h[0][1] = (column, 0)
            out = search([0] * 16, h)
            self.assertEqual(out["trace"].bit_length(), 21)
            self.assertEqual(out["raw_gains"][16:20], [gain] * 4)
            self.assertEqual(out["beam_kept"][16:20], [kept] * 4)
            self.assertEqual([out["pair_kept"][k] for k in (0, 1, 8, 9)], [False] * 4)

    def test_weak_pair_between_beams(self):
        # H = h a^T rounded, h = (1000, 1000i, -700 + 700i, 500 - 800i) and port phases of
        # 0, 0, -22.5 and -292.5 degrees, between the beams. Pair 38 has layers 12 and 30 at 2%
        # and 13% of tr G, and the odd rotations leave it v = 26,487 where det(G2) is 0. It
        # passes the limit of 16,384 against g1 g2, and without the limit against tr G it wins
        # rank 2 with none of the interferer along d.
        global TRACE_BITS, FLOOR_BITS
        h = [[(1000, 0), (1000, 0), (924, -383), (383, 924)],
             [(0, 1000), (0, 1000), (383, 924), (-924, 383)],
             [(-700, 700), (-700, 700), (-379, 915), (-915, -379)],
             [(500, -800), (500, -800), (156, -930), (930, 156)]]
        fields = outer_fields(received(random.Random(1), h, 0, 512, 0))
        received_layer = [sum(complex(*h[a][b]) for b in range(4)) for a in range(4)]

        def along(out):
            inner = sum(complex(*d).conjugate() * y for d, y in zip(out["d"], received_layer))
            return abs(inner) ** 2 / (out["dnorm2"] * sum(abs(y) ** 2 for y in received_layer))

        # tr G has 24 bits, sG is 9 and layer 30 has a 21-bit g, so v needs L(v) + 18 > 14 + 21
        out = search(fields, h)
        self.assertEqual(out["trace"].bit_length(), 24)
        self.assertEqual(out["rank"], 1)
        self.assertFalse(out["pair_kept"][6])
        self.assertGreater(along(out), 0.9)

        saved = TRACE_BITS, FLOOR_BITS
        TRACE_BITS, FLOOR_BITS = 64, -64
        try:
            out = search(fields, h)
        finally:
            TRACE_BITS, FLOOR_BITS = saved
        self.assertEqual((out["index"], out["rank"]), (38, 2))
        self.assertTrue(out["pair_kept"][6])
        self.assertLess(along(out), 1e-3)
        self.assertEqual(search(fields, h, guards=False)["rank"], 1)


class GuardCorners(unittest.TestCase):
    def test_left_out_beam_wins_tie(self):
        winners = []
        for fields, h in case_inputs("guard_corners"):
            out = search(fields, h)
            if out["rank"] == 1 and not out["beam_kept"][out["index"]]:
                winners.append(out["index"])
        self.assertEqual(winners, [0] * 4)

    def test_clamped_gain_keeps_beam(self):
        # A rank-1 winner of g <= 0 under an 8-bit tr G would be left out if the length were
        # taken before the clamp.
        count = 0
        for fields, h in case_inputs("guard_corners"):
            out = search(fields, h)
            if out["rank"] == 1 and out["trace"].bit_length() == 8:
                count += out["raw_gains"][out["index"]] <= 0
        self.assertGreaterEqual(count, 5)

    def test_cases_against_model(self):
        for name in ("rank1_channel", "guard_edges", "guard_corners", "between_beams"):
            for fields, h in case_inputs(name):
                self.assertEqual(compare(fields, h), [], name)

    def test_cases_fail_without_guards(self):
        changed = []
        for name in ("rank1_channel", "guard_edges", "guard_corners", "between_beams"):
            count = 0
            for fields, h in case_inputs(name):
                guarded = search(fields, h)
                bare = search(fields, h, guards=False)
                count += (guarded["index"], guarded["rank"]) != (bare["index"], bare["rank"])
            changed.append(count)
        self.assertEqual(changed, [30, 18, 17, 17])


class AgainstModel(unittest.TestCase):
    def test_random_and_edge_inputs(self):
        rng = random.Random(2026)
        for _ in range(400):
            fields, h = draw_case(rng)
            self.assertEqual(compare(fields, h), [], (fields, h))

    def test_generator_channels(self):
        for channel in (stimulus.CHANNEL_RANDOM, stimulus.CHANNEL_RANK1):
            cfg = dict(rank=0, modulation=4, hshift=1, yshift=9, namp=2, channel=channel)
            stream = stimulus.Xorshift32(77 + channel)
            for _ in range(40):
                prg = stimulus.draw_prg(stream, cfg)
                vectors = [stimulus.draw_vector(stream, prg, cfg) for _ in range(96)]
                fields = outer_fields(vectors)
                self.assertEqual(compare(fields, prg["H"]), [])


def sweep(count, seed):
    rng = random.Random(seed)
    misses = 0
    for trial in range(count):
        fields, h = draw_case(rng)
        keys = compare(fields, h)
        if keys:
            misses += 1
            if misses <= 5:
                print("mismatch", trial, keys, fields, h)
    return misses


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    args, rest = parser.parse_known_args()
    if args.count:
        misses = sweep(args.count, args.seed)
        print("%d inputs, %d mismatches" % (args.count, misses))
        sys.exit(1 if misses else 0)
    unittest.main(argv=[sys.argv[0]] + rest)
