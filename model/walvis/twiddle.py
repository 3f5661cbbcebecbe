import math

from .fixed import rnd

QUARTER = [min(32767, round(32768 * math.cos(math.pi * i / 128))) for i in range(65)]


def twiddle(e):
    q, r = divmod(e % 256, 64)
    if q == 0:
        cos, sin = QUARTER[r], QUARTER[64 - r]
    elif q == 1:
        cos, sin = -QUARTER[64 - r], QUARTER[r]
    elif q == 2:
        cos, sin = -QUARTER[r], -QUARTER[64 - r]
    else:
        cos, sin = QUARTER[64 - r], -QUARTER[r]
    return (cos, -sin)


def cmul_round(p, w, s):
    re = rnd(p[0] * w[0] - p[1] * w[1], s, 16)
    im = rnd(p[0] * w[1] + p[1] * w[0], s, 16)
    return (re, im)
