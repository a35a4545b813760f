#!/usr/bin/env python3
"""Writes the test cases in tests/cases/ from the stimulus generator and the model."""

import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ifc_model import carrier_slot, DEFAULT_KAPPA_THRESHOLDS, DEFAULT_RANK2_THRESHOLD
from stimulus import carrier_stream, draw_slot

COMMAND = "python3 model/make_cases.py"
CARRIER_FIELDS = ["prg_count", "half_last", "rank", "modulation", "hshift", "yshift", "namp",
                  "enabled"]

# hshift 1 keeps the layer channel of every hypothesis within its 14 bits, and
# yshift 9 keeps a rank-2 interferer clear of saturation.
BASE = dict(prg_count=0, half_last=0, rank=0, modulation=4, hshift=1, yshift=9, namp=8,
            enabled=1, diag=0, a3re=0, a3im=0, channel=0)


def carrier(**fields):
    cfg = dict(BASE)
    cfg.update(fields)
    return cfg


WORKLOAD = carrier(prg_count=137, half_last=1, namp=16)
NO_TRAFFIC = carrier()

CASES = {
    "workload": dict(seed=0x1FC00100, slots=1, carriers=[WORKLOAD] * 4),
    "one_carrier": dict(seed=0x1FC00100, slots=1, carriers=[WORKLOAD] + [NO_TRAFFIC] * 3),
    "idle": dict(seed=1, slots=0, carriers=[NO_TRAFFIC] * 4),
    "small_counts": dict(seed=0x5A11, slots=3, carriers=[
        carrier(prg_count=1),
        carrier(prg_count=3, half_last=1),
        carrier(prg_count=1, half_last=1),
        carrier(prg_count=3),
    ]),
    "sweep_rank1": dict(seed=0x0101, slots=1, carriers=[
        carrier(prg_count=8, rank=1, modulation=0, namp=2),
        carrier(prg_count=8, rank=1, modulation=1, namp=2, half_last=1),
        carrier(prg_count=8, rank=1, modulation=2, namp=2),
        carrier(prg_count=8, rank=1, modulation=3, namp=2),
    ]),
    "sweep_rank2": dict(seed=0x0202, slots=1, carriers=[
        carrier(prg_count=8, rank=2, modulation=0, namp=2),
        carrier(prg_count=8, rank=2, modulation=1, namp=2),
        carrier(prg_count=8, rank=2, modulation=2, namp=2, half_last=1),
        carrier(prg_count=8, rank=2, modulation=3, namp=2),
    ]),
    # H entries of -1 and 0 with a noiseless rank-1 QPSK interferer and unshifted antenna sums
    # give small exact scores and powers. With this seed PRG 1's power quotient comes out exact
    # before its last step, and in PRG 0 hypotheses 6 and 15 tie for the best rank-1 score.
    "tiny_channel": dict(seed=0x44B, slots=1, carriers=[
        carrier(prg_count=5, rank=1, modulation=0, hshift=11, yshift=0, namp=0),
        NO_TRAFFIC,
        NO_TRAFFIC,
        NO_TRAFFIC,
    ]),
    # The same channel with random rank and modulation keeps every score term small and exact,
    # rank-2 pair terms and odd rotations included, so a rounding step of 1 moves a winner.
    # Some g come out below 1 and are clamped, and both ranks win.
    "tiny_ranks": dict(seed=0x50E, slots=1, carriers=[
        carrier(prg_count=2, hshift=11, yshift=0, namp=0),
        NO_TRAFFIC,
        NO_TRAFFIC,
        NO_TRAFFIC,
    ]),
    # The tiny_ranks channel on all four carriers at 8 PRGs, so that every carrier's score unit
    # sees small exact pair terms. In carrier 0's PRG 4 both layers of the best rank-1 pair
    # (hypotheses 6 and 20) have the same cut n and g, so the lower index must win inside the pair.
    "tiny_layers": dict(seed=0x47F, slots=1, carriers=[
        carrier(prg_count=8, hshift=11, yshift=0, namp=0),
    ] * 4),
    # The same channel with another seed, at which the imaginary part of a pair's cross term
    # settles at least one PRG on every carrier, so a sign of it lost in the cut shows.
    "tiny_cross": dict(seed=0x33D, slots=1, carriers=[
        carrier(prg_count=8, hshift=11, yshift=0, namp=0),
    ] * 4),
    # Antenna sums shifted by 12 leave residual components of -1 and 0, so every diagonal
    # covariance field is 0 and T' rounds down to -1 where T is slightly negative. The diagonal
    # of P then has entries of both signs and negative traces, and many n are clamped to 0.
    "faint_residual": dict(seed=0x544, slots=1, carriers=[
        carrier(prg_count=2, hshift=9, yshift=12, namp=0),
        NO_TRAFFIC,
        NO_TRAFFIC,
        NO_TRAFFIC,
    ]),
    # In PRG 0 one add of the M2 accumulator carries out of its low five bits through every
    # bit from 5 to 20, a chain that random sums almost never hold.
    "long_carry": dict(seed=0x803E, slots=1, carriers=[
        carrier(prg_count=2),
        NO_TRAFFIC,
        NO_TRAFFIC,
        NO_TRAFFIC,
    ]),
    # A weak rank-2 interferer that the noise test reads as rank 1. In PRG 0 the best rank-1
    # hypothesis (21) and the other layer of its pair (7) score within 0.3% of each other, so
    # the compare inside the pair is settled by a small difference of its two products.
    "weak_pair": dict(seed=0xE174, slots=1, carriers=[
        carrier(prg_count=4, rank=2, yshift=15, namp=16),
        NO_TRAFFIC,
        NO_TRAFFIC,
        NO_TRAFFIC,
    ]),
    # Interferers close to the noise of namp 16. The pair of a rank-1 interferer then has the
    # noise as its smaller eigenvalue and passes the ratio test, so the noise test decides, and
    # with this seed carrier 1 takes each of its branches.
    "near_noise": dict(seed=0x0E0E, slots=1, carriers=[
        carrier(prg_count=8, rank=1, yshift=12, namp=16),
        carrier(prg_count=8, rank=1, yshift=15, namp=16),
        carrier(prg_count=8, rank=2, yshift=12, namp=16),
        carrier(prg_count=8, rank=2, yshift=13, namp=16),
    ]),
    # A synthetic residual, with H zero on antennas 2 and 3, gives the noise test a pair whose
    # two sides are 80 apart at the compare, in a y of about 2^27, and the test passes by that
    # margin. Antenna 3 sets the trace alone, and (340, 25) puts b one of a's steps below 1.5a.
    "noise_tie": dict(seed=0x132, slots=1, carriers=[
        carrier(prg_count=1, rank=2, modulation=0, diag=480, a3re=340, a3im=25),
        NO_TRAFFIC,
        NO_TRAFFIC,
        NO_TRAFFIC,
    ]),
    # Line-of-sight channels of rank 1, where most beams and every pair see the interferer
    # through one antenna response. Null beams and singular pairs then win on rounding alone
    # unless the guards leave them out.
    "rank1_channel": dict(seed=0x1C4A, slots=1, carriers=[
        carrier(prg_count=8, rank=1, namp=2, channel=1),
        carrier(prg_count=8, rank=2, namp=2, channel=1),
        carrier(prg_count=8, rank=1, yshift=11, namp=16, channel=1),
        carrier(prg_count=8, channel=1),
    ]),
    # Small and large rank-1 channels, on the beams' grid and between the beams, whose gains and
    # pair determinants often sit one bit from the guards' limits. With this seed each of the
    # four limits moved by one bit either way changes 1 to 3 words.
    "guard_edges": dict(seed=0x6E02, slots=1, carriers=[
        carrier(prg_count=8, channel=1, hshift=8, yshift=3, namp=2),
        carrier(prg_count=8, channel=2, hshift=1, namp=2),
        carrier(prg_count=8, channel=2, hshift=4, yshift=6, namp=2),
        carrier(prg_count=8, channel=2, hshift=6, yshift=4, namp=1),
    ]),
    # Rank-1 channels where the guards' corner rules decide. On carriers 0 and 2 the residual is
    # faint, so in four PRGs every kept beam has n = 0 and hypothesis 0 wins the tie although it
    # is left out. On carriers 1 and 3 tr G has 8 bits, and a beam whose g is 0 or below is kept
    # only because g is clamped to 1 before its length is taken.
    "guard_corners": dict(seed=0x6103, slots=1, carriers=[
        carrier(prg_count=8, channel=1, hshift=3, yshift=14, namp=0),
        carrier(prg_count=8, channel=1, hshift=9, yshift=2, namp=0),
    ] * 2),
    # Rank-1 channels whose port phases lie between the codebook's beams. The odd rotations
    # then leave some pair of weak layers a v well above the limit against g1 g2, and with
    # this seed seven PRGs read rank 2 unless v is also held against tr(G).
    "between_beams": dict(seed=0xB700, slots=1, carriers=[
        carrier(prg_count=8, rank=1, namp=2, channel=2),
        carrier(prg_count=8, rank=1, modulation=0, namp=0, channel=2),
        carrier(prg_count=8, rank=1, yshift=10, namp=8, channel=2),
        carrier(prg_count=8, channel=2),
    ]),
    "errors": dict(seed=0xE770, slots=3, carriers=[
        carrier(prg_count=2),
        carrier(prg_count=4, half_last=1),
        carrier(prg_count=3),
        carrier(prg_count=5),
    ]),
    # The data of small_counts at RANK2_THRESHOLD 0, for slots that the testbench runs after a
    # change of the threshold. Slots 0 and 1 of carrier 1 change rank against small_counts.
    "rank2_zero": dict(seed=0x5A11, slots=3, rank2=0, carriers=[
        carrier(prg_count=1),
        carrier(prg_count=3, half_last=1),
        carrier(prg_count=1, half_last=1),
        carrier(prg_count=3),
    ]),
    "late_channel": dict(seed=0x1A7E, slots=2, carriers=[
        carrier(prg_count=6),
        carrier(prg_count=6),
        carrier(prg_count=6, half_last=1),
        carrier(prg_count=6),
    ]),
}


def carrier_words(job):
    seed, slots, index, cfg, *rank2 = job
    rank2 = rank2[0] if rank2 else DEFAULT_RANK2_THRESHOLD
    stream = carrier_stream(seed, index)
    words = []
    for _ in range(slots):
        slot = draw_slot(stream, cfg)
        words.append(carrier_slot(slot["symbols"], slot["channels"], cfg["prg_count"],
                                  cfg["half_last"], DEFAULT_KAPPA_THRESHOLDS, rank2))
    return words


def config_lines(case):
    lines = [case["seed"], case["slots"]]
    for cfg in case["carriers"]:
        lines += [cfg[name] for name in CARRIER_FIELDS]
    lines += DEFAULT_KAPPA_THRESHOLDS + [case.get("rank2", DEFAULT_RANK2_THRESHOLD)]
    lines += [cfg["diag"] for cfg in case["carriers"]]
    lines += [cfg["a3re"] for cfg in case["carriers"]]
    lines += [cfg["a3im"] for cfg in case["carriers"]]
    lines += [cfg["channel"] for cfg in case["carriers"]]
    return lines


def write_case(directory, name, case, pool):
    jobs = []
    for index, cfg in enumerate(case["carriers"]):
        if cfg["enabled"] and cfg["prg_count"] > 0:
            jobs.append((case["seed"], case["slots"], index, cfg,
                         case.get("rank2", DEFAULT_RANK2_THRESHOLD)))
    per_carrier = pool.map(carrier_words, jobs)

    header = "// generated by %s, do not edit\n" % COMMAND
    with open(os.path.join(directory, name + ".cfg"), "w") as cfg_file:
        cfg_file.write(header)
        for value in config_lines(case):
            cfg_file.write("%08x\n" % value)

    count = 0
    with open(os.path.join(directory, name + ".hex"), "w") as hex_file:
        hex_file.write(header)
        for slot in range(case["slots"]):
            for words in per_carrier:
                for word in words[slot]:
                    hex_file.write("%09x\n" % word)
                    count += 1
    print("%-14s %6d words" % (name, count))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with Pool(args.jobs) as pool:
        for name in args.cases:
            write_case(args.out, name, CASES[name], pool)


if __name__ == "__main__":
    main()
