"""Fixed-point helpers shared by every stage of the model.

Complex values are (i, q) tuples of Python integers. A 32-bit sample or
spectrum word holds i in bits 15:0 and q in bits 31:16, both two's
complement.
"""

INT16_MIN = -32768
INT16_MAX = 32767


def sat16(value):
    """Clamp an integer to -32768 .. 32767."""
    if value > INT16_MAX:
        return INT16_MAX
    if value < INT16_MIN:
        return INT16_MIN
    return value


def rsh(value, shift):
    """Round-half-up arithmetic shift right, exact on any width."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rshe(value, shift):
    """Arithmetic shift right rounding to nearest, ties to even."""
    if shift == 0:
        return value
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and floor & 1):
        return floor + 1
    return floor


def bitrev8(position):
    """Reverse the 8 bits of a position 0..255."""
    result = 0
    for bit in range(8):
        result = (result << 1) | ((position >> bit) & 1)
    return result


BITREV8 = tuple(bitrev8(p) for p in range(256))


def to_signed(value, bits):
    """Read the low `bits` bits of an integer as two's complement."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def cmul(a, b):
    """Exact complex product of two (i, q) tuples."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """Exact product a * conj(b)."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cmul_q15(a, b):
    """Product scaled back by 2**15 and saturated, as in the twiddle and weighting."""
    real, imag = cmul(a, b)
    return (sat16(rsh(real, 15)), sat16(rsh(imag, 15)))


def swap(word):
    """Exchange I and Q, which turns a forward pass into an inverse one."""
    return (word[1], word[0])


def pack(word):
    """Pack an (i, q) tuple into a 32-bit word."""
    return (word[0] & 0xFFFF) | ((word[1] & 0xFFFF) << 16)


def unpack(word):
    """Split a 32-bit word into an (i, q) tuple of signed values."""
    return (to_signed(word, 16), to_signed(word >> 16, 16))
