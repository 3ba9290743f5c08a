import math

import numpy as np
import pytest

from grackle_model.arith import BITREV8, rsh, rshe, sat16
from grackle_model.fft import SHIFTS, fft_pass, natural_order, twiddle


def literal_pass(words, kind):
    """The array form written out loop by loop, as an independent check."""
    inverse = kind in ("I", "NI")
    x = [(w[1], w[0]) if inverse else tuple(w) for w in words]
    s = SHIFTS[kind]
    for m in range(4):
        size = 256 >> (2 * m)
        for base in range(0, 256, size):
            for i in range(size // 2):
                a, b = x[base + i], x[base + i + size // 2]
                x[base + i] = tuple(sat16(rshe(a[c] + b[c], s[2 * m])) for c in range(2))
                x[base + i + size // 2] = tuple(sat16(rshe(a[c] - b[c], s[2 * m])) for c in range(2))
            for h in range(2):
                half = base + h * size // 2
                for i in range(size // 4):
                    a, b = x[half + i], x[half + i + size // 4]
                    if h == 1:
                        b = (b[1], -b[0])
                    x[half + i] = tuple(sat16(rshe(a[c] + b[c], s[2 * m + 1])) for c in range(2))
                    x[half + i + size // 4] = tuple(sat16(rshe(a[c] - b[c], s[2 * m + 1])) for c in range(2))
            if m < 3:
                for q in range(size):
                    k1 = q // (size // 2)
                    k2 = (q // (size // 4)) % 2
                    n3 = q % (size // 4)
                    e = n3 * (k1 + 2 * k2) * 4 ** m
                    if e == 0:
                        continue
                    wr, wi = twiddle(e)
                    xr, xi = x[base + q]
                    x[base + q] = (sat16(rsh(xr * wr - xi * wi, 15)), sat16(rsh(xr * wi + xi * wr, 15)))
    if inverse:
        x = [(w[1], w[0]) for w in x]
    return x


def random_words(rng, amplitude, count=256):
    return [(int(a), int(b)) for a, b in rng.integers(-amplitude, amplitude + 1, (count, 2))]


def as_complex(words):
    return np.array([complex(*w) for w in words])


@pytest.mark.parametrize("kind", ["F", "E", "I", "NI", "NF"])
def test_matches_literal_array_form(kind):
    rng = np.random.default_rng(11)
    for amplitude in (300, 32767):
        words = random_words(rng, amplitude)
        assert fft_pass(words, kind) == literal_pass(words, kind)


def test_twiddle_table():
    assert twiddle(0) == (32767, 0)
    assert twiddle(64) == (0, -32767)
    assert twiddle(32) == (23170, -23170)


# Scaled passes round each of 8 stages by at most 1/2 LSB, each later
# stage halving what came before, plus three twiddle roundings: under 4 LSB.
# Unscaled passes grow the twiddle roundings by up to 4 per later stage,
# which stays under 16 LSB for these inputs.
@pytest.mark.parametrize("kind, amplitude, scale, inverse, tolerance", [
    ("F", 16000, 1 / 256, False, 4),
    ("E", 16000, 1 / 256, False, 4),
    ("NI", 16000, 1 / 256, True, 4),
    ("I", 100, 1, True, 16),
    ("NF", 100, 1, False, 16),
])
def test_against_numpy(kind, amplitude, scale, inverse, tolerance):
    rng = np.random.default_rng(3)
    for _ in range(5):
        words = random_words(rng, amplitude)
        got = as_complex(natural_order(fft_pass(words, kind)))
        x = as_complex(words)
        expected = (np.fft.ifft(x) * 256 if inverse else np.fft.fft(x)) * scale
        error = np.abs(got - expected)
        assert error.max() <= tolerance, f"{kind}: {error.max():.2f} LSB"


def test_emission_order_is_bit_reversed():
    words = [(int(1000 * math.cos(2 * math.pi * 5 * n / 256)),
              int(1000 * math.sin(2 * math.pi * 5 * n / 256))) for n in range(256)]
    out = fft_pass(words, "F")
    peak = max(range(256), key=lambda p: abs(complex(*out[p])))
    assert BITREV8[peak] == 5


def test_round_trip_f_then_i():
    rng = np.random.default_rng(5)
    words = random_words(rng, 12000)
    spectrum = natural_order(fft_pass(words, "F"))
    back = as_complex(natural_order(fft_pass(spectrum, "I")))
    error = back - as_complex(words)
    # Up to 1 LSB rms per bin from the F pass, summed over 256 bins
    assert np.sqrt(np.mean(np.abs(error) ** 2) / 2) <= 16


@pytest.mark.parametrize("kind", ["I", "NF"])
def test_zero_exponent_bypass_is_exact(kind):
    # An impulse at input 0 only ever meets e = 0 twiddles. A multiply by
    # (32767, 0) would turn -32768 into -32767.
    word = (-32768, 32767)
    words = [word] + [(0, 0)] * 255
    assert fft_pass(words, kind) == [word] * 256
