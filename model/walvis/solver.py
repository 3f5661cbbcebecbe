from .fp32 import fma, reciprocal, is_finite, negate, ZERO, ONE

N = 24


def solve(G_fp, r_fp, lam, mu, w_old):
    ops = []

    def op(a, b, c, negate_product=False, negate_addend=False):
        result = fma(a, b, c, negate_product, negate_addend)
        ops.append((a, b, c, negate_product, negate_addend, result))
        return result

    def subtract(acc, u, v):
        re = op(u[0], v[0], acc[0], True)
        re = op(u[1], v[1], re)
        im = op(u[0], v[1], acc[1], True)
        im = op(u[1], v[0], im, True)
        return (re, im)

    def subtract_conj(acc, u, v):
        re = op(u[0], v[0], acc[0], True)
        re = op(u[1], v[1], re, True)
        im = op(u[0], v[1], acc[1], True)
        im = op(u[1], v[0], im)
        return (re, im)

    d = [None] * N
    rd = [None] * N
    L = [[None] * N for i in range(N)]
    result = dict(w_new=list(w_old), rejected=True, d=d, rd=rd, L=L, delta=None, ops=ops)

    # FACTORIZATION
    for j in range(N):
        v = [None] * j
        for k in range(j):
            v[k] = (op(d[k], L[j][k][0], ZERO), op(d[k], L[j][k][1], ZERO, True))
        acc = op(lam, ONE, G_fp[j][j][0])
        for k in range(j):
            acc = op(L[j][k][0], v[k][0], acc, True)
            acc = op(L[j][k][1], v[k][1], acc)
        d[j] = acc

        # A rejected pivot ends the solve here, because its step is never used.
        rd[j], accepted = reciprocal(d[j], ops)
        if not accepted:
            return result
        for i in range(j + 1, N):
            acc = (G_fp[j][i][0], negate(G_fp[j][i][1]))
            for k in range(j):
                acc = subtract(acc, L[i][k], v[k])
            L[i][j] = (op(acc[0], rd[j], ZERO), op(acc[1], rd[j], ZERO))

    # FORWARD SUBSTITUTION
    z = [None] * N
    for i in range(N):
        acc = r_fp[i]
        for k in range(i):
            acc = subtract(acc, L[i][k], z[k])
        z[i] = acc

    # DIAGONAL
    y = [(op(z[i][0], rd[i], ZERO), op(z[i][1], rd[i], ZERO)) for i in range(N)]

    # BACK SUBSTITUTION
    delta = [None] * N
    for i in range(N - 1, -1, -1):
        acc = y[i]
        for k in range(N - 1, i, -1):
            acc = subtract_conj(acc, L[k][i], delta[k])
        delta[i] = acc

    # UPDATE
    w_new = [(op(mu, delta[c][0], w_old[c][0]), op(mu, delta[c][1], w_old[c][1])) for c in range(N)]
    result['delta'] = delta
    result['z'] = z
    result['y'] = y
    if all(is_finite(part) for value in w_new for part in value):
        result['w_new'] = w_new
        result['rejected'] = False
    return result
