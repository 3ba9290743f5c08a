#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from grackle_model.arith import BITREV8, pack  # noqa: E402
from grackle_model.fft import N, fft_pass  # noqa: E402
from grackle_model.filter import R8  # noqa: E402
from grackle_model.notch import TAPS, NotchChannel  # noqa: E402

# Script opcodes in bits 31:28. The stand-in engine plays passes and events in script order.
OP_END = 0
OP_E = 1
OP_F = 2
OP_GAP_END = 3
OP_WAIT_RESOLVED = 4
OP_WAIT_ACTIVE = 5
OP_DELAY = 6
OP_THRESH = 7
OP_WAIT_NF = 8
OP_STALL = 9
OP_DEADLINE = 10

# Record: flags (bit 0 done, bit 1 floor read back), count, notched, F*T high and low, the
# window, NI source, NI output, taps, NF source, NF output and mu.
RECORD_WORDS = 5 + 5 * N + TAPS + 1

THRESH = (0x680, 0x040)

# Cycles from the common gap end (the start of the last E pass here) to the second update's
# resolution. With the second NI pass between the first NI and NF passes it is about 2,160;
# one pass pair later it is about 2,650.
SECOND_UPDATE_CYCLES = 2300
MIN_COUNT = (0x04, 0x00)


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.script = []
        self.e_words = []
        self.channels = [NotchChannel(THRESH[c], MIN_COUNT[c]) for c in range(2)]
        self.records = [[], []]
        self.resolved = [0, 0]
        self.whole = [False, False]

    # BLOCKS
    def tone_block(self, tones, noise):
        block = []
        for n in range(N):
            re = self.rng.gauss(0.0, noise)
            im = self.rng.gauss(0.0, noise)
            for bin_index, amplitude in tones:
                phase = 2.0 * math.pi * bin_index * n / N
                re += amplitude * math.cos(phase)
                im += amplitude * math.sin(phase)
            block.append((clamp16(re), clamp16(im)))
        return block

    def full_scale_block(self):
        return [(-32768, -32768)] * N

    # SCRIPT
    def estimate(self, channel, block, dropped=False):
        """E pass; a dropped one meets its channel's update with its first word."""
        emitted = fft_pass(block, "E")
        self.e_words.extend(pack(word) for word in emitted)
        self.script.append((OP_E << 28) | (int(dropped) << 8) | channel)
        if not dropped:
            self.channels[channel].accumulate(block)
            self.whole[channel] = True

    def filter_pass(self, channel, close=False):
        self.script.append((OP_F << 28) | (int(close) << 1) | channel)

    def gap_end(self, channel, held=False):
        """Gap end; a held one comes while the channel still holds an earlier gap end."""
        self.script.append((OP_GAP_END << 28) | channel)
        estimator = self.channels[channel].estimator
        window = estimator.window_contents()
        count = estimator.count
        read_back = not self.whole[channel]
        record = self.channels[channel].update(held=held)
        if record["done"]:
            self.whole[channel] = False
        self.resolved[channel] += 1
        self.records[channel].append(self.make_record(record, count, window, channel, read_back))

    def wait_resolved(self, channel):
        self.script.append((OP_WAIT_RESOLVED << 28) | (self.resolved[channel] << 8) | channel)

    def wait_active(self, channel):
        self.script.append((OP_WAIT_ACTIVE << 28) | channel)

    def set_thresh(self, channel, value):
        self.script.append((OP_THRESH << 28) | (value << 8) | channel)
        self.channels[channel].thresh = value

    def wait_nf(self, channel):
        self.script.append((OP_WAIT_NF << 28) | channel)

    def deadline(self, channel, cycles):
        """Wait for the channel's next resolution, at most `cycles` after its gap end."""
        self.script.append((OP_DEADLINE << 28) | ((cycles // 4) << 16) | (self.resolved[channel] << 8)
                           | channel)

    def stall(self, percent):
        self.script.append((OP_STALL << 28) | (percent << 8))

    def delay(self, cycles):
        self.script.append((OP_DELAY << 28) | cycles)

    def end(self):
        self.script.append(OP_END << 28)

    # EXPECTED RESULTS
    def make_record(self, record, count, window, channel, read_back):
        words = [0] * RECORD_WORDS
        words[1] = count
        words[5:5 + N] = window
        if not record["done"]:
            return words
        design = record["design"]
        product = design["floor"] * (self.channels[channel].thresh & 0xFF)
        words[0] = 1 | (int(read_back) << 1)
        words[2] = design["notched"]
        words[3] = product >> 32
        words[4] = product & 0xFFFFFFFF
        ideal = [(0, 0) if design["mask"][k] else R8[k % 8] for k in range(N)]
        emitted_impulse = [design["impulse"][BITREV8[p]] for p in range(N)]
        padded = design["taps"] + [(0, 0)] * (N - TAPS)
        base = 5 + N
        words[base:base + N] = [pack(w) for w in ideal]
        base += N
        words[base:base + N] = [pack(w) for w in emitted_impulse]
        base += N
        words[base:base + TAPS] = [pack(w) for w in design["taps"]]
        base += TAPS
        words[base:base + N] = [pack(w) for w in padded]
        base += N
        words[base:base + N] = [pack(w) for w in design["response"]]
        base += N
        words[base] = design["mu"]
        return words


def build(seed):
    s = Scenario(seed)
    ingress0 = [(37, 6000.0), (200, 2500.0)]
    ingress1 = [(100, 9000.0)]

    # First gaps: channel 0 has too few blocks and is skipped, channel 1 updates with guard 0
    s.filter_pass(0)
    s.filter_pass(1)
    s.filter_pass(0, close=True)
    s.filter_pass(1, close=True)
    for _ in range(3):
        s.estimate(0, s.tone_block(ingress0, 1500.0))
    for _ in range(2):
        s.estimate(1, s.tone_block(ingress1, 1200.0))
    s.gap_end(0)
    s.gap_end(1)

    # Channel 0 carries its averages into the next gap and meets channel 1's update
    s.wait_resolved(0)
    s.filter_pass(0)
    s.filter_pass(0, close=True)
    for _ in range(2):
        s.estimate(0, s.tone_block(ingress0, 1500.0))
    s.gap_end(0)

    # A block of channel 0 that reaches the estimator during its own update is dropped
    s.wait_active(0)
    s.estimate(0, s.tone_block(ingress0, 1500.0), dropped=True)

    # Channel 1 saturates bin 0 with full-scale blocks, and guard 15 wraps below bin 0
    s.wait_resolved(1)
    s.set_thresh(1, 0xF40)
    s.filter_pass(1)
    s.filter_pass(1, close=True)
    for index in range(36):
        if index % 9:
            s.estimate(1, s.full_scale_block())
        else:
            s.estimate(1, s.tone_block(ingress1, 600.0))

    # Channel 0 restarts its averages with guard 1, and its close block arrives after the
    # floor passes
    s.wait_resolved(0)
    s.set_thresh(0, 0x180)
    s.filter_pass(0)
    for _ in range(4):
        s.estimate(0, s.tone_block(ingress0 + [(150, 4000.0)], 800.0))
    s.gap_end(0)
    s.gap_end(1)
    s.delay(1500)
    s.filter_pass(0, close=True)

    # Channel 1 gap without a block after its update: skipped although MIN_COUNT is 0
    s.wait_resolved(1)
    s.filter_pass(1, close=True)
    s.gap_end(1)
    s.wait_resolved(0)
    s.wait_resolved(1)

    # Ingress at bin 255 with guard 15 wraps above the band edge
    s.set_thresh(0, 0xF80)
    s.filter_pass(0)
    s.filter_pass(0, close=True)
    for _ in range(4):
        s.estimate(0, s.tone_block([(255, 7000.0), (128, 3000.0)], 1000.0))
    s.gap_end(0)

    # Ingress at bins 0 and 254 with guard 1 meets at the band edge
    s.set_thresh(1, 0x140)
    s.filter_pass(1)
    s.filter_pass(1, close=True)
    for _ in range(2):
        s.estimate(1, s.tone_block([(0, 8000.0), (254, 5000.0)], 1000.0))
    s.gap_end(1)
    s.wait_resolved(0)
    s.wait_resolved(1)

    # An E pass right after channel 1's NF pass has its first word out before the update
    # ends. It is dropped whole and not counted, so the next gap finds no block and is skipped.
    s.filter_pass(1)
    s.filter_pass(1, close=True)
    for _ in range(2):
        s.estimate(1, s.tone_block(ingress1, 1000.0))
    s.gap_end(1)
    s.stall(0)
    s.wait_nf(1)
    s.estimate(1, s.tone_block([(64, 5000.0)], 900.0), dropped=True)
    s.delay(600)
    s.stall(25)
    s.filter_pass(1, close=True)
    s.gap_end(1)
    s.wait_resolved(1)

    # A whole block after the skip gives an update again
    s.filter_pass(1, close=True)
    s.estimate(1, s.tone_block(ingress1, 1000.0))
    s.gap_end(1)
    s.wait_resolved(1)

    # A gap end that comes while the channel's update runs has its update skipped, and the
    # skip resolves after that update
    s.filter_pass(1, close=True)
    s.estimate(1, s.tone_block(ingress1, 1000.0))
    s.gap_end(1)
    s.wait_active(1)
    s.gap_end(1, held=True)
    s.wait_nf(1)
    s.filter_pass(1, close=True)
    s.estimate(1, s.tone_block(ingress1, 1000.0))
    s.wait_resolved(1)

    # Both gaps end together right behind their last blocks, without stalls. The second
    # update's NI pass goes between the first update's NI and NF passes.
    s.stall(0)
    s.filter_pass(0)
    s.filter_pass(1)
    s.filter_pass(0, close=True)
    s.filter_pass(1, close=True)
    for _ in range(4):
        s.estimate(0, s.tone_block(ingress0, 1200.0))
        s.estimate(1, s.tone_block(ingress1, 1200.0))
    s.gap_end(0)
    s.gap_end(1)
    s.deadline(0, SECOND_UPDATE_CYCLES)
    s.deadline(1, SECOND_UPDATE_CYCLES)
    s.stall(25)
    s.end()
    return s


def write_hex(path, words, width=8):
    path.write_text("".join(f"{w & ((1 << (4 * width)) - 1):0{width}x}\n" for w in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    s = build(args.seed)
    write_hex(args.out / "script.hex", s.script)
    write_hex(args.out / "e_words.hex", s.e_words)
    config = [THRESH[0], THRESH[1], MIN_COUNT[0], MIN_COUNT[1], len(s.records[0]), len(s.records[1])]
    write_hex(args.out / "config.hex", config)
    for c in range(2):
        flat = [w for record in s.records[c] for w in record]
        write_hex(args.out / f"expect{c}.hex", flat or [0])
    summary = []
    for c in range(2):
        for r in s.records[c]:
            kind = "skip" if not r[0] & 1 else "update, floor read back" if r[0] & 2 else "update"
            summary.append(f"channel {c}: {kind} count {r[1]} notched {r[2]}")
    (args.out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
