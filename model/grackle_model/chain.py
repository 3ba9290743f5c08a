"""Whole-block model: samples and burst map in, soft symbols and status out.

simulate() runs both channels independently, since nothing but timing
joins them. Each channel's samples are walked in index order. A long
gap closes the stream, feeds its whole 256-sample groups to the
estimator and decides an update after the last one. Every stream sample
goes through overlap-add, and the filtered samples inside a burst window
(shifted by the group delay) go to the equalizer.

Map entry starts are 16-bit. Each is placed at the first absolute index
at or after the end of the channel's previous entry (or index 0) that
matches it modulo 2**16, so consecutive entries must lie less than
65,536 samples apart.

The gap samples after the last whole estimation block belong to neither
the stream nor the estimator. Stream samples that do not yet fill a block
when the input ends are not emitted. Each update is decided after its
gap's last block and takes effect at the gap end.

Which updates the designer skips because the channel still held an earlier
gap end, and which estimation blocks the engine drops or skips, depend on
timing. They are given by number: held_gaps counts the channel's long gaps
from 0, lost_blocks its estimation blocks from 0. Every other block is
accumulated and every other update is decided on the count.
"""

from dataclasses import dataclass, field

from .arith import pack, unpack
from .dfe import FF_TAPS, PREAMBLE_MAX, Equalizer, EqualizerSettings
from .filter import GROUP_DELAY, ChannelStream
from .notch import NotchChannel

LONG_GAP = 256
KIND_BURST = 0
KIND_GAP = 1


# MAP AND SYMBOL WORDS

def encode_map(chan, kind, start, length):
    """Pack a burst map entry into a 34-bit map_data word."""
    return ((chan & 1)
            | ((kind & 1) << 1)
            | ((start & 0xFFFF) << 2)
            | ((length & 0xFFFF) << 18))


def decode_map(word):
    """Split a map_data word into (chan, kind, start, length)."""
    return (word & 1, (word >> 1) & 1, (word >> 2) & 0xFFFF, (word >> 18) & 0xFFFF)


def encode_sym(value, chan, first, last, train):
    """Pack a soft symbol (i, q) and its flags into a 36-bit sym_data word."""
    return (pack(value)
            | ((chan & 1) << 32)
            | (int(bool(first)) << 33)
            | (int(bool(last)) << 34)
            | (int(bool(train)) << 35))


def decode_sym(word):
    """Split a sym_data word into ((i, q), chan, first, last, train)."""
    return (unpack(word & 0xFFFFFFFF),
            (word >> 32) & 1,
            bool((word >> 33) & 1),
            bool((word >> 34) & 1),
            bool((word >> 35) & 1))


# CONFIGURATION

@dataclass
class ChannelConfig:
    """Channel registers at their reset values, preamble as 32 codes."""

    thresh: int = 0x680
    min_count: int = 0x04
    eq_cfg: int = 0x00100CE0
    eq_scale: int = 0x0800
    preamble: list = field(default_factory=lambda: [0] * PREAMBLE_MAX)

    @classmethod
    def coerce(cls, value):
        """Accept a ChannelConfig, None or a dict keyed by register name."""
        if value is None:
            return cls()
        if isinstance(value, cls):
            return value
        fields = {key.lower(): item for key, item in dict(value).items()}
        return cls(**fields)


# RESULT

@dataclass
class ChannelResult:
    """Everything the model predicts for one channel."""

    symbols: list = field(default_factory=list)      # 36-bit sym_data words in order
    updates: list = field(default_factory=list)      # per decided update: done, count, gap_start, gap_length, notched
    averages: list = field(default_factory=list)     # 256 mem_avg words
    count: int = 0
    response: list = None                            # 256 packed mem_resp words, or None
    resp_valid: bool = False
    updates_done: int = 0
    updates_skipped: int = 0
    notched: int = 0
    estimation_blocks: int = 0
    filter_blocks: int = 0                           # close blocks included
    close_blocks: int = 0
    filtered: list = field(default_factory=list)     # (index, word, in_burst, first, last)


def _resolve(entries):
    """Place 16-bit starts at absolute indices, in arrival order."""
    placed = []
    end = 0
    for kind, start, length in entries:
        absolute = end + ((start - end) & 0xFFFF)
        placed.append((kind, absolute, length))
        end = absolute + length
    return placed


def _sample_word(sample):
    if isinstance(sample, tuple):
        return sample
    return unpack(sample)


def simulate_channel(chan, samples, entries, config, ff_taps=FF_TAPS, keep_filtered=True,
                     held_gaps=(), lost_blocks=()):
    """Run one channel. `entries` is its list of (kind, start, length)."""
    config = ChannelConfig.coerce(config)
    placed = _resolve(entries)
    gaps = [(start, length) for kind, start, length in placed
            if kind == KIND_GAP and length >= LONG_GAP]
    bursts = [(start, length) for kind, start, length in placed if kind == KIND_BURST]

    notch = NotchChannel(config.thresh, config.min_count)
    settings = EqualizerSettings.from_registers(config.eq_cfg, config.eq_scale, config.preamble)
    equalizer = Equalizer(settings, ff_taps)
    stream = ChannelStream()
    stream.start_segment(None)
    result = ChannelResult()

    # Burst windows in filtered indices
    windows = [(start + GROUP_DELAY, start + length + GROUP_DELAY - 1) for start, length in bursts]
    window_index = 0

    def deliver(filtered):
        nonlocal window_index
        for index, word in filtered:
            while window_index < len(windows) and windows[window_index][1] < index:
                window_index += 1
            in_burst = False
            first = False
            last = False
            if window_index < len(windows):
                low, high = windows[window_index]
                if low <= index <= high:
                    in_burst = True
                    first = index == low
                    last = index == high
            if keep_filtered:
                result.filtered.append((index, pack(word), in_burst, first, last))
            if in_burst:
                symbol = equalizer.push(word, first, last)
                if symbol is not None:
                    result.symbols.append(encode_sym(symbol.value, chan, symbol.first,
                                                     symbol.last, symbol.train))

    gap_index = 0
    gap_block = []
    for index, sample in enumerate(samples):
        word = _sample_word(sample)

        while gap_index < len(gaps) and gaps[gap_index][0] + gaps[gap_index][1] <= index:
            gap_index += 1
        if gap_index > 0 and index == gaps[gap_index - 1][0] + gaps[gap_index - 1][1]:
            stream.start_segment(notch.response if notch.resp_valid else None)

        in_gap = gap_index < len(gaps) and gaps[gap_index][0] <= index
        if not in_gap:
            deliver(stream.push(index, word))
            continue

        # Long gap: close, estimate, update
        gap_start, gap_length = gaps[gap_index]
        offset = index - gap_start
        if offset == 0:
            deliver(stream.close(gap_start))
            gap_block = []
        if offset >= (gap_length // LONG_GAP) * LONG_GAP:
            continue
        gap_block.append(word)
        if len(gap_block) < LONG_GAP:
            continue
        if result.estimation_blocks not in lost_blocks:
            notch.accumulate(gap_block)
        result.estimation_blocks += 1
        gap_block = []
        if offset + 1 == (gap_length // LONG_GAP) * LONG_GAP:
            record = notch.update(held=gap_index in held_gaps)
            record["gap_start"] = gap_start & 0xFFFF
            record["gap_length"] = gap_length
            result.updates.append(record)

    result.averages = notch.estimator.window_contents()
    result.count = notch.estimator.count
    result.response = [pack(h) for h in notch.response] if notch.response is not None else None
    result.resp_valid = notch.resp_valid
    result.updates_done = notch.updates_done
    result.updates_skipped = notch.updates_skipped
    result.notched = notch.notched
    result.filter_blocks = stream.blocks
    result.close_blocks = stream.close_blocks
    return result


def simulate(samples, map_entries, config=None, ff_taps=FF_TAPS, keep_filtered=True,
             held_gaps=((), ()), lost_blocks=((), ())):
    """Run both channels.

    samples: [list0, list1] of 32-bit sample words (or (i, q) tuples),
    index 0 first after a core reset. map_entries: (chan, kind, start,
    length) tuples or 34-bit map_data words, each channel's in order.
    config: None or two ChannelConfig (or dicts keyed by register name).
    held_gaps, lost_blocks: for each channel, as for simulate_channel.
    Returns a list of two ChannelResult.
    """
    configs = list(config) if config is not None else [None, None]
    per_channel = [[], []]
    for entry in map_entries:
        if isinstance(entry, int):
            entry = decode_map(entry)
        chan, kind, start, length = entry
        per_channel[chan].append((kind, start, length))
    return [simulate_channel(c, samples[c], per_channel[c], configs[c], ff_taps, keep_filtered,
                             held_gaps[c], lost_blocks[c])
            for c in range(2)]
