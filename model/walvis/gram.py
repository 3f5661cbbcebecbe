from .fp32 import from_int_scaled

LANES = 4
BASES = 24
GRAM_BASE = 32
GRADIENT_BASE = 184


def schedule():
    periods = []

    # BROADCAST PERIODS
    for m in range(4):
        for q in range(6):
            for r in range(3):
                lanes = []
                for lane in range(LANES):
                    if lane <= m:
                        a = (q + r) % 6
                    else:
                        a = (q + 1 + r) % 6
                    lanes.append(dict(own=4 * a + lane, second=4 * q + m, source=m))
                periods.append(lanes)

    # OWN BANK PERIODS
    for i in range(3):
        periods.append([dict(own=4 * i + lane, second=4 * (i + 3) + lane, source='own') for lane in range(LANES)])

    # GRADIENT PERIODS
    for a in range(6):
        periods.append([dict(own=4 * a + lane, second='error', source='error') for lane in range(LANES)])
    return periods


def inner(u, v):
    re = 0
    im = 0
    for (u_re, u_im), (v_re, v_im) in zip(u, v):
        re += u_re * v_re + u_im * v_im
        im += u_re * v_im - u_im * v_re
    return (re, im)


def gram(bases, error):
    G = [[None] * BASES for a in range(BASES)]
    for a in range(BASES):
        for b in range(a, BASES):
            G[a][b] = inner(bases[a], bases[b])
    r = [inner(bases[a], error) for a in range(BASES)]
    return G, r


def gram_entry(a, b):
    return b * (b + 1) // 2 + a


def convert(s):
    return (from_int_scaled(s[0], 30), from_int_scaled(s[1], 30))


def word64(value):
    return value[0] | (value[1] << 32)


def gram_fp32(G, r):
    words = {}
    for b in range(BASES):
        for a in range(b + 1):
            t = gram_entry(a, b)
            words[('G', a, b)] = (t % 2, GRAM_BASE + t // 2, word64(convert(G[a][b])))
    for c in range(BASES):
        words[('r', c)] = (c % 2, GRADIENT_BASE + c // 2, word64(convert(r[c])))
    return words
