import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.walvis import fp32  # noqa: E402

NEGATE_PRODUCT = 1
NEGATE_ADDEND = 2


def pack(sign, exponent, fraction):
    assert 0 <= exponent <= 255 and 0 <= fraction < 1 << 23
    return (sign << 31) | (exponent << 23) | fraction


def normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def scaled(rng, significand, exponent):
    # significand * 2**exponent as FP32, with the significand shifted to 24 bits
    shift = 24 - significand.bit_length()
    significand <<= shift
    biased = exponent - shift + 150
    return pack(rng.getrandbits(1), biased, significand & 0x7FFFFF)


def flags(rng):
    return rng.getrandbits(2)


def effective_sign_of_addend(a, b, flag):
    # addend sign that makes the operation a subtraction
    product_sign = (a >> 31) ^ (b >> 31) ^ (flag & NEGATE_PRODUCT)
    return product_sign ^ 1 ^ ((flag & NEGATE_ADDEND) >> 1)


# CATEGORIES

def wide(rng):
    return normal(rng), normal(rng), normal(rng), flags(rng)


def narrow(rng):
    a = normal(rng, 100, 154)
    b = normal(rng, 100, 154)
    product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
    c_exponent = min(254, max(1, product_exponent + rng.randint(-60, 60)))
    return a, b, normal(rng, c_exponent, c_exponent), flags(rng)


def alignment_edges(rng):
    a = normal(rng, 90, 160)
    b = normal(rng, 90, 160)
    product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
    offset = rng.choice([-52, -51, -50, -49, -48, -27, -26, -25, -24, -23, -2, -1, 0, 1, 2, 23, 24, 25, 26, 27, 28])
    c_exponent = min(254, max(1, product_exponent + offset))
    return a, b, normal(rng, c_exponent, c_exponent), flags(rng)


def cancellation(rng):
    a = normal(rng, 80, 170)
    b = normal(rng, 80, 170)
    flag = flags(rng)
    rounded = fp32.fma(a, b, 0)
    if not fp32.is_finite(rounded) or rounded & 0x7FFFFFFF == 0:
        return a, b, normal(rng), flag
    magnitude = (rounded & 0x7FFFFFFF) + rng.randint(-3, 3)
    c = (effective_sign_of_addend(a, b, flag) << 31) | magnitude
    return a, b, c, flag


def exact_cancellation(rng):
    # products with at most 24 significant bits cancel to exact zero
    x = rng.getrandbits(12) | 1 << 11
    y = rng.getrandbits(12) | 1 << 11
    a_exponent = rng.randint(-60, 40)
    b_exponent = rng.randint(-60, 40)
    a = scaled(rng, x, a_exponent)
    b = scaled(rng, y, b_exponent)
    flag = flags(rng)
    product = fp32.fma(a, b, 0)
    c = (effective_sign_of_addend(a, b, flag) << 31) | (product & 0x7FFFFFFF)
    return a, b, c, flag


def tie(rng):
    # a*b + c lands exactly halfway between two neighbours
    x = rng.getrandbits(23) | 1 << 23
    y = rng.getrandbits(23) | 1 << 23
    product = x * y
    low = product.bit_length() - 24
    remainder = product & ((1 << low) - 1)
    correction = (1 << (low - 1)) - remainder
    a_exponent = rng.randint(-40, 40)
    b_exponent = rng.randint(-40, 40)
    a = pack(0, a_exponent + 150, x & 0x7FFFFF)
    b = pack(0, b_exponent + 150, y & 0x7FFFFF)
    flag = flags(rng)
    product_sign = flag & NEGATE_PRODUCT
    if correction == 0:
        return a, b, 0, flag
    correction_sign = (correction < 0) ^ product_sign ^ ((flag & NEGATE_ADDEND) >> 1)
    c = scaled(rng, abs(correction), a_exponent + b_exponent)
    c = (c & 0x7FFFFFFF) | (correction_sign << 31)
    return a, b, c, flag


def tie_broken_by_addend(rng):
    # an odd 25-bit product whose tie is broken by an addend far below it
    while True:
        x = rng.getrandbits(12) | 1 << 12 | 1
        y = rng.getrandbits(11) | 1 << 11 | 1
        if (x * y).bit_length() == 25:
            break
    a_exponent = rng.randint(-40, 40)
    b_exponent = rng.randint(-40, 40)
    a = scaled(rng, x, a_exponent)
    b = scaled(rng, y, b_exponent)
    c_exponent = max(-126, a_exponent + b_exponent - rng.randint(1, 60))
    c = scaled(rng, rng.getrandbits(24) | 1 << 23, c_exponent - 23)
    return a, b, c, flags(rng)


def carry_through_low_bits(rng):
    # product bits below the rounding point all ones, with an addend far below
    while True:
        x = rng.getrandbits(23) | 1 << 23 | 1
        y = (-pow(x, -1, 1 << 22)) % (1 << 22) | rng.getrandbits(1) << 22 | 1 << 23
        if (x * y) & ((1 << 22) - 1) == (1 << 22) - 1:
            break
    a = pack(rng.getrandbits(1), rng.randint(110, 140), x & 0x7FFFFF)
    b = pack(rng.getrandbits(1), rng.randint(110, 140), y & 0x7FFFFF)
    product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
    c_exponent = max(1, product_exponent - rng.randint(24, 75))
    return a, b, normal(rng, c_exponent, c_exponent), flags(rng)


CLASSES = ['zero', 'subnormal', 'normal', 'infinite', 'nan']


def operand_of_class(rng, name):
    sign = rng.getrandbits(1)
    if name == 'zero':
        return pack(sign, 0, 0)
    if name == 'subnormal':
        return pack(sign, 0, rng.getrandbits(23) | 1)
    if name == 'normal':
        return normal(rng, 64, 190)
    if name == 'infinite':
        return pack(sign, 255, 0)
    return pack(sign, 255, rng.getrandbits(23) | rng.choice([1, 1 << 22]))


def class_products():
    # every class of a, b and c under every pair of negate flags
    for a_class in CLASSES:
        for b_class in CLASSES:
            for c_class in CLASSES:
                for flag in range(4):
                    yield a_class, b_class, c_class, flag


def overflow_edge(rng):
    a = normal(rng, 127, 254)
    b_exponent = min(254, max(1, 254 - ((a >> 23) & 0xFF) + 127 + rng.randint(-2, 1)))
    b = normal(rng, b_exponent, b_exponent)
    if rng.random() < 0.5:
        a = (a & 0x80000000) | 0x7F7FFFFF - rng.randint(0, 3)
        b = (b & 0x80000000) | 0x3F800000
    c_exponent = rng.randint(100, 254)
    return a, b, normal(rng, c_exponent, c_exponent), flags(rng)


def underflow_edge(rng):
    a = normal(rng, 1, 127)
    b_exponent = min(254, max(1, 127 - ((a >> 23) & 0xFF) + 1 + rng.randint(-3, 2)))
    b = normal(rng, b_exponent, b_exponent)
    choice = rng.random()
    if choice < 0.3:
        c = 0
    elif choice < 0.7:
        c = normal(rng, 1, 3)
    else:
        c = pack(rng.getrandbits(1), 1, rng.randint(0, 3))
    return a, b, c, flags(rng)


def underflow_rounding(rng):
    # results just below 2**-126 that round up to it or stay below
    a = pack(rng.getrandbits(1), 127 - rng.randint(1, 20), 0x7FFFFF - rng.randint(0, 2))
    b_exponent = 127 - ((a >> 23) & 0xFF)
    b = pack(rng.getrandbits(1), b_exponent, rng.choice([0, 0, 1, rng.getrandbits(23)]))
    c = pack(rng.getrandbits(1), rng.randint(1, 2), rng.getrandbits(23)) if rng.random() < 0.5 else 0
    return a, b, c, flags(rng)


def subnormal(rng):
    values = [normal(rng), normal(rng), normal(rng)]
    for index in rng.sample(range(3), rng.randint(1, 3)):
        values[index] = pack(rng.getrandbits(1), 0, rng.getrandbits(23) | 1)
    return values[0], values[1], values[2], flags(rng)


def zero(rng):
    values = [normal(rng, 64, 190), normal(rng, 64, 190), normal(rng, 64, 190)]
    for index in rng.sample(range(3), rng.randint(1, 3)):
        values[index] = rng.getrandbits(1) << 31
    return values[0], values[1], values[2], flags(rng)


def special(rng):
    pool = [
        0x7F800000, 0xFF800000,
        0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0xFFFFFFFF,
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF,
        0x3F800000, 0xBF800000, 0x7F7FFFFF, 0x00800000,
    ]
    values = [normal(rng), normal(rng), normal(rng)]
    for index in rng.sample(range(3), rng.randint(1, 3)):
        values[index] = rng.choice(pool)
    return values[0], values[1], values[2], flags(rng)


CATEGORIES = [
    (wide, 600),
    (narrow, 600),
    (alignment_edges, 400),
    (cancellation, 400),
    (exact_cancellation, 150),
    (tie, 300),
    (tie_broken_by_addend, 200),
    (carry_through_low_bits, 200),
    (overflow_edge, 250),
    (underflow_edge, 250),
    (underflow_rounding, 150),
    (subnormal, 150),
    (zero, 150),
    (special, 300),
]


def main():
    parser = argparse.ArgumentParser(description='FP32 fused multiply-add cases from the model')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--scale', type=int, default=1, help='multiplier on every category count')
    parser.add_argument('--output', type=Path, default=ROOT / 'tests/cases/fma/fma.hex')
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cases = []
    for generate, count in CATEGORIES:
        for _ in range(count * arguments.scale):
            cases.append(generate(rng))
    for a_class, b_class, c_class, flag in class_products():
        cases.append((operand_of_class(rng, a_class), operand_of_class(rng, b_class), operand_of_class(rng, c_class), flag))
    rng.shuffle(cases)

    output = arguments.output
    output.parent.mkdir(parents=True, exist_ok=True)
    with output.open('w') as stream:
        stream.write('// Generated by tests/unit/fma/gen_cases.py from model/walvis/fp32.py.\n')
        for a, b, c, flag in cases:
            expected = fp32.fma(a, b, c, negate_product=bool(flag & NEGATE_PRODUCT), negate_addend=bool(flag & NEGATE_ADDEND))
            stream.write(f'{flag:x}_{a:08x}_{b:08x}_{c:08x}_{expected:08x}\n')
    print(f'{len(cases)} cases written to {output}')


if __name__ == '__main__':
    main()
