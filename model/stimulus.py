"""Stimulus generator shared with the testbench (same draws, same order)."""

from ifc_model import layer_codes, rot, pack_vector, prg_slices, NUM_SYMBOLS

LEVELS = [2, 4, 8, 16]
LEVEL_STEP = [105, 35, 15, 7]

RANK_RANDOM = 0
MODULATION_RANDOM = 4


class Xorshift32:
    def __init__(self, state):
        self.state = state & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def rs(self, bits):
        value = self.next() >> (32 - bits)
        if value >> (bits - 1):
            value -= 1 << bits
        return value

    def rnd(self, k):
        return self.next() % k


def carrier_stream(seed, carrier):
    return Xorshift32((seed * 2654435761 + 1013904223 * (carrier + 1)) & 0xFFFFFFFF)


def saturate12(value):
    return max(-2048, min(2047, value))


CHANNEL_RANDOM = 0
CHANNEL_RANK1 = 1
CHANNEL_BETWEEN = 2

# round(256 cos(2 pi k / 32))
COSINE = [256, 251, 237, 213, 181, 142, 98, 50, 0, -50, -98, -142, -181, -213, -237, -251,
          -256, -251, -237, -213, -181, -142, -98, -50, 0, 50, 98, 142, 181, 213, 237, 251]


def turn(x, y, k):
    """(x + iy) exp(-2 pi i k / 32), each part scaled by 1/256 and rounded down."""
    cosine = COSINE[k % 32]
    sine = COSINE[(k + 24) % 32]
    return ((x * cosine + y * sine) >> 8, (y * cosine - x * sine) >> 8)


def draw_channel(stream, carrier_cfg):
    hshift = carrier_cfg["hshift"]
    channel = [[None] * 4 for _ in range(4)]
    if carrier_cfg.get("channel", CHANNEL_RANDOM) == CHANNEL_RANDOM:
        for a in range(4):
            for b in range(4):
                re = stream.rs(12) >> hshift
                im = stream.rs(12) >> hshift
                channel[a][b] = (re, im)
        return channel

    # rank 1: one antenna response, rotated over the ports by a beam's negated codes
    response = []
    for a in range(4):
        re = stream.rs(12) >> hshift
        im = stream.rs(12) >> hshift
        response.append((re, im))
    if carrier_cfg.get("channel") == CHANNEL_BETWEEN:
        # port phases in steps of 1/32 of a turn, mostly off the codebook's grid
        phases = [0] + [stream.rnd(32) for _ in range(3)]
        for a in range(4):
            for b in range(4):
                channel[a][b] = turn(response[a][0], response[a][1], phases[b])
        return channel
    codes = layer_codes(stream.rnd(32))[0]
    for a in range(4):
        for b in range(4):
            channel[a][b] = rot(response[a][0], response[a][1], -codes[b])
    return channel


def draw_prg(stream, carrier_cfg):
    channel = draw_channel(stream, carrier_cfg)
    if carrier_cfg.get("diag", 0) > 0:
        channel[2] = [(0, 0)] * 4
        channel[3] = [(0, 0)] * 4

    rank = carrier_cfg["rank"]
    if rank == RANK_RANDOM:
        rank = 1 + stream.rnd(2)
    modulation = carrier_cfg["modulation"]
    if modulation == MODULATION_RANDOM:
        modulation = stream.rnd(4)
    if rank == 1:
        index = stream.rnd(32)
    else:
        index = 32 + stream.rnd(16)
    return dict(H=channel, rank=rank, modulation=modulation, index=index)


def synthetic_vector(position, carrier_cfg):
    """Fixed residual: (diag, 0) on antenna 0 or 1 in turn, and antenna 3 constant."""
    vector = [(0, 0)] * 3 + [(carrier_cfg["a3re"], carrier_cfg["a3im"])]
    vector[position % 2] = (carrier_cfg["diag"], 0)
    return vector


def draw_vector(stream, prg, carrier_cfg, position=0):
    if carrier_cfg.get("diag", 0) > 0:
        return synthetic_vector(position, carrier_cfg)
    levels = LEVELS[prg["modulation"]]
    step = LEVEL_STEP[prg["modulation"]]

    ports = [(0, 0)] * 4
    for codes in layer_codes(prg["index"]):
        s_i = (2 * stream.rnd(levels) - (levels - 1)) * step
        s_q = (2 * stream.rnd(levels) - (levels - 1)) * step
        for b in range(4):
            x, y = rot(s_i, s_q, codes[b])
            ports[b] = (ports[b][0] + x, ports[b][1] + y)

    yshift = carrier_cfg["yshift"]
    namp = carrier_cfg["namp"]
    vector = []
    for a in range(4):
        re = 0
        im = 0
        for b in range(4):
            h_re, h_im = prg["H"][a][b]
            q_re, q_im = ports[b]
            re += h_re * q_re - h_im * q_im
            im += h_re * q_im + h_im * q_re
        re >>= yshift
        im >>= yshift
        if namp > 0:
            re += stream.rnd(2 * namp + 1) - namp
            im += stream.rnd(2 * namp + 1) - namp
        vector.append((saturate12(re), saturate12(im)))
    return vector


def draw_slot(stream, carrier_cfg):
    """One slot of one carrier: PRG draws, then 14 bursts of vectors."""
    count = carrier_cfg["prg_count"]
    prgs = [draw_prg(stream, carrier_cfg) for _ in range(count)]
    slices = prg_slices(count, carrier_cfg["half_last"])

    symbols = []
    for _ in range(NUM_SYMBOLS):
        burst = []
        for p, (_, size) in enumerate(slices):
            for v in range(size):
                burst.append(draw_vector(stream, prgs[p], carrier_cfg, v))
        symbols.append(burst)
    return dict(prgs=prgs, channels=[prg["H"] for prg in prgs], symbols=symbols)


def channel_beats(channel):
    """Four channel beats of one PRG, beat b being column b of H."""
    return [pack_vector([channel[a][b] for a in range(4)]) for b in range(4)]
