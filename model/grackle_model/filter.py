"""Weighting, inverse pass and overlap-add of one channel's stream.

A stream segment runs from a core reset or a long gap end to the next
long gap start. It is cut into blocks of 192 new samples, each padded
with 64 zeros, and closed by a close block of the 0 to 191 samples left
over. Every block of a segment uses the response that was in effect when
the segment started.

A close block is run at every long gap start, also when it holds no
sample and no tail is valid. Its first filtered index is then the gap
start, and it emits 64 zero samples.
"""

from .arith import BITREV8, cmul_q15, sat16
from .fft import N, fft_pass

BLOCK_NEW = 192
TAIL_LEN = 64
GROUP_DELAY = 32

# 32-sample delay used while the channel has no valid response
R8 = (
    (32767, 0),
    (23170, -23170),
    (0, -32767),
    (-23170, -23170),
    (-32767, 0),
    (-23170, 23170),
    (0, 32767),
    (23170, 23170),
)

ZERO = (0, 0)


def default_response():
    """The R8 delay in mem_resp order (position p holds bin bitrev8(p))."""
    return [R8[BITREV8[p] % 8] for p in range(N)]


def weight(emitted, response):
    """Weight an F pass output (emission order) by a response in mem_resp order.

    `response` is None when the response-valid flag is clear, which selects
    R8[k mod 8] for bin k.
    """
    if response is None:
        response = default_response()
    return [cmul_q15(x, h) for x, h in zip(emitted, response)]


def spectrum_in_bin_order(emitted):
    """Reorder a weighted spectrum for the I pass, which reads bins in natural order."""
    spectrum = [ZERO] * N
    for position, word in enumerate(emitted):
        spectrum[BITREV8[position]] = word
    return spectrum


def filter_block(samples, response, tail, close):
    """Filter one block of m <= 192 new samples.

    `tail` is the 64-word tail of the previous block, or None when it is
    not valid. Returns (emitted, new_tail): the m + 64 (close block) or
    192 (ordinary block) output samples in time order, and the tail the
    block leaves behind (None after a close block).
    """
    count = len(samples)
    if count > BLOCK_NEW or (not close and count != BLOCK_NEW):
        raise ValueError("a filter block holds 192 samples, a close block 0 to 191")

    block = list(samples) + [ZERO] * (N - count)
    forward = fft_pass(block, "F")
    weighted = weight(forward, response)
    inverse = fft_pass(spectrum_in_bin_order(weighted), "I")

    time_domain = [ZERO] * N
    for position, word in enumerate(inverse):
        time_domain[BITREV8[position]] = word

    emit_count = count + TAIL_LEN if close else BLOCK_NEW
    emitted = []
    for n in range(emit_count):
        y = time_domain[n]
        if tail is not None and n < TAIL_LEN:
            t = tail[n]
            y = (sat16(y[0] + t[0]), sat16(y[1] + t[1]))
        emitted.append(y)

    new_tail = None if close else time_domain[BLOCK_NEW:]
    return emitted, new_tail


class ChannelStream:
    """Overlap-add state of one channel.

    Samples are pushed with their absolute index. Filtered samples come
    back as (index, (i, q)) pairs, index being the filtered index
    first + n of the block that emitted them.
    """

    def __init__(self):
        self.response = None
        self.tail = None
        self.pending = []
        self.first = None
        self.blocks = 0
        self.close_blocks = 0

    def start_segment(self, response):
        """Begin a segment that will use `response` (None for R8)."""
        self.response = response
        self.tail = None
        self.pending = []
        self.first = None

    def push(self, index, word):
        if not self.pending:
            self.first = index
        self.pending.append(word)
        if len(self.pending) < BLOCK_NEW:
            return []
        return self._run(close=False)

    def close(self, gap_start):
        """Close the segment at a long gap that starts at index `gap_start`."""
        if not self.pending:
            self.first = gap_start
        output = self._run(close=True)
        self.close_blocks += 1
        return output

    def _run(self, close):
        emitted, self.tail = filter_block(self.pending, self.response, self.tail, close)
        first = self.first
        self.pending = []
        self.first = None
        self.blocks += 1
        return [(first + n, word) for n, word in enumerate(emitted)]
