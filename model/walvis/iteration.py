from .fixed import signed
from .capture import capture
from .prodgen import error_signal, product_signal, buffer_words
from .fft import transform, bins, spectrum_words
from .rotate import error_slots, basis_slots, bank_words, error_words
from .gram import gram, gram_fp32, convert
from .solver import solve
from .fp32 import ONE, ZERO, to_fixed

CHAINS = 4
BASES = 24


def unit_set():
    return [(ONE, ZERO)] + [(ZERO, ZERO)] * (BASES - 1)


def initial_state():
    return dict(w=[unit_set() for h in range(CHAINS)], valid=[False] * CHAINS, iterations=0)


def coefficient_words(w):
    return [(to_fixed(re, 16, 18), to_fixed(im, 16, 18)) for re, im in w]


def run_iteration(settings, ref, fb, state):
    mask = settings['mask']
    gain = (signed(settings['gain_re'], 16), signed(settings['gain_im'], 16))
    chain = settings['chain'] & 3
    restart = bool(settings['restart'])

    # CAPTURE AND SIGNALS
    x, y, capture_words = capture(ref, fb)
    e = error_signal(x, y, gain)
    signals = [e] + [product_signal(x, p) for p in range(6)]

    # TRANSFORMS AND ROTATION
    positions = [transform(signal) for signal in signals]
    spectra = [bins(p) for p in positions]
    error = error_slots(spectra[0], mask)
    bases = []
    for p in range(6):
        for m in range(4):
            bases.append(basis_slots(spectra[1 + p], mask, m))

    # GRAM AND SOLVE
    G, r = gram(bases, error)
    G_fp = [[convert(G[a][b]) if b >= a else None for b in range(BASES)] for a in range(BASES)]
    r_fp = [convert(value) for value in r]
    if restart or not state['valid'][chain]:
        w_old = unit_set()
    else:
        w_old = list(state['w'][chain])
    solution = solve(G_fp, r_fp, settings['damping'], settings['step'], w_old)

    # STATE UPDATE
    new_state = dict(w=[list(s) for s in state['w']], valid=list(state['valid']), iterations=state['iterations'] + 1)
    # The set that a chain's next step starts from is the set last streamed to it.
    if not solution['rejected']:
        new_state['w'][chain] = solution['w_new']
        new_state['valid'][chain] = True
    elif restart or not state['valid'][chain]:
        new_state['valid'][chain] = False

    return dict(
        x=x, y=y, capture_words=capture_words, e=e, signals=signals,
        buffer_words=[buffer_words(s) for s in signals],
        positions=positions, spectrum_words=[spectrum_words(p) for p in positions], spectra=spectra,
        error_slots=error, bases=bases, bank_words=bank_words(bases), error_words=error_words(error),
        G=G, r=r, G_fp=G_fp, r_fp=r_fp, solver_words=gram_fp32(G, r),
        w_old=w_old, solve=solution, rejected=solution['rejected'],
        coefficients=coefficient_words(solution['w_new']), state=new_state)
