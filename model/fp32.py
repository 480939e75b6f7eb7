"""FP32 arithmetic of the views, exact to the bit, on 32-bit integer words."""

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
NEG_ZERO = 0x80000000
MAX_FINITE = 0x7F7FFFFF

_ZERO, _NORMAL, _INF, _NAN = range(4)


def _decode(word):
    """Return (kind, sign, significand, exponent) with value significand * 2**exponent."""
    word &= 0xFFFFFFFF
    sign = word >> 31
    biased = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if biased == 0xFF:
        return (_NAN if fraction else _INF), sign, 0, 0
    if biased == 0:
        # denormals are read as zeros of the same sign
        return _ZERO, sign, 0, 0
    return _NORMAL, sign, fraction | 0x800000, biased - 150


def _encode(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent once to 24 bits and pack it."""
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - width)
        exponent -= 24 - width

    biased = exponent + 150
    if biased >= 0xFF:
        return (sign << 31) | POS_INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fma(a, b, c):
    """a * b + c with one rounding."""
    kind_a, sign_a, sig_a, exp_a = _decode(a)
    kind_b, sign_b, sig_b, exp_b = _decode(b)
    kind_c, sign_c, sig_c, exp_c = _decode(c)
    sign_p = sign_a ^ sign_b

    if _NAN in (kind_a, kind_b, kind_c):
        return QNAN

    if kind_a == _INF or kind_b == _INF:
        if kind_a == _ZERO or kind_b == _ZERO:
            return QNAN
        if kind_c == _INF and sign_c != sign_p:
            return QNAN
        return (sign_p << 31) | POS_INF

    if kind_c == _INF:
        return (sign_c << 31) | POS_INF

    product_zero = kind_a == _ZERO or kind_b == _ZERO
    if product_zero and kind_c == _ZERO:
        return NEG_ZERO if (sign_p and sign_c) else 0

    if product_zero:
        return c & 0xFFFFFFFF

    sig_p = sig_a * sig_b
    exp_p = exp_a + exp_b
    if kind_c == _ZERO:
        return _encode(sign_p, sig_p, exp_p)

    # align both terms to the smaller exponent and add exactly
    exponent = min(exp_p, exp_c)
    total = (-1 if sign_p else 1) * (sig_p << (exp_p - exponent))
    total += (-1 if sign_c else 1) * (sig_c << (exp_c - exponent))
    if total == 0:
        return 0
    return _encode(1 if total < 0 else 0, abs(total), exponent)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def neg(a):
    return (a ^ 0x80000000) & 0xFFFFFFFF


def is_nan(a):
    return _decode(a)[0] == _NAN


def is_zero(a):
    return _decode(a)[0] == _ZERO


def is_inf(a):
    return _decode(a)[0] == _INF


def _key(a):
    """Exact value as (class, numerator, exponent) for ordered comparison, None for NaN."""
    kind, sign, significand, exponent = _decode(a)
    if kind == _NAN:
        return None
    if kind == _INF:
        return (-1 if sign else 1) * 2, 0, 0
    if kind == _ZERO:
        return 0, 0, 0
    return 0, (-1 if sign else 1) * significand, exponent


def _compare(a, b):
    """-1, 0 or 1 for ordered operands, None when either is a NaN."""
    key_a = _key(a)
    key_b = _key(b)
    if key_a is None or key_b is None:
        return None
    if key_a[0] != key_b[0]:
        return -1 if key_a[0] < key_b[0] else 1
    if key_a[0] != 0:
        return 0
    exponent = min(key_a[2], key_b[2])
    left = key_a[1] << (key_a[2] - exponent)
    right = key_b[1] << (key_b[2] - exponent)
    return (left > right) - (left < right)


def lt(a, b):
    return _compare(a, b) == -1


def gt(a, b):
    return _compare(a, b) == 1


def eq(a, b):
    return _compare(a, b) == 0


def scale(a, k):
    """a * 2**k exactly, an infinity where the magnitude exceeds the largest FP32 number."""
    kind, sign, significand, exponent = _decode(a)
    if kind == _NAN:
        return QNAN
    if kind != _NORMAL:
        return a & 0xFFFFFFFF if kind == _INF else sign << 31
    biased = exponent + k + 150
    if biased >= 0xFF:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def from_float(value):
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(word):
    import struct
    return struct.unpack("<f", struct.pack("<I", word & 0xFFFFFFFF))[0]
