from .fixed import pack_pair

SAMPLES = 256


def capture(ref, fb):
    x = []
    y = []
    for cycle, sample in enumerate(ref):
        if sample is not None and len(x) < SAMPLES:
            if not x:
                first = cycle
            x.append(tuple(sample))
    if len(x) < SAMPLES:
        raise ValueError('reference stream gives %d of %d samples' % (len(x), SAMPLES))

    # Feedback before x[0] is dropped.
    for sample in fb[first:]:
        if sample is not None and len(y) < SAMPLES:
            y.append(tuple(sample))
    if len(y) < SAMPLES:
        raise ValueError('feedback stream gives %d of %d samples' % (len(y), SAMPLES))

    words = [pack_pair(x[2 * w], x[2 * w + 1]) for w in range(128)]
    words += [pack_pair(y[2 * w], y[2 * w + 1]) for w in range(128)]
    return x, y, words
