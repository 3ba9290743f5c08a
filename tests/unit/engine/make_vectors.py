#!/usr/bin/env python3
"""Vectors for the engine and overlap-add unit test.

Writes the blocks, samples, responses, burst windows, notch passes and
estimation blocks that the testbench stand-ins play, and the burst samples
that must come out of the equalizer FIFO, computed with the reference model.
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from grackle_model.arith import pack, unpack  # noqa: E402
from grackle_model.fft import fft_pass  # noqa: E402
from grackle_model.filter import BLOCK_NEW, GROUP_DELAY, filter_block  # noqa: E402

BUFFER = 512


def random_sample(rng, loud):
    limit = 32767 if loud else 12000
    return (rng.randint(-limit, limit), rng.randint(-limit, limit))


def make_stream(rng, first, blocks, close_count, loud_block=None):
    """Samples of one stream segment: `blocks` ordinary blocks and a close block."""
    count = blocks * BLOCK_NEW + close_count
    samples = []
    for n in range(count):
        samples.append(random_sample(rng, loud_block is not None and n // BLOCK_NEW == loud_block))
    return {"first": first, "samples": samples, "blocks": blocks, "close": close_count}


def filter_stream(stream, response):
    """Filtered (index, word) pairs of a stream through the model's block arithmetic."""
    out = []
    tail = None
    first = stream["first"]
    samples = stream["samples"]
    for b in range(stream["blocks"] + 1):
        close = b == stream["blocks"]
        chunk = samples[b * BLOCK_NEW:(b + 1) * BLOCK_NEW] if not close else samples[b * BLOCK_NEW:]
        emitted, tail = filter_block(chunk, response, tail, close)
        base = first + b * BLOCK_NEW
        out.extend(((base + n) & 0xFFFF, w) for n, w in enumerate(emitted))
    return out


def make_windows(rng, stream, count):
    """Bursts inside a stream, as (start, length) in input indices."""
    total = len(stream["samples"])
    cuts = sorted(rng.sample(range(0, total // 2), count * 2))
    windows = []
    for k in range(count):
        start = cuts[2 * k] * 2
        length = max(32, (cuts[2 * k + 1] - cuts[2 * k]) * 2)
        if start + length > total:
            length = (total - start) // 2 * 2
        if windows and start < windows[-1][0] + windows[-1][1]:
            continue
        if length >= 32:
            windows.append((start, length))
    return [((stream["first"] + s) & 0xFFFF, n, 0) for s, n in windows]


def burst_words(chan, filtered, windows):
    """Equalizer FIFO words {last, first, chan, q, i} of the samples inside windows."""
    by_index = {}
    order = []
    for index, word in filtered:
        by_index.setdefault(index, []).append(word)
        order.append(index)
    words = []
    for start, length, gap in windows:
        if gap:
            continue
        base = (start + GROUP_DELAY) & 0xFFFF
        for d in range(length):
            index = (base + d) & 0xFFFF
            if index not in by_index:
                continue
            word = by_index[index][0]
            flags = (int(d == length - 1) << 2) | (int(d == 0) << 1) | chan
            words.append((flags << 32) | pack(word))
    return words


def block_list(rng, streams, with_response, delays):
    """Framer blocks of a channel with the block each must wait for before its samples are written."""
    blocks = []
    for s, stream in enumerate(streams):
        for b in range(stream["blocks"] + 1):
            close = b == stream["blocks"]
            count = stream["close"] if close else BLOCK_NEW
            first = (stream["first"] + b * BLOCK_NEW) & 0xFFFF
            samples = stream["samples"][b * BLOCK_NEW:b * BLOCK_NEW + count]
            blocks.append({"first": first, "count": count, "close": int(close),
                           "addr": first % BUFFER, "resp": int(with_response[s]),
                           "delay": delays(), "samples": samples})
    for i, blk in enumerate(blocks):
        wait = -1
        mine = {(blk["addr"] + n) % BUFFER for n in range(blk["count"])}
        for j in range(i):
            other = blocks[j]
            if mine & {(other["addr"] + n) % BUFFER for n in range(other["count"])}:
                wait = j
        blk["wait"] = wait
    return blocks


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(f"{line}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--paced", action="store_true",
                        help="space the blocks about as far apart as full input rate does")
    parser.add_argument("outdir")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.outdir, exist_ok=True)

    # STREAMS
    # Channel 0 runs on the default response, closes, and restarts on a new
    # response. Channel 1 has a response from the start, crosses the index
    # wrap, closes with an empty block and restarts.
    a_close = rng.randint(1, 191)
    stream_a = make_stream(rng, 0, 3, a_close, loud_block=1)
    gap_a = len(stream_a["samples"])
    stream_b = make_stream(rng, gap_a + 300, 2, rng.randint(1, 191))
    stream_c = make_stream(rng, 65200, 4, 0, loud_block=2)
    stream_d = make_stream(rng, (65200 + 4 * BLOCK_NEW + 400) & 0xFFFF, 2, 191)

    response0 = [random_sample(rng, True) for _ in range(256)]
    response1 = [random_sample(rng, True) for _ in range(256)]

    filtered0 = filter_stream(stream_a, None) + filter_stream(stream_b, response0)
    filtered1 = filter_stream(stream_c, response1) + filter_stream(stream_d, response1)

    # WINDOWS
    # Long gaps stand among the bursts in map order.
    windows0 = make_windows(rng, stream_a, 3)
    windows0.append((gap_a & 0xFFFF, 300, 1))
    windows0 += make_windows(rng, stream_b, 2)
    # A long burst across the index wrap keeps the FIFO full for a while.
    gap_c = (stream_c["first"] + len(stream_c["samples"])) & 0xFFFF
    windows1 = [((stream_c["first"] + 10) & 0xFFFF, 700, 0), (gap_c, 400, 1)]
    windows1 += make_windows(rng, stream_d, 2)

    expect0 = burst_words(0, filtered0, windows0)
    expect1 = burst_words(1, filtered1, windows1)

    def delays():
        if args.paced:
            return rng.randint(300, 1200)
        return rng.choice([0, 0, 0, 0, rng.randint(1, 40), rng.randint(100, 700)])

    blocks0 = block_list(rng, [stream_a, stream_b], [False, True], delays)
    blocks1 = block_list(rng, [stream_c, stream_d], [True, True], delays)

    for c, (blocks, windows, expect, response) in enumerate(
            [(blocks0, windows0, expect0, response0), (blocks1, windows1, expect1, response1)]):
        write_lines(os.path.join(args.outdir, f"blocks{c}.txt"),
                    [len(blocks)] + [f"{b['first']} {b['count']} {b['close']} {b['addr']} "
                                     f"{b['wait']} {b['resp']} {b['delay']}" for b in blocks])
        write_lines(os.path.join(args.outdir, f"samples{c}.txt"),
                    [f"{pack(w):08x}" for b in blocks for w in b["samples"]])
        write_lines(os.path.join(args.outdir, f"resp{c}.txt"), [f"{pack(w):08x}" for w in response])
        write_lines(os.path.join(args.outdir, f"windows{c}.txt"),
                    [len(windows)] + [f"{s} {n} {g}" for s, n, g in windows])
        write_lines(os.path.join(args.outdir, f"expect{c}.txt"),
                    [len(expect)] + [f"{w:09x}" for w in expect])

    # NOTCH PASSES AND ESTIMATION BLOCKS
    notch = [(1500, 3, 1), (2600, 4, 1), (5200, 3, 0), (5300, 4, 0)]
    nd_lines = [len(notch)]
    nd_words = []
    nd_expect = []
    for time, kind, chan in notch:
        nd_lines.append(f"{time} {kind} {chan}")
        words = [random_sample(rng, False) for _ in range(256)]
        if kind == 4:
            words = [w if n <= 64 else (0, 0) for n, w in enumerate(words)]
        nd_words += [f"{pack(w):08x}" for w in words]
        nd_expect += [f"{pack(w):08x}" for w in fft_pass(words, "NI" if kind == 3 else "NF")]
    write_lines(os.path.join(args.outdir, "notch.txt"), nd_lines)
    write_lines(os.path.join(args.outdir, "notch_words.txt"), nd_words)
    write_lines(os.path.join(args.outdir, "notch_expect.txt"), nd_expect)

    estimation = [(900, 1, 7), (1400, 0, 300), (1450, 1, 100), (5150, 0, 20), (7000, 1, 0)]
    write_lines(os.path.join(args.outdir, "estimation.txt"),
                [len(estimation)] + [f"{t} {c} {a}" for t, c, a in estimation])

    print(f"channel 0: {len(blocks0)} blocks, {len(expect0)} burst samples; "
          f"channel 1: {len(blocks1)} blocks, {len(expect1)} burst samples")


if __name__ == "__main__":
    main()
