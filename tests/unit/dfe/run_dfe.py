#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from grackle_model.dfe import Equalizer, EqualizerSettings  # noqa: E402

PDK_VERILOG = "/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
RTL_FILES = ["grackle_pkg.sv", "clock_gate.sv", "xfer_fifo.sv", "dfe_csa_tree.sv",
             "dfe_multiples.sv", "dfe_level_product.sv", "dfe_step.sv", "dfe_tap.sv", "dfe_feedback.sv",
             "dfe_slicer.sv", "sym_port.sv", "dfe.sv"]

# Channel at half-symbol spacing, main tap on the on-time sample.
ISI = np.array([0.92 * np.exp(0.35j), 0.30 - 0.10j, 0.28 * np.exp(-0.9j), 0.12j, -0.10, 0.05 + 0.04j])

# Per seed parity: (constellation, spacing, MU_FF, MU_FB, preamble field) for each channel.
CASES = [
    [(1, 2048, 14, 6, 40), (2, 1024, 15, 8, 24)],
    [(0, 3000, 13, 4, 32), (3, 512, 15, 10, 28)],
]


def eq_cfg_word(constellation, mu_ff, mu_fb, preamble):
    return constellation | (mu_ff << 4) | (mu_fb << 10) | (preamble << 16)


def sym_word(symbol, channel):
    i, q = symbol.value
    return ((int(symbol.train) << 35) | (int(symbol.last) << 34) | (int(symbol.first) << 33)
            | (channel << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF))


def make_bursts(rng, channel, case, codes, burst_count, train_only):
    """Samples with flags, the model's symbol words and the sent levels of one channel."""
    constellation, spacing, mu_ff, mu_fb, preamble_field = case
    levels = 2 << constellation
    settings = EqualizerSettings.from_registers(
        eq_cfg_word(constellation, mu_ff, mu_fb, preamble_field), spacing, codes)

    samples = []
    expected = []
    sent = []
    for _ in range(burst_count):
        length = int(rng.integers(20, 33)) if train_only else int(rng.integers(24, 110))
        values = []
        for n in range(length):
            if n < settings.preamble_length:
                values.append(settings.reference(n))
            else:
                values.append((2 * int(rng.integers(levels)) - (levels - 1),
                               2 * int(rng.integers(levels)) - (levels - 1)))
        symbols = np.array([complex(*v) for v in values]) * spacing
        upsampled = np.zeros(2 * length, dtype=complex)
        upsampled[0::2] = symbols
        received = np.convolve(upsampled, ISI)[:2 * length]
        received += rng.normal(0, 0.01 * spacing, 2 * length) + 1j * rng.normal(0, 0.01 * spacing, 2 * length)
        words = [(int(np.clip(np.round(r.real), -32768, 32767)), int(np.clip(np.round(r.imag), -32768, 32767)))
                 for r in received]

        equalizer = Equalizer(settings, ff_taps=TAPS)
        for k, word in enumerate(words):
            first = k == 0
            last = k == len(words) - 1
            samples.append((word, first, last))
            symbol = equalizer.push(word, first=first, last=last)
            if symbol is not None:
                expected.append(sym_word(symbol, channel))
        sent.extend(values)
    return samples, expected, sent


def interleave(rng, streams, idle):
    """Merge the channels' sample streams at random points, with random idle cycles if asked."""
    order = []
    position = [0, 0]
    channel = 0
    while position[0] < len(streams[0]) or position[1] < len(streams[1]):
        if rng.random() < 0.35 or position[channel] >= len(streams[channel]):
            channel = 1 - channel
        if position[channel] >= len(streams[channel]):
            continue
        word, first, last = streams[channel][position[channel]]
        position[channel] += 1
        roll = rng.random() if idle else 0.0
        gap = 0 if roll < 0.6 else int(rng.integers(1, 6)) if roll < 0.97 else int(rng.integers(20, 200))
        packed = ((int(last) << 34) | (int(first) << 33) | (channel << 32)
                  | ((word[1] & 0xFFFF) << 16) | (word[0] & 0xFFFF))
        order.append((gap << 35) | packed)
    return order


def build(rtl_dir, work, simulator):
    """Compile the testbench and return the command that runs it."""
    sources = [os.path.join(rtl_dir, name) for name in RTL_FILES]
    sources += [os.path.join(PDK_VERILOG, "primitives.v"), os.path.join(PDK_VERILOG, "sky130_fd_sc_hd.v")]
    sources.append(os.path.join(ROOT, "tests", "unit", "dfe", "tb_dfe.sv"))
    if simulator == "icarus":
        # Icarus skips the concurrent assertions.
        image = os.path.join(work, "tb_dfe.vvp")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#0", f"-Ptb_dfe.FF_TAPS={TAPS}",
                   "-s", "tb_dfe", "-o", image] + sources
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(image):
            print(result.stdout[-3000:], result.stderr[-3000:])
            raise SystemExit("FAIL: build")
        return ["vvp", "-n", image]

    binary = os.path.join(work, "obj", "Vtb_dfe")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=#0", f"-GFF_TAPS={TAPS}", "--top-module", "tb_dfe",
               "-Mdir", os.path.join(work, "obj"), "-j", "3"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(binary):
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit("FAIL: build")
    return [binary]


def error_power(values, sent, spacing):
    soft = np.array([complex(i, q) for i, q in values])
    ideal = np.array([complex(*v) for v in sent]) * spacing
    return float(np.mean(np.abs(soft - ideal) ** 2)) / spacing ** 2


def main():
    global TAPS
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bursts", type=int, default=6)
    parser.add_argument("--ready", type=int, default=60, help="percent of clk_qtr cycles with sym_ready high")
    parser.add_argument("--no-idle", action="store_true", help="offer a sample in every clk_half cycle")
    parser.add_argument("--train", action="store_true",
                        help="every symbol a training symbol; requires PERF_SCYC = 3 * PERF_SYMS")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--work", default=None)
    args = parser.parse_args()
    TAPS = args.taps
    name = f"{args.simulator}_taps{TAPS}_seed{args.seed}_ready{args.ready}" + ("_noidle" if args.no_idle else "")
    name += "_train" if args.train else ""
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "dfe", name))
    os.makedirs(work, exist_ok=True)

    rng = np.random.default_rng(args.seed)
    case = CASES[args.seed % len(CASES)]
    if args.train:
        case = [c[:4] + (32,) for c in case]
    codes = []
    streams = []
    expected = []
    sent = []
    for channel in range(2):
        levels = 2 << case[channel][0]
        channel_codes = [int(rng.integers(levels)) | (int(rng.integers(levels)) << 4) for _ in range(32)]
        codes.append(channel_codes)
        samples, words, values = make_bursts(rng, channel, case[channel], channel_codes, args.bursts,
                                                args.train)
        streams.append(samples)
        expected.append(words)
        sent.append(values)

    stimulus = interleave(rng, streams, not args.no_idle)
    symbols = len(expected[0]) + len(expected[1])
    settings = [eq_cfg_word(c[0], c[2], c[3], c[4]) for c in case] + [c[1] for c in case]
    settings += [len(stimulus), symbols]
    with open(os.path.join(work, "settings.hex"), "w") as f:
        f.write("".join(f"{v:08x}\n" for v in settings))
    with open(os.path.join(work, "preamble.hex"), "w") as f:
        f.write("".join(f"{v:02x}\n" for v in codes[0] + codes[1]))
    with open(os.path.join(work, "stimulus.hex"), "w") as f:
        f.write("".join(f"{v:011x}\n" for v in stimulus))

    if os.path.exists(os.path.join(work, "received.hex")):
        os.remove(os.path.join(work, "received.hex"))
    simulation = build(args.rtl, work, args.simulator)
    run = subprocess.run(simulation + [f"+dir={work}", f"+ready={args.ready}"], capture_output=True, text=True,
                         timeout=900)
    log = run.stdout + run.stderr
    with open(os.path.join(work, "sim.log"), "w") as f:
        f.write(log)
    failures = []
    if run.returncode != 0:
        failures.append(f"simulator exit {run.returncode}")
    perf = None
    back_to_back = None
    for line in log.splitlines():
        if line.startswith("RESULT"):
            print(line)
        if line.startswith("RESULT perf_syms"):
            fields = line.split()
            perf = (int(fields[2]), int(fields[4]))
        if line.startswith("RESULT back_to_back"):
            back_to_back = [int(v) for v in line.split()[2:]]
        if "ERROR" in line or "Assertion failed" in line or "%Error" in line or "FATAL" in line:
            failures.append(line.strip())

    received = [[], []]
    with open(os.path.join(work, "received.hex")) as f:
        for line in f:
            word = int(line, 16)
            received[(word >> 32) & 1].append(word)

    for channel in range(2):
        got = received[channel]
        want = expected[channel]
        if len(got) != len(want):
            failures.append(f"channel {channel}: {len(got)} symbols, expected {len(want)}")
        mismatches = [n for n in range(min(len(got), len(want))) if got[n] != want[n]]
        if mismatches:
            n = mismatches[0]
            failures.append(f"channel {channel}: {len(mismatches)} mismatching symbols, first at {n}: "
                            f"{got[n]:09x} expected {want[n]:09x}")
        print(f"channel {channel}: {len(got)} symbols compared, {len(mismatches)} mismatches")

    # TRAINING
    # Error power against the sent levels, in units of D^2, for each burst's first four symbols,
    # its last four preamble symbols and its data symbols.
    for channel in range(2):
        spacing = case[channel][1]
        values = [((w & 0xFFFF) - ((w & 0x8000) << 1), ((w >> 16) & 0xFFFF) - ((w & 0x80000000) >> 15))
                  for w in received[channel]]
        flags = [((w >> 33) & 1, (w >> 35) & 1) for w in received[channel]]
        if len(values) != len(sent[channel]):
            continue
        early, late, data = [], [], []
        start = 0
        for n in range(1, len(values) + 1):
            if n == len(values) or flags[n][0]:
                train_end = start + sum(t for _, t in flags[start:n])
                early += range(start, start + 4)
                late += range(max(start, train_end - 4), train_end)
                data += range(train_end, n)
                start = n
        with np.errstate(all="ignore"):
            powers = [error_power([values[k] for k in group], [sent[channel][k] for k in group], spacing)
                      if group else float("nan") for group in (early, late, data)]
        print(f"channel {channel}: error power / D^2  first four {powers[0]:.4f}  "
              f"end of preamble {powers[1]:.4f}  data {powers[2]:.4f}")
        if args.train:
            if not all(t for _, t in flags):
                failures.append(f"channel {channel}: a symbol left without the preamble flag")
            if not powers[1] < 0.25 * powers[0]:
                failures.append(f"channel {channel}: training did not reduce the error")
        elif not powers[2] < 0.25 * powers[0]:
            failures.append(f"channel {channel}: training did not reduce the error")

    # RATE
    # With every symbol training and the input never idle, symbols wait from the first pair on, so
    # the counted cycles are three a symbol plus the first symbol's issue cycle.
    if args.train:
        if perf is None:
            failures.append("no PERF result")
        elif perf[0] != symbols or perf[1] != 3 * perf[0] + 1:
            failures.append(f"PERF_SYMS {perf[0]} of {symbols} symbols, PERF_SCYC {perf[1]}, "
                            f"expected {3 * symbols + 1}")
        elif back_to_back is None or min(back_to_back) == 0:
            failures.append(f"no training symbol followed one of its own channel at once: {back_to_back}")
        else:
            print(f"rate: {perf[1]} cycles for {perf[0]} training symbols, {perf[1] / perf[0]:.3f} a symbol")

    if failures:
        for line in failures[:20]:
            print("FAIL:", line)
        print(f"FAIL dfe taps={TAPS} seed={args.seed} simulator={args.simulator}")
        return 1
    print(f"PASS dfe taps={TAPS} seed={args.seed} simulator={args.simulator}")
    return 0


if __name__ == "__main__":
    TAPS = 8
    sys.exit(main())
