"""Bit-exact reference model of fortepiano-ifc, in plain Python integers."""

NUM_ANTENNAS = 4
NUM_SYMBOLS = 14
VECTORS_PER_PRG = 24
MAX_PRG_COUNT = 137

PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

DEFAULT_KAPPA_THRESHOLDS = [0x4A3D, 0x5666, 0x58D5, 0x6CCD]
DEFAULT_RANK2_THRESHOLD = 8

# score guards, in bits of length: a beam's g below tr(G), a pair's v below g1 g2,
# and v in the units of G below tr(G) times its larger layer gain, but never below
# 2^3 times that gain
BEAM_GUARD = 8
PAIR_GUARD = 8
TRACE_GUARD = 10
FLOOR_GUARD = 3

CLASS_NOISE = 0
CLASS_QPSK = 1
CLASS_16QAM = 2
CLASS_64QAM = 3
CLASS_256QAM = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Vectors

def unpack_vector(word96):
    vector = []
    for a in range(NUM_ANTENNAS):
        i_part = signed(word96 >> (24 * a), 12)
        q_part = signed(word96 >> (24 * a + 12), 12)
        vector.append((i_part, q_part))
    return vector


def pack_vector(vector):
    word = 0
    for a, (i_part, q_part) in enumerate(vector):
        assert fits_signed(i_part, 12) and fits_signed(q_part, 12)
        word |= (i_part & 0xFFF) << (24 * a)
        word |= (q_part & 0xFFF) << (24 * a + 12)
    return word


# Covariance

def outer_terms(y):
    terms = [i * i + q * q for i, q in y]
    for a, b in PAIRS:
        i_a, q_a = y[a]
        i_b, q_b = y[b]
        terms.append(i_a * i_b + q_a * q_b)
        terms.append(q_a * i_b - i_a * q_b)
    return terms


def cov_update(previous, sums16, symbol):
    if symbol == 0:
        fields = [s >> 7 for s in sums16]
    else:
        assert previous is not None
        fields = [c + (s >> 7) for c, s in zip(previous, sums16)]
    for field in fields:
        assert fits_signed(field, 24), "covariance field overflow"
    return fields


def pack_cov_word(fields):
    word = 0
    for k, field in enumerate(fields):
        word |= (field & 0xFFFFFF) << (24 * k)
    return word


def unpack_cov_word(word384):
    return [signed(word384 >> (24 * k), 24) for k in range(16)]


def hermitian(fields):
    matrix = [[None] * 4 for _ in range(4)]
    for a in range(4):
        matrix[a][a] = (fields[a], 0)
    for j, (a, b) in enumerate(PAIRS):
        re = fields[4 + 2 * j]
        im = fields[5 + 2 * j]
        matrix[a][b] = (re, im)
        matrix[b][a] = (re, -im)
    return matrix


# Complex helpers

def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def cmul_conj(x, y):
    """conj(x) * y"""
    return (x[0] * y[0] + x[1] * y[1], x[0] * y[1] - x[1] * y[0])


def cadd(x, y):
    return (x[0] + y[0], x[1] + y[1])


# Rotation

def rot(x, y, k):
    k &= 7
    if k == 0:
        return (x, y)
    if k == 2:
        return (-y, x)
    if k == 4:
        return (-x, -y)
    if k == 6:
        return (y, -x)
    if k == 1:
        return (((x - y) * 181) >> 8, ((x + y) * 181) >> 8)
    if k == 3:
        return (((-x - y) * 181) >> 8, ((x - y) * 181) >> 8)
    if k == 5:
        return (((y - x) * 181) >> 8, ((-x - y) * 181) >> 8)
    return (((x + y) * 181) >> 8, ((y - x) * 181) >> 8)


# Codebook

def layer_codes(index):
    """Phase codes of each layer of hypothesis index (one list for rank 1, two for rank 2)."""
    if index < 32:
        m, n = divmod(index, 4)
        return [[0, m, (2 * n) % 8, (2 * n + m) % 8]]
    m, n = divmod(index - 32, 2)
    first = [0, m, (2 * n) % 8, (2 * n + m) % 8]
    second = [0, (m + 4) % 8, (2 * n + 4) % 8, (2 * n + m) % 8]
    return [first, second]


def pair_layers(index):
    """Rank-1 indices of the two layers of rank-2 hypothesis index."""
    m, n = divmod(index - 32, 2)
    return 4 * m + n, 4 * ((m + 4) % 8) + n + 2


def hypothesis_rank(index):
    return 1 if index < 32 else 2


# Scores

def quadratic_form(matrix, codes):
    # The diagonal of P keeps a small imaginary part from the rounding of T',
    # so we take its real part only.
    total = 0
    for b in range(4):
        total += matrix[b][b][0]
    cross = 0
    for b in range(4):
        for c in range(b + 1, 4):
            re, im = matrix[b][c]
            cross += rot(re, im, codes[c] - codes[b])[0]
    return total + 2 * cross


def cross_form(matrix, codes):
    """w1^H A w2 of the pair whose first layer has codes, as (re, im).

    The second layer negates ports 1 and 2, so pairs (0, 3) and (1, 2) keep their real
    parts and the other four pairs leave only their imaginary parts.
    """
    def term(b, c):
        re, im = matrix[b][c]
        return rot(re, im, codes[c] - codes[b])

    diagonal = matrix[0][0][0] - matrix[1][1][0] - matrix[2][2][0] + matrix[3][3][0]
    re = diagonal + 2 * (term(0, 3)[0] - term(1, 2)[0])
    im = 2 * (term(1, 3)[1] + term(2, 3)[1] - term(0, 1)[1] - term(0, 2)[1])
    return re, im


def cut_mantissa(value, bits):
    shift = max(0, value.bit_length() - bits)
    return (value >> shift) << shift


def magnitude_length(value):
    return (value if value >= 0 else -value - 1).bit_length()


def shared_cut(values, bits):
    """Mantissas of values under one shift, and the shift."""
    shift = max(0, max(magnitude_length(v) for v in values) - bits)
    return [v >> shift for v in values], shift


def pair_terms(port_cov, gram, index):
    """u, v, d of rank-2 hypothesis index and the shifts of its P and G terms."""
    first, second = layer_codes(index)
    cut = []
    for matrix, floor in ((port_cov, 0), (gram, 1)):
        first_form = max(quadratic_form(matrix, first), floor)
        second_form = max(quadratic_form(matrix, second), floor)
        re, im = cross_form(matrix, first)
        cut.append(shared_cut([first_form, second_form, re, im], 12))
    (n1, n2, nr, ni), p_shift = cut[0]
    (g1, g2, gr, gi), g_shift = cut[1]
    u = g2 * n1 + g1 * n2 - 2 * (gr * nr + gi * ni)
    v = g1 * g2 - gr * gr - gi * gi
    d = n1 * n2 - nr * nr - ni * ni
    return dict(u=u, v=v, d=d, p_shift=p_shift, g_shift=g_shift,
                p_terms=cut[0][0], g_terms=cut[1][0])


def beam_guard(g_value, gain_trace):
    """False for a beam whose gain is too small against tr(G) to be scored."""
    return max(g_value, 1).bit_length() > gain_trace.bit_length() - BEAM_GUARD


def pair_guard(terms, gain_trace, layer_gain):
    """False for a pair whose det(G2) cannot be told from the rounding of G2.

    layer_gain is the larger g of the pair's two layers, clamped to at least 1.
    """
    g1, g2 = terms["g_terms"][:2]
    v_length = max(terms["v"], 1).bit_length()
    if v_length <= g1.bit_length() + g2.bit_length() - PAIR_GUARD:
        return False
    # The odd rotations leave v an error of about 2^-10 tr(G) (g1 + g2), and their
    # floors one of about 2^5 max(g1, g2), both in the units of G.
    margin = max(gain_trace.bit_length() - TRACE_GUARD, FLOOR_GUARD)
    return v_length + 2 * terms["g_shift"] > margin + layer_gain.bit_length()


def better(candidate, best):
    """True if score n/g of candidate beats best, both already cut and clamped."""
    return candidate[0] * best[1] > best[0] * candidate[1]


def rank_tests(u_cut, v_cut, d_cut, trace_cut, rank2_threshold):
    """Ratio and noise tests of the best pair, on the values of the cut mantissas."""
    ratio_test = 1024 * d_cut * v_cut > rank2_threshold * u_cut * u_cut

    # lmin > A - (l1 + l2), twice the mean noise outside the pair, squared out
    inside = u_cut << 15
    total = cut_mantissa(trace_cut * v_cut, 12)
    noise_test = (3 * inside > 2 * total
                  and (d_cut * v_cut) << 30 > (2 * inside - total) * (total - inside))
    return ratio_test, noise_test


# Projection

def project(fields, channel, rank2_threshold=DEFAULT_RANK2_THRESHOLD):
    """Hypothesis search and direction for one PRG.

    channel[a][b] is (re, im) of H from port b to antenna a. The returned rank is
    1 or 2, n and g hold the 32 rank-1 hypotheses before clamping and cutting, and
    pairs holds u, v and d of the 16 rank-2 ones.
    """
    r = hermitian(fields)

    t_full = [[None] * 4 for _ in range(4)]
    t_scaled = [[None] * 4 for _ in range(4)]
    for a in range(4):
        for c in range(4):
            acc = (0, 0)
            for k in range(4):
                acc = cadd(acc, cmul(r[a][k], channel[k][c]))
            assert fits_signed(acc[0], 39) and fits_signed(acc[1], 39)
            t_full[a][c] = acc
            t_scaled[a][c] = (acc[0] >> 15, acc[1] >> 15)
            assert fits_signed(t_scaled[a][c][0], 24)
            assert fits_signed(t_scaled[a][c][1], 24)

    port_cov = [[None] * 4 for _ in range(4)]
    gram = [[None] * 4 for _ in range(4)]
    for b in range(4):
        for c in range(b, 4):
            p_acc = (0, 0)
            g_acc = (0, 0)
            for a in range(4):
                p_acc = cadd(p_acc, cmul_conj(channel[a][b], t_scaled[a][c]))
                g_acc = cadd(g_acc, cmul_conj(channel[a][b], channel[a][c]))
            assert fits_signed(p_acc[0], 40) and fits_signed(p_acc[1], 40)
            assert fits_signed(g_acc[0], 27) and fits_signed(g_acc[1], 27)
            port_cov[b][c] = p_acc
            gram[b][c] = g_acc

    gain_trace = sum(gram[b][b][0] for b in range(4))
    captured = []
    gains = []
    cut = []
    beam_kept = []
    for index in range(32):
        codes = layer_codes(index)[0]
        n_value = quadratic_form(port_cov, codes)
        g_value = quadratic_form(gram, codes)
        captured.append(n_value)
        gains.append(g_value)
        kept = beam_guard(g_value, gain_trace)
        beam_kept.append(kept)
        n_cut = cut_mantissa(max(n_value, 0), 12) if kept else 0
        cut.append((n_cut, cut_mantissa(max(g_value, 1), 12)))

    best1 = 0
    for index in range(1, 32):
        if better(cut[index], cut[best1]):
            best1 = index

    pairs = []
    pair_cut = []
    for index in range(32, 48):
        terms = pair_terms(port_cov, gram, index)
        first, second = pair_layers(index)
        layer_gain = max(gains[first], gains[second], 1)
        terms["kept"] = (beam_kept[first] and beam_kept[second]
                         and pair_guard(terms, gain_trace, layer_gain))
        pairs.append(terms)
        shift = terms["p_shift"] + terms["g_shift"]
        u_cut = cut_mantissa(max(terms["u"], 0) << shift, 12) if terms["kept"] else 0
        pair_cut.append((u_cut, cut_mantissa(max(terms["v"], 1) << (2 * terms["g_shift"]), 12)))

    best2 = 0
    for k in range(1, 16):
        if better(pair_cut[k], pair_cut[best2]):
            best2 = k

    u_cut, v_cut = pair_cut[best2]
    best_pair = pairs[best2]
    d_cut = cut_mantissa(max(best_pair["d"], 0) << (2 * best_pair["p_shift"]), 12)
    trace_cut = cut_mantissa(sum(fields[:4]), 12)
    ratio_test, noise_test = rank_tests(u_cut, v_cut, d_cut, trace_cut, rank2_threshold)
    if ratio_test and noise_test:
        index = 32 + best2
    else:
        index = best1
    direction, dnorm2 = direction_for(channel, index)

    return dict(index=index, rank=hypothesis_rank(index), d=direction, dnorm2=dnorm2,
                T=t_full, Ts=t_scaled, P=port_cov, G=gram, n=captured, g=gains,
                pairs=pairs, pair_cut=pair_cut, beam_kept=beam_kept, d_cut=d_cut,
                trace_cut=trace_cut, ratio_test=ratio_test, noise_test=noise_test, best1=best1, best2=32 + best2)


# Direction

def layer_channel(channel, codes):
    h = []
    for a in range(4):
        acc = (0, 0)
        for b in range(4):
            acc = cadd(acc, rot(channel[a][b][0], channel[a][b][1], codes[b]))
        assert fits_signed(acc[0], 15) and fits_signed(acc[1], 15), "layer channel past 15 bits"
        h.append(acc)
    return h


def unscaled_direction(channel, index):
    layers = [layer_channel(channel, codes) for codes in layer_codes(index)]
    h1 = layers[0]
    if len(layers) == 1:
        return h1
    h2 = layers[1]
    power2 = sum(re * re + im * im for re, im in h2)
    inner = (0, 0)
    for a in range(4):
        inner = cadd(inner, cmul_conj(h2[a], h1[a]))
    unscaled = []
    for a in range(4):
        leak = cmul(inner, h2[a])
        unscaled.append((power2 * h1[a][0] - leak[0], power2 * h1[a][1] - leak[1]))
    return unscaled


def direction_for(channel, index):
    unscaled = unscaled_direction(channel, index)

    length = 0
    for component in unscaled:
        for value in component:
            length = max(length, (value if value >= 0 else -value - 1).bit_length())
    shift = max(0, length - 11)
    direction = [(re >> shift, im >> shift) for re, im in unscaled]
    dnorm2 = sum(re * re + im * im for re, im in direction)
    assert dnorm2 < (1 << 26)
    return direction, dnorm2


# Moments

def moment_terms(direction, y):
    zr = 0
    zi = 0
    for (d_i, d_q), (i_part, q_part) in zip(direction, y):
        zr += d_i * i_part + d_q * q_part
        zi += d_i * q_part - d_q * i_part
    assert fits_signed(zr, 27) and fits_signed(zi, 27)
    p2 = zr * zr + zi * zi
    e2 = max(0, p2.bit_length() - 16)
    m2 = p2 >> e2
    m4 = (m2 * m2) >> 16
    return ((m2, e2), (m4, 2 * e2 + 16))


def acc_add(accumulator, term):
    mantissa, exponent = accumulator
    m, e = term
    if exponent >= e:
        total = mantissa + (m >> (exponent - e))
    else:
        total = (mantissa >> (e - exponent)) + m
        exponent = e
    if total >= 1 << 24:
        total >>= 1
        exponent += 1
    return (total, exponent)


# Classifier

def floor_log2_ratio(num, den):
    """t with 2^t <= num/den < 2^(t+1), for positive integers."""
    t = num.bit_length() - den.bit_length()
    if t >= 0:
        if num < den << t:
            t -= 1
    else:
        if num << -t < den:
            t -= 1
    return t


def power_code(a2, e2, dnorm2, count):
    if a2 == 0 or dnorm2 == 0:
        return 0
    num = a2 << e2
    den = count * dnorm2
    t = floor_log2_ratio(num, den)
    if t < -31:
        return 1 << 10
    if t >= 32:
        return (63 << 10) | 1023
    if t >= 0:
        fraction = (num * 1024) // (den << t) - 1024
    else:
        fraction = ((num * 1024) << -t) // den - 1024
    return ((t + 32) << 10) | fraction


def kappa_q14(a2, e2, a4, e4, count):
    if a2 == 0:
        return 0
    shift = e4 - 2 * e2 + 14
    if shift >= 0:
        kq = (count * a4 << shift) // (a2 * a2)
    else:
        kq = (count * a4) // ((a2 * a2) << -shift)
    return min(kq, 65535)


def classify(a2, e2, a4, e4, dnorm2, count, thresholds, index=0, rank=1):
    """Result of one PRG. rank is 1 or 2 and, with index, only fills the word."""
    kq = kappa_q14(a2, e2, a4, e4, count)
    t1, t2, t3, t4 = thresholds
    if a2 == 0:
        cls = CLASS_NOISE
    elif kq < t1:
        cls = CLASS_QPSK
    elif kq < t2:
        cls = CLASS_16QAM
    elif kq < t3:
        cls = CLASS_64QAM
    elif kq < t4:
        cls = CLASS_256QAM
    else:
        cls = CLASS_NOISE
    power = power_code(a2, e2, dnorm2, count)
    k7 = min(kq >> 9, 127)
    word = result_word(cls, rank, index, power, k7)
    return dict(cls=cls, kq=kq, power=power, k7=k7, word=word)


def result_word(cls, rank, index, power, k7):
    return (1 << 33) | (cls << 30) | ((rank - 1) << 29) | (index << 23) | (power << 7) | k7


# Word formats

def pack_moment_word(direction, index, rank, a2=0, e2=0, a4=0, e4=0, dnorm2=0):
    """Banks 0 and 1 of a moment word, as (bank0, bank1)."""
    bank0 = pack_vector(direction) | (index << 96) | ((rank - 1) << 102)
    bank1 = a2 | (e2 << 24) | (a4 << 30) | (e4 << 54) | (dnorm2 << 61)
    return bank0, bank1


def pack_mom_data(a2, e2, a4, e4, dnorm2, index, rank, half, prg, count, last):
    return (a2 | (e2 << 24) | (a4 << 30) | (e4 << 54) | (dnorm2 << 61) | (index << 87)
            | ((rank - 1) << 93) | (half << 94) | (prg << 95) | (count << 103) | (last << 111))


# Slot

def limit_count(prg_count):
    return min(max(prg_count, 1), MAX_PRG_COUNT)


def prg_slices(prg_count, half_last):
    """(first vector, vector count) of each PRG inside a symbol burst."""
    slices = []
    for p in range(prg_count):
        size = 12 if (half_last and p == prg_count - 1) else VECTORS_PER_PRG
        slices.append((p * VECTORS_PER_PRG, size))
    return slices


def carrier_slot(symbols, channels, prg_count, half_last,
                 thresholds=DEFAULT_KAPPA_THRESHOLDS,
                 rank2_threshold=DEFAULT_RANK2_THRESHOLD, detail=False):
    """Expected result words of one clean slot of one carrier.

    symbols holds 14 bursts, each a list of vectors in stream order (a vector is a
    list of four (I, Q) pairs or a packed 96-bit int). channels[p] is H of PRG p.
    """
    prg_count = limit_count(prg_count)
    slices = prg_slices(prg_count, half_last)
    bursts = []
    for burst in symbols:
        bursts.append([unpack_vector(v) if isinstance(v, int) else v for v in burst])
        assert len(bursts[-1]) == slices[-1][0] + slices[-1][1], "burst length"

    words = []
    details = []
    for p, (start, size) in enumerate(slices):
        fields = None
        for symbol in range(4):
            sums = [0] * 16
            for y in bursts[symbol][start:start + size]:
                sums = [s + t for s, t in zip(sums, outer_terms(y))]
            fields = cov_update(fields, sums, symbol)

        winner = project(fields, channels[p], rank2_threshold)

        m2_acc = (0, 0)
        m4_acc = (0, 0)
        for symbol in range(4, NUM_SYMBOLS):
            for y in bursts[symbol][start:start + size]:
                term2, term4 = moment_terms(winner["d"], y)
                m2_acc = acc_add(m2_acc, term2)
                m4_acc = acc_add(m4_acc, term4)
        assert m2_acc[1] < 64 and m4_acc[1] < 128

        count = 10 * size
        result = classify(m2_acc[0], m2_acc[1], m4_acc[0], m4_acc[1], winner["dnorm2"],
                          count, thresholds, winner["index"], winner["rank"])
        words.append(result["word"])
        if detail:
            details.append(dict(fields=fields, winner=winner, m2=m2_acc, m4=m4_acc,
                                count=count, result=result))
    if detail:
        return words, details
    return words


# Block

class BlockModel:
    """Result banks as the lookup port sees them: read side, filled flag and count per bank."""

    def __init__(self):
        self.words = [[0] * 256 for _ in range(8)]
        self.reset()

    def reset(self):
        self.read_side = [0] * 4
        self.filled = [False] * 8
        self.count = [0] * 8

    def disable(self, carrier):
        self.filled[2 * carrier] = False
        self.filled[2 * carrier + 1] = False

    def complete_slot(self, carrier, words):
        """A clean slot's words land in the write bank, then the read side flips."""
        bank = 2 * carrier + (1 - self.read_side[carrier])
        for p, word in enumerate(words):
            self.words[bank][p] = word
        self.read_side[carrier] ^= 1
        self.filled[bank] = True
        self.count[bank] = len(words)

    def lookup(self, carrier, prg):
        bank = 2 * carrier + self.read_side[carrier]
        if self.filled[bank] and prg < self.count[bank]:
            return self.words[bank][prg]
        return 0


def decode_word(word):
    return dict(valid=word >> 33 & 1, cls=word >> 30 & 7, rank=(word >> 29 & 1) + 1,
                index=word >> 23 & 63, power=word >> 7 & 0xFFFF, k7=word & 127)
