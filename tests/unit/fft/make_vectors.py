#!/usr/bin/env python3
"""Stimulus and expected output of the FFT pipeline testbench."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from grackle_model.arith import BITREV8, pack, sat16  # noqa: E402
from grackle_model.fft import fft_pass  # noqa: E402

N = 256
SCHED_FWD, SCHED_INV, SCHED_NINV, SCHED_NFWD = 0, 1, 2, 3
KIND = {SCHED_FWD: "F", SCHED_INV: "I", SCHED_NINV: "NI", SCHED_NFWD: "NF"}
FLUSH_PASSES = 2


def tone(rng, amplitude=32767):
    bin_index = rng.randrange(N)
    phase = rng.uniform(0.0, 2.0 * math.pi)
    words = []
    for n in range(N):
        angle = 2.0 * math.pi * bin_index * n / N + phase
        words.append((sat16(round(amplitude * math.cos(angle))),
                      sat16(round(amplitude * math.sin(angle)))))
    return words


def pass_data(rng, shape, last_spectrum):
    if shape == "tone":
        return tone(rng)
    if shape == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(N)]
    if shape == "small":
        return [(rng.randint(-1500, 1500), rng.randint(-1500, 1500)) for _ in range(N)]
    if shape == "corner":
        values = (-32768, -32767, -1, 0, 1, 32767)
        return [(rng.choice(values), rng.choice(values)) for _ in range(N)]
    if shape == "impulse":
        words = [(0, 0)] * N
        words[rng.randrange(N)] = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
        return words
    if shape == "spectrum":
        return last_spectrum
    raise ValueError(shape)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--groups", type=int, default=6)
    parser.add_argument("--stall", type=float, default=0.15)
    parser.add_argument("outdir")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cycles = []        # advance, sched, pos, data for every clock cycle
    expected = []      # valid, sched, pos, data for every advancing input
    shapes = ["tone", "full", "small", "corner", "impulse"]
    counts = {"passes": 0, "stalls": 0, "idle": 0}

    def junk():
        return (rng.randrange(4), rng.randrange(N), rng.getrandbits(32))

    def stall():
        length = rng.choice((1, 1, 1, 2, 3, 7, 30))
        for _ in range(length):
            cycles.append((0,) + junk())
        counts["stalls"] += length

    def emit(sched, words, results):
        for position in range(N):
            while rng.random() < args.stall:
                stall()
            cycles.append((1, sched, position, pack(words[position])))
            if results is None:
                expected.append((0, 0, 0, 0))
            else:
                expected.append((1, sched, position, pack(results[position])))

    # The first pass is a full-scale tone forward, the second its spectrum
    # back through an inverse pass, which returns the tone.
    first = tone(rng)
    spectrum = fft_pass(first, "F")
    natural = [spectrum[BITREV8[k]] for k in range(N)]
    plan = [[(SCHED_FWD, first), (SCHED_INV, natural)]]
    last_spectrum = natural
    for _ in range(args.groups - 1):
        group = []
        for _ in range(rng.randint(1, 6)):
            sched = rng.randrange(4)
            shape = rng.choice(shapes + ["spectrum"] if sched == SCHED_INV else shapes)
            words = pass_data(rng, shape, last_spectrum)
            group.append((sched, words))
            if sched == SCHED_FWD:
                result = fft_pass(words, "F")
                last_spectrum = [result[BITREV8[k]] for k in range(N)]
        plan.append(group)

    for index, group in enumerate(plan):
        for sched, words in group:
            emit(sched, words, fft_pass(words, KIND[sched]))
            counts["passes"] += 1
        for _ in range(FLUSH_PASSES):
            emit(rng.randrange(4), [(0, 0)] * N, None)
        if index == len(plan) - 1:
            break

        # Idle, with junk on the inputs and now and then advance high
        for _ in range(rng.randint(1, 400)):
            advance = int(rng.random() < 0.3)
            cycles.append((advance,) + junk())
            if advance:
                expected.append((0, 0, 0, 0))
            counts["idle"] += 1

    os.makedirs(args.outdir, exist_ok=True)
    with open(os.path.join(args.outdir, "cycles.hex"), "w") as handle:
        for advance, sched, position, data in cycles:
            handle.write(f"{(advance << 42) | (sched << 40) | (position << 32) | data:011x}\n")
    with open(os.path.join(args.outdir, "expected.hex"), "w") as handle:
        for valid, sched, position, data in expected:
            handle.write(f"{(valid << 42) | (sched << 40) | (position << 32) | data:011x}\n")
    with open(os.path.join(args.outdir, "plusargs"), "w") as handle:
        handle.write(f"+cycles={len(cycles)} +inputs={len(expected)}"
                     f" +checks={sum(e[0] for e in expected)}\n")
    print(f"vectors: {counts['passes']} passes, {len(cycles)} cycles, "
          f"{counts['stalls']} stall cycles, {counts['idle']} idle cycles")


if __name__ == "__main__":
    main()
