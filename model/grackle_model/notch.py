"""Spectral estimator and notch designer of one channel.

The estimator sums |X[k]|**2 >> 4 over the E passes of quiet gaps. An
update turns the averages into a mask, the mask into 65 Hamming-windowed
taps through the NI pass, and the taps into H[k] through the NF pass.

After an update, words 0 to 64 of the channel's average window hold the
taps packed as sample words (I in bits 15:0, Q in bits 31:16), and the
other words keep their averages until the next block overwrites them.
NOTCHED keeps the count of the last update that was done, so a skipped
update leaves it unchanged.
"""

import math

from .arith import BITREV8, pack, rsh, sat16
from .fft import N, fft_pass
from .filter import R8

TAPS = 65
COUNT_MAX = 255
AVG_MAX = 2**32 - 1


def hamming(n):
    """Window weight w[n] for tap n = 0..64, with w[32] = 32767."""
    return math.floor(32767.0 * (0.54 - 0.46 * math.cos(2.0 * math.pi * n / 64)) + 0.5)


HAMMING = tuple(hamming(n) for n in range(TAPS))


class Estimator:
    """Averages and block count of one channel, as held in mem_avg."""

    def __init__(self):
        self.averages = [0] * N
        self.count = 0
        # Words 0..64 hold packed taps after an update until the next block. None stands for
        # a word's power-up content, which nothing clears (only the block count is reset).
        self.words = [None] * N

    def accumulate(self, block):
        """Run the E pass on 256 gap samples and add their powers."""
        emitted = fft_pass(block, "E")
        for position, (re, im) in enumerate(emitted):
            k = BITREV8[position]
            power = (re * re + im * im) >> 4
            if self.count == 0:
                self.averages[k] = power
            else:
                self.averages[k] = min(self.averages[k] + power, AVG_MAX)
            self.words[k] = self.averages[k]
        self.count = min(self.count + 1, COUNT_MAX)

    def window_contents(self):
        """The channel's 256 mem_avg words as the average window reads them (None: not
        written since power-up, any value)."""
        return list(self.words)


def noise_floor(averages):
    """Floor passes 1 and 2: the mean, then the mean clipped at twice it."""
    mu = sum(averages) >> 8
    floor = sum(min(a, 2 * mu) for a in averages) >> 8
    return mu, floor


def notch_mask(averages, floor, thresh):
    """Notched bins: every bin within the guard g of a bin with 16 * A[k] > F * T.

    thresh is the THRESH register: T in bits 7:0 and g in bits 11:8. The
    guard wraps around the band, since bin 255 lies next to bin 0.
    """
    level = thresh & 0xFF
    guard = (thresh >> 8) & 0xF
    above = [16 * a > floor * level for a in averages]
    return [any(above[(k + d) % N] for d in range(-guard, guard + 1)) for k in range(N)]


def design(averages, thresh):
    """Compute one update from the averages and the threshold T.

    Returns a dict with the floor passes (mu, floor), the mask, the
    notched bin count, the NI output h in time order, the 65 windowed
    taps and the response H in mem_resp order (position p holds bin
    bitrev8(p)).
    """
    mu, floor = noise_floor(averages)
    mask = notch_mask(averages, floor, thresh)

    ideal = [(0, 0) if mask[k] else R8[k % 8] for k in range(N)]
    inverse = fft_pass(ideal, "NI")
    impulse = [None] * N
    for position, word in enumerate(inverse):
        impulse[BITREV8[position]] = word

    taps = []
    for n in range(TAPS):
        hr, hi = impulse[n]
        taps.append((sat16(rsh(hr * HAMMING[n], 15)), sat16(rsh(hi * HAMMING[n], 15))))

    padded = taps + [(0, 0)] * (N - TAPS)
    response = fft_pass(padded, "NF")

    return {
        "mu": mu,
        "floor": floor,
        "mask": mask,
        "notched": sum(mask),
        "impulse": impulse,
        "taps": taps,
        "response": response,
    }


class NotchChannel:
    """Estimator, update decision and response of one channel."""

    def __init__(self, thresh=0x680, min_count=0x04):
        self.thresh = thresh & 0xFFF
        self.min_count = max(min_count & 0xFF, 1)
        self.estimator = Estimator()
        self.response = None
        self.resp_valid = False
        self.updates_done = 0
        self.updates_skipped = 0
        self.notched = 0

    def accumulate(self, block):
        self.estimator.accumulate(block)

    def update(self, held=False):
        """Decide and run an update. Returns a record of what happened. A gap end that comes
        while the channel still holds an earlier one (held) has its update skipped whatever
        the count."""
        estimator = self.estimator
        count = estimator.count
        record = {"count": count}
        if held or count < self.min_count:
            self.updates_skipped += 1
            record["done"] = False
            return record

        result = design(estimator.averages, self.thresh)
        for n, tap in enumerate(result["taps"]):
            estimator.words[n] = pack(tap)
        estimator.count = 0
        self.response = result["response"]
        self.resp_valid = True
        self.updates_done += 1
        self.notched = result["notched"]
        record.update(done=True, notched=result["notched"], floor=result["floor"],
                      mu=result["mu"], design=result)
        return record
