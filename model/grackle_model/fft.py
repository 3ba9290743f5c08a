"""The 256-point radix-2^2 FFT engine in its exact array form.

A pass takes 256 (i, q) words in input order and returns 256 words in
emission order: position p holds bin bitrev8(p). Inverse passes (I, NI)
swap I and Q on the way in and on the way out. The arithmetic runs on
int64 numpy arrays, which hold every intermediate value exactly.
"""

import math

import numpy as np

from .arith import BITREV8

N = 256
STAGES = 4

SHIFTS = {
    "F": (1, 1, 1, 1, 1, 1, 1, 1),
    "E": (1, 1, 1, 1, 1, 1, 1, 1),
    "I": (0, 0, 0, 0, 0, 0, 0, 0),
    "NI": (1, 1, 1, 1, 1, 1, 1, 1),
    "NF": (0, 0, 0, 0, 0, 0, 0, 0),
}

INVERSE_KINDS = ("I", "NI")


def twiddle(exponent):
    """Twiddle W**exponent of the 256-point transform as an (i, q) tuple."""
    angle = 2.0 * math.pi * exponent / N
    return (math.floor(32767.0 * math.cos(angle) + 0.5),
            math.floor(-32767.0 * math.sin(angle) + 0.5))


TWIDDLE_TABLE = tuple(twiddle(e) for e in range(N))


def _twiddle_exponents(stage):
    """Exponent e for each of the 256 positions after radix-2^2 stage m."""
    size = N >> (2 * stage)
    exponents = []
    for position in range(N):
        q = position % size
        k1 = q // (size // 2)
        k2 = (q // (size // 4)) % 2
        n3 = q % (size // 4)
        exponents.append(n3 * (k1 + 2 * k2) * 4 ** stage)
    return exponents


def _build_twiddles():
    tables = []
    for stage in range(STAGES - 1):
        exponents = _twiddle_exponents(stage)
        real = np.array([TWIDDLE_TABLE[e % N][0] for e in exponents], dtype=np.int64)
        imag = np.array([TWIDDLE_TABLE[e % N][1] for e in exponents], dtype=np.int64)
        bypass = np.array([e == 0 for e in exponents])
        tables.append((exponents, real, imag, bypass))
    return tables


# Per stage: exponents, W real, W imaginary, e == 0 mask
STAGE_TWIDDLES = _build_twiddles()


def _sat16(values):
    return np.clip(values, -32768, 32767)


def _rsh(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def _rshe(values, shift):
    """Butterfly scaling: round to nearest, ties to even, so that no bias builds up."""
    if shift == 0:
        return values
    floor = values >> shift
    rest = values - (floor << shift)
    half = 1 << (shift - 1)
    up = (rest > half) | ((rest == half) & ((floor & 1) == 1))
    return floor + up.astype(np.int64)


def _butterfly(a_re, a_im, b_re, b_im, shift):
    sum_re = _sat16(_rshe(a_re + b_re, shift))
    sum_im = _sat16(_rshe(a_im + b_im, shift))
    diff_re = _sat16(_rshe(a_re - b_re, shift))
    diff_im = _sat16(_rshe(a_im - b_im, shift))
    return sum_re, sum_im, diff_re, diff_im


def fft_arrays(re, im, shifts):
    """Forward pass on int64 arrays in input order, result in emission order."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)

    for stage in range(STAGES):
        size = N >> (2 * stage)
        blocks = N // size

        # BF2I, span L/2
        xr = re.reshape(blocks, 2, size // 2)
        xi = im.reshape(blocks, 2, size // 2)
        top_re, top_im, bot_re, bot_im = _butterfly(
            xr[:, 0], xi[:, 0], xr[:, 1], xi[:, 1], shifts[2 * stage])
        re = np.stack((top_re, bot_re), axis=1).reshape(N)
        im = np.stack((top_im, bot_im), axis=1).reshape(N)

        # BF2II, span L/4, -j on the second half
        xr = re.reshape(blocks, 2, 2, size // 4)
        xi = im.reshape(blocks, 2, 2, size // 4)
        a_re = xr[:, :, 0]
        a_im = xi[:, :, 0]
        b_re = xr[:, :, 1].copy()
        b_im = xi[:, :, 1].copy()
        rot_re = b_im[:, 1].copy()
        rot_im = -b_re[:, 1]
        b_re[:, 1] = rot_re
        b_im[:, 1] = rot_im
        top_re, top_im, bot_re, bot_im = _butterfly(
            a_re, a_im, b_re, b_im, shifts[2 * stage + 1])
        re = np.stack((top_re, bot_re), axis=2).reshape(N)
        im = np.stack((top_im, bot_im), axis=2).reshape(N)

        # Twiddle, words with e = 0 pass unchanged
        if stage < STAGES - 1:
            _, w_re, w_im, bypass = STAGE_TWIDDLES[stage]
            prod_re = _sat16(_rsh(re * w_re - im * w_im, 15))
            prod_im = _sat16(_rsh(re * w_im + im * w_re, 15))
            re = np.where(bypass, re, prod_re)
            im = np.where(bypass, im, prod_im)

    return re, im


def fft_pass(words, kind):
    """Run one pass of kind 'F', 'E', 'I', 'NI' or 'NF' on 256 (i, q) words.

    The result is in emission order: position p holds bin (or time index)
    bitrev8(p).
    """
    if len(words) != N:
        raise ValueError("a pass takes exactly 256 words")
    shifts = SHIFTS[kind]
    inverse = kind in INVERSE_KINDS
    re = [w[1] if inverse else w[0] for w in words]
    im = [w[0] if inverse else w[1] for w in words]
    out_re, out_im = fft_arrays(re, im, shifts)
    if inverse:
        out_re, out_im = out_im, out_re
    return list(zip(out_re.tolist(), out_im.tolist()))


def natural_order(emitted):
    """Reorder 256 emitted words into bin (or time) order."""
    result = [None] * N
    for position, word in enumerate(emitted):
        result[BITREV8[position]] = word
    return result
