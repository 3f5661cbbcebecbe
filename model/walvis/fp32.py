from fractions import Fraction

NAN = 0x7FC00000
ONE = 0x3F800000
ZERO = 0x00000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

SEED = [round(Fraction(131072, 257 + 2 * i)) - 256 for i in range(128)]


def fields(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    sign, exponent, fraction = fields(x)
    return exponent == 0xFF and fraction != 0


def is_infinite(x):
    sign, exponent, fraction = fields(x)
    return exponent == 0xFF and fraction == 0


def is_finite(x):
    return ((x >> 23) & 0xFF) != 0xFF


def negate(x):
    return x ^ 0x80000000


def decode(x):
    # Finite operand as (sign, significand, exponent) of significand * 2**exponent.
    # Subnormals read as zero.
    sign, exponent, fraction = fields(x)
    if exponent == 0:
        return sign, 0, 0
    return sign, (1 << 23) | fraction, exponent - 150


def round_scaled(value, exponent):
    # value * 2**exponent, exact integer value, one rounding to 24 bits.
    if value == 0:
        return ZERO
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        quotient, remainder = divmod(magnitude, 1 << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1
        magnitude = quotient
        exponent += shift
    else:
        magnitude <<= 24 - length
        exponent -= 24 - length
    biased = exponent + 150
    if biased >= 0xFF:
        return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY
    if biased < 1:
        return ZERO
    return (sign << 31) | (biased << 23) | (magnitude & 0x7FFFFF)


def fma(a, b, c, negate_product=False, negate_addend=False):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN

    a_sign, a_significand, a_exponent = decode(a)
    b_sign, b_significand, b_exponent = decode(b)
    c_sign, c_significand, c_exponent = decode(c)
    product_sign = a_sign ^ b_sign ^ int(bool(negate_product))
    addend_sign = c_sign ^ int(bool(negate_addend))

    # SPECIAL OPERANDS
    product_infinite = is_infinite(a) or is_infinite(b)
    if product_infinite:
        if (not is_infinite(a) and a_significand == 0) or (not is_infinite(b) and b_significand == 0):
            return NAN
    if is_infinite(c):
        if product_infinite and product_sign != addend_sign:
            return NAN
        return NEGATIVE_INFINITY if addend_sign else POSITIVE_INFINITY
    if product_infinite:
        return NEGATIVE_INFINITY if product_sign else POSITIVE_INFINITY

    # EXACT SUM
    product = a_significand * b_significand
    product_exponent = a_exponent + b_exponent
    if product_sign:
        product = -product
    addend = -c_significand if addend_sign else c_significand
    if product == 0:
        return round_scaled(addend, c_exponent)
    if addend == 0:
        return round_scaled(product, product_exponent)
    exponent = min(product_exponent, c_exponent)
    total = (product << (product_exponent - exponent)) + (addend << (c_exponent - exponent))
    return round_scaled(total, exponent)


def from_int_scaled(v, shift):
    return round_scaled(v, -shift)


def to_fraction(x):
    sign, significand, exponent = decode(x)
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if sign else value


def to_fixed(x, frac_bits, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    if is_nan(x):
        return 0
    if is_infinite(x):
        return low if x >> 31 else high
    sign, significand, exponent = decode(x)
    value = -significand if sign else significand
    shift = exponent + frac_bits
    if shift >= 0:
        return min(max(value << shift, low), high)
    from .fixed import rnd
    return rnd(value, -shift, n)


def to_float(x):
    if is_nan(x):
        return float('nan')
    if is_infinite(x):
        return float('-inf') if x >> 31 else float('inf')
    return float(to_fraction(x))


def from_fraction(value):
    value = Fraction(value)
    if value == 0:
        return ZERO
    numerator, denominator = value.numerator, value.denominator
    # Scale to an integer with well over 24 significant bits, keep a sticky bit.
    shift = 60 - (abs(numerator).bit_length() - denominator.bit_length())
    scaled = (numerator << shift) // denominator if shift >= 0 else numerator // (denominator << -shift)
    exact = (scaled * denominator == numerator << shift) if shift >= 0 else (scaled * (denominator << -shift) == numerator)
    if not exact:
        scaled = (scaled << 1) | 1
        shift += 1
    return round_scaled(scaled, -shift)


def from_float(f):
    if f != f:
        return NAN
    if f == float('inf'):
        return POSITIVE_INFINITY
    if f == float('-inf'):
        return NEGATIVE_INFINITY
    return from_fraction(Fraction(f))


def seed(d):
    sign, exponent, fraction = fields(d)
    return ((253 - exponent) << 23) | (SEED[fraction >> 16] << 15)


def pivot_ok(d):
    sign, exponent, fraction = fields(d)
    return sign == 0 and 1 <= exponent <= 252


def reciprocal(d, ops=None):
    if not pivot_ok(d):
        return ZERO, False
    r0 = seed(d)
    e0 = fma(d, r0, ONE, negate_product=True)
    r1 = fma(r0, e0, r0)
    e1 = fma(d, r1, ONE, negate_product=True)
    r2 = fma(r1, e1, r1)
    if ops is not None:
        ops.append((d, r0, ONE, True, False, e0))
        ops.append((r0, e0, r0, False, False, r1))
        ops.append((d, r1, ONE, True, False, e1))
        ops.append((r1, e1, r1, False, False, r2))
    return r2, True
