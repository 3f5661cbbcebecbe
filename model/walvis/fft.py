from .fixed import rnd, pack_pair
from .twiddle import twiddle, cmul_round

STAGES = 8


def bitrev8(k):
    return int('{:08b}'.format(k)[::-1], 2)


def stage(v, s):
    u = [None] * 256
    for j in range(128):
        a = v[j]
        b = v[j + 128]
        u[2 * j] = (rnd(a[0] + b[0], 1, 16), rnd(a[1] + b[1], 1, 16))
        difference = (a[0] - b[0], a[1] - b[1])
        u[2 * j + 1] = cmul_round(difference, twiddle((j >> s) << s), 16)
    return u


def transform(signal):
    v = [tuple(sample) for sample in signal]
    for s in range(STAGES):
        v = stage(v, s)
    return v


def bin_position(k):
    return bitrev8(k)


def spectrum_words(positions):
    return [pack_pair(positions[w], positions[w + 128]) for w in range(128)]


def bins(positions):
    return [positions[bitrev8(k)] for k in range(256)]
