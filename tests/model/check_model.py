import os
import struct
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))

from model.walvis import fixed, twiddle, fp32, capture, prodgen, fft, rotate, gram, solver  # noqa: E402

results = []


def check(name):
    def register(function):
        results.append((name, function))
        return function
    return register


def bits(f):
    return struct.unpack('<I', struct.pack('<f', f))[0]


# REFERENCE ARITHMETIC

def exact_value(x):
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | (x & 0x7FFFFF)) * Fraction(2) ** (exponent - 150)
    return -value if x >> 31 else value


def reference_round(value):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2 ** (exponent + 1):
        exponent += 1
    while magnitude < 2 ** exponent:
        exponent -= 1
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 2 ** 24:
        significand //= 2
        exponent += 1
    if exponent > 127:
        return 0xFF800000 if sign else 0x7F800000
    if exponent < -126:
        return 0
    return (sign << 31) | ((exponent + 127) << 23) | (significand - 2 ** 23)


def reference_fma(a, b, c, negate_product, negate_addend):
    def kind(x):
        exponent = (x >> 23) & 0xFF
        if exponent == 0xFF:
            return 'nan' if x & 0x7FFFFF else 'inf'
        return 'zero' if exponent == 0 else 'normal'

    kinds = [kind(a), kind(b), kind(c)]
    if 'nan' in kinds:
        return 0x7FC00000
    product_sign = (a >> 31) ^ (b >> 31) ^ negate_product
    addend_sign = (c >> 31) ^ negate_addend
    if 'inf' in kinds[:2]:
        if 'zero' in kinds[:2]:
            return 0x7FC00000
        if kinds[2] == 'inf' and product_sign != addend_sign:
            return 0x7FC00000
        return 0xFF800000 if product_sign else 0x7F800000
    if kinds[2] == 'inf':
        return 0xFF800000 if addend_sign else 0x7F800000
    product = exact_value(a) * exact_value(b)
    addend = exact_value(c)
    total = (-product if negate_product else product) + (-addend if negate_addend else addend)
    return reference_round(total)


SPECIAL = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x3F800000,
           0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
           0x7F800001, 0x00FFFFFF, 0x33800000, 0x3F7FFFFF, 0x3F800001, 0x4B000000, 0x0C000000]


def random_operands(rng, count, exponent_low, exponent_high):
    signs = rng.integers(0, 2, count)
    exponents = rng.integers(exponent_low, exponent_high + 1, count)
    fractions = rng.integers(0, 1 << 23, count)
    return [int(s) << 31 | int(e) << 23 | int(f) for s, e, f in zip(signs, exponents, fractions)]


# FP32 CHECKS

@check('fma special operands against exact arithmetic')
def check_fma_special():
    failures = 0
    for a in SPECIAL:
        for b in SPECIAL:
            for c in SPECIAL:
                for flags in ((False, False), (True, False), (False, True)):
                    expected = reference_fma(a, b, c, *flags)
                    if fp32.fma(a, b, c, *flags) != expected:
                        failures += 1
    return failures == 0, '%d of %d cases differ' % (failures, len(SPECIAL) ** 3 * 3)


@check('fma random operands against exact arithmetic')
def check_fma_random():
    rng = np.random.default_rng(11)
    failures = 0
    count = 0
    for exponent_range in ((100, 154), (1, 254), (1, 20), (230, 254)):
        a = random_operands(rng, 3000, *exponent_range)
        b = random_operands(rng, 3000, *exponent_range)
        c = random_operands(rng, 3000, *exponent_range)
        for i in range(3000):
            # Align the addend to the product half of the time to force cancellation.
            if i % 2:
                product = fp32.fma(a[i], b[i], 0)
                if fp32.is_finite(product) and product != 0:
                    c[i] = (product ^ 0x80000000) ^ int(rng.integers(0, 4))
            flags = (bool(i & 4), bool(i & 8))
            count += 1
            if fp32.fma(a[i], b[i], c[i], *flags) != reference_fma(a[i], b[i], c[i], *flags):
                failures += 1
    return failures == 0, '%d of %d cases differ' % (failures, count)


@check('multiply and add against numpy float32')
def check_fma_numpy():
    rng = np.random.default_rng(12)
    a = random_operands(rng, 20000, 60, 190)
    b = random_operands(rng, 20000, 60, 190)
    failures = 0
    compared = 0
    for i in range(20000):
        fa = np.frombuffer(struct.pack('<I', a[i]), dtype=np.float32)[0]
        fb = np.frombuffer(struct.pack('<I', b[i]), dtype=np.float32)[0]
        with np.errstate(all='ignore'):
            cases = ((fp32.fma(a[i], b[i], 0), fa * fb), (fp32.fma(a[i], 0x3F800000, b[i]), fa + fb))
        for ours, theirs in cases:
            theirs_bits = struct.unpack('<I', np.float32(theirs).tobytes())[0]
            exponent = (theirs_bits >> 23) & 0xFF
            if 1 <= exponent <= 254:
                compared += 1
                if ours != theirs_bits:
                    failures += 1
    return failures == 0 and compared > 30000, '%d of %d differ' % (failures, compared)


@check('conversion of integers and floats')
def check_conversion():
    rng = np.random.default_rng(13)
    failures = 0
    for v in [int(x) for x in rng.integers(-(1 << 43), 1 << 43, 5000)] + [0, 1, -1, (1 << 43) - 1, -(1 << 43)]:
        if fp32.from_int_scaled(v, 30) != reference_round(Fraction(v, 1 << 30)):
            failures += 1
    for f in rng.standard_normal(2000) * 10.0 ** rng.integers(-20, 20, 2000):
        if fp32.from_float(float(f)) != bits(float(f)):
            failures += 1
    for x in random_operands(rng, 3000, 100, 135):
        expected = fixed.rnd(round(exact_value(x) * 2 ** 40), 24, 18)
        if fp32.to_fixed(x, 16, 18) != expected:
            failures += 1
    return failures == 0, '%d differ' % failures


@check('reciprocal within two ulp and seed table')
def check_reciprocal():
    rng = np.random.default_rng(14)
    failures = 0
    worst = 0
    for d in random_operands(rng, 5000, 1, 252):
        d &= 0x7FFFFFFF
        rd, accepted = fp32.reciprocal(d)
        error = abs(exact_value(rd) * exact_value(d) - 1) * 2 ** 23
        worst = max(worst, float(error))
        if not accepted or error > 2:
            failures += 1
    for d in (0, 0x80000000 | 0x3F800000, 0x7F800000, 0x7FC00000, 253 << 23):
        if fp32.reciprocal(d)[1]:
            failures += 1
    table = [int(np.floor(131072 / (257 + 2 * i) + 0.5)) - 256 for i in range(128)]
    if fp32.SEED != table:
        failures += 1
    return failures == 0, '%d failures, worst %.3f ulp' % (failures, worst)


# FIXED POINT CHECKS

@check('rounding and saturation')
def check_rnd():
    rng = np.random.default_rng(15)
    failures = 0
    for v in [int(x) for x in rng.integers(-(1 << 40), 1 << 40, 5000)]:
        for s in (0, 1, 14, 15, 16):
            expected = round(Fraction(v, 1 << s))
            expected = max(-(1 << 17), min((1 << 17) - 1, expected))
            if fixed.rnd(v, s, 18) != expected:
                failures += 1
    for v, s, n, expected in ((3, 1, 16, 2), (1, 1, 16, 0), (-1, 1, 16, 0), (-3, 1, 16, -2), (5, 1, 16, 2),
                              (40000, 0, 16, 32767), (-40000, 0, 16, -32768)):
        if fixed.rnd(v, s, n) != expected:
            failures += 1
    return failures == 0, '%d differ' % failures


@check('twiddle table against cosine')
def check_twiddle():
    worst = 0
    for e in range(256):
        re, im = twiddle.twiddle(e)
        worst = max(worst, abs(re - 32768 * np.cos(2 * np.pi * e / 256)), abs(im + 32768 * np.sin(2 * np.pi * e / 256)))
    return worst <= 1.0, 'worst %.3f LSB' % worst


# TRANSFORM CHECK

@check('transform against numpy within 2.5 LSB')
def check_transform():
    rng = np.random.default_rng(16)
    worst = 0
    for trial in range(40):
        amplitude = 4000 if trial % 2 else 16000
        samples = [(int(a), int(b)) for a, b in rng.integers(-amplitude, amplitude, (256, 2))]
        positions = fft.transform(samples)
        expected = np.fft.fft(np.array([a + 1j * b for a, b in samples])) / 256
        for k in range(256):
            p = positions[fft.bin_position(k)]
            worst = max(worst, abs(p[0] + 1j * p[1] - expected[k]))
    return worst <= 2.5, 'worst %.3f LSB' % worst


# GRAM CHECKS

@check('gram and gradient against numpy inner products')
def check_gram():
    rng = np.random.default_rng(17)
    bases = [[(int(a), int(b)) for a, b in rng.integers(-32768, 32768, (128, 2))] for c in range(24)]
    error = [(int(a), int(b)) for a, b in rng.integers(-32768, 32768, (128, 2))]
    G, r = gram.gram(bases, error)
    matrix = np.array([[a + 1j * b for a, b in basis] for basis in bases])
    vector = np.array([a + 1j * b for a, b in error])
    failures = 0
    for a in range(24):
        for b in range(a, 24):
            u = matrix[a].real.astype(np.int64), matrix[a].imag.astype(np.int64)
            v = matrix[b].real.astype(np.int64), matrix[b].imag.astype(np.int64)
            expected = (int(np.dot(u[0], v[0]) + np.dot(u[1], v[1])), int(np.dot(u[0], v[1]) - np.dot(u[1], v[0])))
            if G[a][b] != expected:
                failures += 1
        u = matrix[a].real.astype(np.int64), matrix[a].imag.astype(np.int64)
        e = vector.real.astype(np.int64), vector.imag.astype(np.int64)
        expected = (int(np.dot(u[0], e[0]) + np.dot(u[1], e[1])), int(np.dot(u[0], e[1]) - np.dot(u[1], e[0])))
        if r[a] != expected:
            failures += 1
        if abs(G[a][a][0]) >= 1 << 43:
            failures += 1
    return failures == 0, '%d entries differ' % failures


@check('schedule covers every entry once')
def check_schedule():
    periods = gram.schedule()
    seen = {}
    problems = 0
    for t, period in enumerate(periods):
        for lane, entry in enumerate(period):
            if entry['own'] % 4 != lane:
                problems += 1
            if entry['second'] == 'error':
                key = ('r', entry['own'])
            else:
                key = ('G',) + tuple(sorted((entry['own'], entry['second'])))
                if entry['source'] == 'own' and entry['second'] % 4 != lane:
                    problems += 1
                if entry['source'] not in ('own', 'error') and entry['second'] % 4 != entry['source']:
                    problems += 1
            seen[key] = seen.get(key, 0) + 1
    expected = {('G', a, b) for a in range(24) for b in range(a, 24)} | {('r', c) for c in range(24)}
    lanes_ok = len(periods) == 81 and all(len(period) == 4 for period in periods)
    ok = set(seen) == expected and all(n == 1 for n in seen.values()) and lanes_ok and problems == 0
    return ok, '%d entries, %d periods, %d repeated, %d rule faults' % (
        len(seen), len(periods), sum(1 for n in seen.values() if n != 1), problems)


@check('memory map of gram and gradient words')
def check_memory_map():
    rng = np.random.default_rng(18)
    G = [[(int(rng.integers(-2 ** 40, 2 ** 40)), int(rng.integers(-2 ** 40, 2 ** 40))) for b in range(24)] for a in range(24)]
    r = [(int(rng.integers(-2 ** 40, 2 ** 40)), 0) for c in range(24)]
    words = gram.gram_fp32(G, r)
    places = [(mem, word) for mem, word, value in words.values()]
    ok = len(set(places)) == 324 and all(32 <= w <= 181 or 184 <= w <= 195 for mem, w in places)
    return ok, '%d distinct words' % len(set(places))


# SOLVE CHECK

@check('solve against numpy.linalg.solve within 1e-4')
def check_solve():
    rng = np.random.default_rng(19)
    basis = rng.standard_normal((24, 128)) + 1j * rng.standard_normal((24, 128))
    A = basis.conj() @ basis.T / 128
    lam = 0.5
    rhs = rng.standard_normal(24) + 1j * rng.standard_normal(24)
    G_fp = [[(bits(A[a][b].real), bits(A[a][b].imag)) if b >= a else None for b in range(24)] for a in range(24)]
    r_fp = [(bits(v.real), bits(v.imag)) for v in rhs]
    w_old = [(0, 0)] * 24
    result = solver.solve(G_fp, r_fp, bits(lam), fp32.ONE, w_old)
    A32 = np.array([[fp32.to_float(G_fp[min(a, b)][max(a, b)][0]) + 1j * fp32.to_float(G_fp[min(a, b)][max(a, b)][1]) * (1 if b >= a else -1)
                     for b in range(24)] for a in range(24)])
    expected = np.linalg.solve(A32 + lam * np.eye(24), np.array([fp32.to_float(a) + 1j * fp32.to_float(b) for a, b in r_fp]))
    got = np.array([fp32.to_float(a) + 1j * fp32.to_float(b) for a, b in result['w_new']])
    error = np.linalg.norm(got - expected) / np.linalg.norm(expected)
    ok = not result['rejected'] and error < 1e-4 and len(result['ops']) == 12176
    return ok, 'relative error %.2e, %d operations' % (error, len(result['ops']))


@check('solve rejects a zero pivot and keeps the old set')
def check_reject():
    G_fp = [[(fp32.ONE, 0) if b >= a else None for b in range(24)] for a in range(24)]
    r_fp = [(fp32.ONE, 0)] * 24
    w_old = [(bits(0.5), bits(-0.25))] * 24
    result = solver.solve(G_fp, r_fp, 0, fp32.ONE, w_old)
    return result['rejected'] and result['w_new'] == w_old, 'pivot 1 is %08x' % result['d'][1]


# CAPTURE AND SIGNAL CHECKS

@check('capture pairing rule')
def check_capture():
    ref = [None, None, (1, 1)] + [(n, -n) for n in range(2, 300)]
    fb = [(9, 9), (8, 8), None, None, (0, 0)] + [(n, n) for n in range(1, 300)]
    x, y, words = capture.capture(ref, fb)
    ok = x[0] == (1, 1) and y[0] == (0, 0) and y[1] == (1, 1) and len(words) == 256
    ok = ok and words[0] == fixed.pack_pair(x[0], x[1]) and words[128] == fixed.pack_pair(y[0], y[1])
    same = [(5, 5)] * 300
    x, y, words = capture.capture(same, same)
    return ok and y[0] == (5, 5), 'x0 %s y0 %s' % (x[0], y[0])


@check('error and product signals against float formulas')
def check_signals():
    rng = np.random.default_rng(20)
    x = [(int(a), int(b)) for a, b in rng.integers(-12000, 12000, (256, 2))]
    y = [(int(a), int(b)) for a, b in rng.integers(-12000, 12000, (256, 2))]
    e = prodgen.error_signal(x, y, (int(0.9 * 16384), int(-0.1 * 16384)))
    xs = np.array([a + 1j * b for a, b in x]) / 32768
    ys = np.array([a + 1j * b for a, b in y]) / 32768
    es = xs - (0.9 - 0.1j) * ys
    worst = max(abs((a + 1j * b) / 32768 - es[n]) for n, (a, b) in enumerate(e)) * 32768
    magnitude = np.abs(xs) ** 2
    expected = [xs, xs * magnitude, xs * magnitude ** 2, xs * np.roll(magnitude, 1), xs * np.roll(magnitude, 1) ** 2,
                xs * np.roll(magnitude, -1)]
    for p in range(6):
        signal = prodgen.product_signal(x, p)
        worst = max(worst, max(abs((a + 1j * b) / 32768 - expected[p][n]) for n, (a, b) in enumerate(signal)) * 32768)
    return worst <= 3.0, 'worst %.3f LSB' % worst


@check('kept bins and bank words')
def check_rotate():
    mask = sum(1 << k for k in range(0, 256, 2)) | (1 << 255) | (1 << 1)
    kept = rotate.kept_bins(mask)
    ok = len(kept) == 128 and kept[0] == 0 and kept[1] == 1 and 255 not in kept
    bases = [[(c, s) for s in range(128)] for c in range(24)]
    banks = rotate.bank_words(bases)
    ok = ok and banks[1][32 * 2 + 1] >> 96 == fixed.pack16((9, 7)) and banks[0][192] == 0
    spectrum = [(k, -k) for k in range(256)]
    ok = ok and rotate.basis_slots(spectrum, 1 << 8, 0)[:2] == [twiddle.cmul_round((8, -8), (32767, 0), 15), (0, 0)]
    return ok, '%d kept' % len(kept)


def main():
    passed = 0
    failed = 0
    for name, function in results:
        try:
            ok, detail = function()
        except Exception as error:
            ok, detail = False, 'exception %r' % error
        print('%s  %s: %s' % ('PASS' if ok else 'FAIL', name, detail))
        if ok:
            passed += 1
        else:
            failed += 1
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
