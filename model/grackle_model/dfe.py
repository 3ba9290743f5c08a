"""Decision-feedback equalizer of one channel.

Samples arrive two per symbol, the on-time sample first. The state is
cleared at the first sample of every burst. During the preamble the
coefficients follow an LMS update towards the stored reference symbols,
and after it they hold. The feedforward update is delayed by one symbol:
the step found from symbol n is added to the feedforward coefficients once
symbol n+1 has been filtered, so it first acts on symbol n+2. The feedback
coefficients take their step at once.

The level spacing D is the unsigned 16-bit EQ_SCALE field. A preamble
code v stands for level 2*v - (S-1) even beyond the constellation, and
that level enters the feedback history as it is.
"""

from dataclasses import dataclass

from .arith import cmul, cmul_conj, rsh, sat16

FF_TAPS = 6
FB_TAPS = 4
PREAMBLE_MAX = 32
LEVELS_PER_SIDE = (2, 4, 8, 16)


@dataclass
class EqualizerSettings:
    """Fields of EQ_CFG and EQ_SCALE plus the channel's preamble codes."""

    levels: int = 2
    mu_ff: int = 14
    mu_fb: int = 3
    preamble_length: int = 16
    spacing: int = 0x0800
    preamble: tuple = (0,) * PREAMBLE_MAX

    @classmethod
    def from_registers(cls, eq_cfg, eq_scale, preamble_codes):
        codes = list(preamble_codes) + [0] * (PREAMBLE_MAX - len(preamble_codes))
        return cls(
            levels=LEVELS_PER_SIDE[eq_cfg & 0x3],
            mu_ff=(eq_cfg >> 4) & 0x1F,
            mu_fb=(eq_cfg >> 10) & 0x1F,
            preamble_length=min((eq_cfg >> 16) & 0x3F, PREAMBLE_MAX),
            spacing=eq_scale & 0xFFFF,
            preamble=tuple(code & 0xFF for code in codes[:PREAMBLE_MAX]),
        )

    def reference(self, n):
        """Reference levels (I, Q) of preamble symbol n; each code keeps its low log2(S) bits."""
        code = self.preamble[n]
        mask = self.levels - 1
        return (2 * (code & mask) - (self.levels - 1),
                2 * ((code >> 4) & mask) - (self.levels - 1))


def slice_level(value, spacing, levels):
    """Nearest odd level, clamped to +-(S-1), with thresholds at multiples of 2D.

    A spacing of 0 puts every threshold at 0, so the decision is the
    outermost level of the value's sign.
    """
    top = levels - 1
    if spacing == 0:
        return top if value >= 0 else -top
    level = 2 * (value // (2 * spacing)) + 1
    return max(-top, min(top, level))


@dataclass
class Symbol:
    """One soft symbol with its flags."""

    value: tuple
    first: bool
    last: bool
    train: bool


class Equalizer:
    """Equalizer state of one channel."""

    def __init__(self, settings, ff_taps=FF_TAPS):
        self.settings = settings
        self.ff_taps = ff_taps
        self.clear()

    def clear(self):
        self.ff = [(0, 0)] * self.ff_taps
        self.ff[1] = (16384, 0)
        self.fb = [(0, 0)] * FB_TAPS
        self.ff_step = None
        self.samples = [(0, 0)] * self.ff_taps
        self.history = [(0, 0)] * FB_TAPS
        self.symbol_count = 0
        self.on_time = None
        self.first_pending = False

    def push(self, word, first, last):
        """Take one burst sample. Returns a Symbol after every second sample."""
        if first:
            self.clear()
            self.first_pending = True
        if self.on_time is None:
            self.on_time = word
            return None

        self.samples = [word, self.on_time] + self.samples[:-2]
        self.on_time = None
        symbol = self._symbol(first=self.first_pending, last=last)
        self.first_pending = False
        return symbol

    def _symbol(self, first, last):
        settings = self.settings
        spacing = settings.spacing

        # Feedforward and feedback sums
        acc_r = 0
        acc_i = 0
        for coeff, sample in zip(self.ff, self.samples):
            re, im = cmul(coeff, sample)
            acc_r += re
            acc_i += im
        fb_r = 0
        fb_i = 0
        for coeff, level in zip(self.fb, self.history):
            re, im = cmul(coeff, level)
            fb_r += re
            fb_i += im
        y = (sat16(rsh(acc_r, 14) - fb_r), sat16(rsh(acc_i, 14) - fb_i))

        # Feedforward step of the previous symbol
        if self.ff_step is not None:
            self.ff = [(sat16(coeff[0] + step[0]), sat16(coeff[1] + step[1]))
                       for coeff, step in zip(self.ff, self.ff_step)]
            self.ff_step = None

        train = self.symbol_count < settings.preamble_length
        if train:
            ref = settings.reference(self.symbol_count)
            error = (sat16(ref[0] * spacing - y[0]), sat16(ref[1] * spacing - y[1]))

            # LMS steps, the feedforward one held for a symbol
            self.ff_step = []
            for sample in self.samples:
                re, im = cmul_conj(error, sample)
                self.ff_step.append((rsh(re, settings.mu_ff), rsh(im, settings.mu_ff)))
            new_fb = []
            for coeff, level in zip(self.fb, self.history):
                re, im = cmul_conj(error, level)
                new_fb.append((sat16(coeff[0] - rsh(re, settings.mu_fb)),
                               sat16(coeff[1] - rsh(im, settings.mu_fb))))
            self.fb = new_fb
            decided = ref
        else:
            decided = (slice_level(y[0], spacing, settings.levels),
                       slice_level(y[1], spacing, settings.levels))

        self.history = [decided] + self.history[:-1]
        self.symbol_count += 1
        return Symbol(value=y, first=first, last=last, train=train)


def equalize_burst(samples, settings, ff_taps=FF_TAPS):
    """Equalize one whole burst of (i, q) samples into a list of Symbols."""
    equalizer = Equalizer(settings, ff_taps)
    symbols = []
    for n, word in enumerate(samples):
        symbol = equalizer.push(word, first=(n == 0), last=(n == len(samples) - 1))
        if symbol is not None:
            symbols.append(symbol)
    return symbols
