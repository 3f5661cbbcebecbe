from .fixed import rnd, pack_pair


def error_signal(x, y, gain):
    g_re, g_im = gain
    e = []
    for (x_re, x_im), (y_re, y_im) in zip(x, y):
        gy_re = rnd(g_re * y_re - g_im * y_im, 14, 16)
        gy_im = rnd(g_re * y_im + g_im * y_re, 14, 16)
        e.append((rnd(x_re - gy_re, 0, 16), rnd(x_im - gy_im, 0, 16)))
    return e


def magnitudes(x):
    m1 = [rnd(re * re + im * im, 15, 16) for re, im in x]
    m2 = [rnd(m * m, 15, 16) for m in m1]
    return m1, m2


def scale(sample, m):
    return (rnd(sample[0] * m, 15, 16), rnd(sample[1] * m, 15, 16))


def product_signal(x, p):
    n = len(x)
    m1, m2 = magnitudes(x)
    if p == 0:
        return [tuple(s) for s in x]
    if p == 1:
        return [scale(x[i], m1[i]) for i in range(n)]
    if p == 2:
        return [scale(x[i], m2[i]) for i in range(n)]
    if p == 3:
        return [scale(x[i], m1[(i - 1) % n]) for i in range(n)]
    if p == 4:
        return [scale(x[i], m2[(i - 1) % n]) for i in range(n)]
    if p == 5:
        return [scale(x[i], m1[(i + 1) % n]) for i in range(n)]
    raise ValueError('product signal %d' % p)


def buffer_words(signal):
    return [pack_pair(signal[w], signal[w + 128]) for w in range(128)]
