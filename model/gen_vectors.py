import argparse
import os

import numpy as np

from model.walvis import fp32
from model.walvis.iteration import run_iteration, initial_state
from model.walvis.rotate import kept_bins

SAMPLES = 256
BLOCK = 572
OUTPUT = os.path.join('tests', 'cases', 'top')

output_folder = OUTPUT

IN_BAND = sum(1 << k for k in list(range(0, 64)) + list(range(192, 256)))


# STIMULUS

def quantize(signal):
    re = np.clip(np.round(signal.real * 32768), -32768, 32767).astype(int)
    im = np.clip(np.round(signal.imag * 32768), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def to_complex(samples):
    return np.array([a + 1j * b for a, b in samples]) / 32768


def reference(rng, rms=0.2, half_band=40):
    # Periodic in 256 samples, so the capture window holds whole periods.
    spectrum = np.zeros(SAMPLES, dtype=complex)
    for k in range(-half_band, half_band + 1):
        spectrum[k % SAMPLES] = rng.standard_normal() + 1j * rng.standard_normal()
    signal = np.fft.ifft(spectrum)
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2))


def basis_signals(x):
    magnitude = np.abs(x) ** 2
    products = [x, x * magnitude, x * magnitude ** 2, x * np.roll(magnitude, 1), x * np.roll(magnitude, 1) ** 2,
                x * np.roll(magnitude, -1)]
    return [np.roll(products[p], m) for p in range(6) for m in range(4)]


def actuator(x, w):
    coefficients = [fp32.to_float(re) + 1j * fp32.to_float(im) for re, im in w]
    return sum(c * phi for c, phi in zip(coefficients, basis_signals(x)))


class PowerAmplifier:
    # Memory polynomial of orders 1, 3 and 5 over three taps.
    def __init__(self, seed):
        rng = np.random.default_rng(seed)
        self.gain = 0.8 * np.exp(1j * rng.uniform(-0.5, 0.5))
        self.kernel = {
            1: [1.0, 0.04 * self.unit(rng), 0.02 * self.unit(rng)],
            3: [-0.06 * self.unit(rng, 0.3), 0.02 * self.unit(rng), 0.01 * self.unit(rng)],
            5: [0.02 * self.unit(rng), 0.005 * self.unit(rng), 0.0],
        }

    @staticmethod
    def unit(rng, spread=np.pi):
        return np.exp(1j * rng.uniform(-spread, spread))

    def __call__(self, u):
        y = np.zeros_like(u)
        for order, taps in self.kernel.items():
            for delay, a in enumerate(taps):
                shifted = np.roll(u, delay)
                y += a * shifted * np.abs(shifted) ** (order - 1)
        return self.gain * y

    def loop_gain(self):
        g = 1 / self.gain
        return int(round(g.real * 16384)) & 0xFFFF, int(round(g.imag * 16384)) & 0xFFFF


# ITERATIONS

def settings(mask, damping, step, gain, chain, restart):
    return dict(mask=mask, damping=fp32.from_float(damping), step=fp32.from_float(step),
                gain_re=gain[0], gain_im=gain[1], chain=chain, restart=restart)


def error_power(result):
    kept = result['kept']
    if not kept:
        return float('nan')
    error = sum(a * a + b * b for a, b in result['error_slots'])
    signal = sum(result['spectra'][1][k][0] ** 2 + result['spectra'][1][k][1] ** 2 for k in kept)
    return 10 * np.log10(max(error, 1) / max(signal, 1))


class Case:
    def __init__(self, name):
        self.name = name
        self.state = initial_state()
        self.blocks = []

    def run(self, config, x, y):
        result = run_iteration(config, x, y, self.state)
        result['kept'] = kept_bins(config['mask'])
        self.state = result['state']
        header = (config['chain'] & 3) | (int(bool(config['restart'])) << 4) | (int(result['rejected']) << 8)
        header |= (self.state['iterations'] & 0xFFFF) << 16
        gain = (config['gain_re'] & 0xFFFF) | ((config['gain_im'] & 0xFFFF) << 16)
        block = [header, config['damping'], config['step'], gain]
        block += [(config['mask'] >> (32 * n)) & 0xFFFFFFFF for n in range(8)]
        block += [(a & 0xFFFF) | ((b & 0xFFFF) << 16) for a, b in x]
        block += [(a & 0xFFFF) | ((b & 0xFFFF) << 16) for a, b in y]
        for i, q in result['coefficients']:
            block += [i & 0xFFFFFFFF, q & 0xFFFFFFFF]
        assert len(block) == BLOCK
        self.blocks.append(block)
        print('%-10s iteration %d chain %d restart %d rejected %d error %7.2f dB coef0 (%d, %d)' % (
            self.name, self.state['iterations'], config['chain'], config['restart'], result['rejected'],
            error_power(result), result['coefficients'][0][0], result['coefficients'][0][1]))
        return result

    def closed_loop(self, config, pa, x_float):
        chain = config['chain']
        if config['restart'] or not self.state['valid'][chain]:
            w = [(fp32.ONE, 0)] + [(0, 0)] * 23
        else:
            w = self.state['w'][chain]
        x = quantize(x_float)
        y = quantize(pa(actuator(to_complex(x), w)))
        return self.run(config, x, y)

    def write(self):
        os.makedirs(output_folder, exist_ok=True)
        words = [len(self.blocks)] + [word for block in self.blocks for word in block]
        with open(os.path.join(output_folder, self.name + '.hex'), 'w') as output:
            output.write('// Generated by model/gen_vectors.py, do not edit.\n')
            output.write(''.join('%08x\n' % word for word in words))


def workload():
    case = Case('workload')
    rng = np.random.default_rng(1001)
    amplifiers = [PowerAmplifier(2000 + h) for h in range(4)]
    solve_operations = []
    for chain, restart in ((0, 1), (1, 1), (0, 0), (1, 0), (2, 1), (0, 0)):
        pa = amplifiers[chain]
        config = settings(IN_BAND, 2.0 ** -20, 0.75, pa.loop_gain(), chain, restart)
        result = case.closed_loop(config, pa, reference(rng))
        solve_operations.append(len(result['solve']['ops']))
    case.write()
    print('workload solve operations per iteration: %s' % ', '.join(str(n) for n in solve_operations))


def masks():
    case = Case('masks')
    rng = np.random.default_rng(1002)
    pa = PowerAmplifier(2100)
    scattered = 0
    for k in sorted(rng.choice(256, 70, replace=False)):
        scattered |= 1 << int(k)
    for chain, restart, mask in ((3, 1, 0), (3, 0, 1 << 5), (1, 1, (1 << 256) - 1), (3, 0, scattered)):
        config = settings(mask, 2.0 ** -16, 0.5, pa.loop_gain(), chain, restart)
        case.closed_loop(config, pa, reference(rng))
    case.write()


def square_tone(k, phase):
    theta = 2 * np.pi * k * np.arange(SAMPLES) / SAMPLES + phase
    re = np.where(np.cos(theta) >= 0, 32767, -32768)
    im = np.where(np.sin(theta) >= 0, 32767, -32768)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def saturation():
    case = Case('saturation')
    rng = np.random.default_rng(1003)
    levels = np.array([32767, -32768, 32767, -32768, 30000, -30000])
    x = [(int(rng.choice(levels)), int(rng.choice(levels))) for n in range(SAMPLES)]
    x[0] = (-32768, -32768)
    y = [(-a if a > -32768 else 32767, b) for a, b in x]
    case.run(settings((1 << 128) - 1, 2.0 ** -10, 4.0, (0x7FFF, 0x0000), 2, 1), x, y)

    # A full-scale square tone at bin 32, a quarter turn off axis, saturates the tap rotation.
    x = square_tone(32, np.pi / 4)
    y = [(b, a) for a, b in x]
    case.run(settings((1 << 64) - 1, 2.0 ** -10, 16.0, (0x8000, 0x7FFF), 2, 0), x, y)
    case.write()


def singular():
    case = Case('singular')
    rng = np.random.default_rng(1004)
    x = [(16384, 0)] * SAMPLES
    result = case.run(settings(1, 0.0, 1.0, (0x4000, 0), 1, 1), x, x)
    assert result['rejected']
    pa = PowerAmplifier(2200)
    result = case.closed_loop(settings(IN_BAND, 2.0 ** -20, 0.75, pa.loop_gain(), 1, 0), pa, reference(rng))
    assert not result['rejected']

    # A NaN step rejects the step after every pivot was accepted. With RESTART
    # the set (1, 0, ..., 0) is streamed, and the chain's next step starts from it.
    config = settings(IN_BAND, 2.0 ** -20, 0.75, pa.loop_gain(), 1, 1)
    config['step'] = fp32.NAN
    result = case.closed_loop(config, pa, reference(rng))
    assert result['rejected']
    result = case.closed_loop(settings(IN_BAND, 2.0 ** -20, 0.75, pa.loop_gain(), 1, 0), pa, reference(rng))
    assert not result['rejected']
    case.write()


def short():
    case = Case('short')
    rng = np.random.default_rng(1005)
    pa = PowerAmplifier(2300)
    mask = sum(1 << k for k in list(range(0, 16)) + list(range(240, 256)))
    for chain, restart in ((0, 1), (0, 0)):
        config = settings(mask, 2.0 ** -20, 0.75, pa.loop_gain(), chain, restart)
        case.closed_loop(config, pa, reference(rng, half_band=12))
    case.write()


def rounding():
    # Constant samples keep only bin 0 and repeat one rounding in all 256 samples.
    # |x|**2 ends 3 below the midpoint of the m1 rounding, the nearest that a sum of
    # two squares gets, and g*y ends 1 above the midpoint of the gy rounding, so a sum
    # that is a few units off rounds the other way.
    case = Case('rounding')
    x = [(-19882, -18309)] * SAMPLES
    y = [(-9131, 5056)] * SAMPLES
    g = (-5315, -4525)
    assert (x[0][0] ** 2 + x[0][1] ** 2) % (1 << 15) == (1 << 14) - 3
    assert (g[0] * y[0][0] - g[1] * y[0][1]) % (1 << 14) == (1 << 13) + 1
    gain = (g[0] & 0xFFFF, g[1] & 0xFFFF)
    case.run(settings(1, 2.0 ** -12, 1.0, gain, 0, 1), x, y)

    # The same samples twice on one chain, with STEP and then -STEP. The second update
    # takes back the product that the first added, so it streams the rounding error of
    # the first and the low bits of the stored FP32 set reach the port. The short
    # significand of the step puts many of these products on a tie.
    step = 1.25 * 2.0 ** 19
    case.run(settings(1, 2.0 ** -12, step, gain, 1, 1), x, y)
    result = case.run(settings(1, 2.0 ** -12, -step, gain, 1, 0), x, y)
    assert not result['rejected']
    case.write()


def restart():
    # A rejected RESTART on a chain with a converged set, and on a chain with none, each
    # followed by an iteration without RESTART. The feedback of every iteration is taken
    # through the set last streamed to its chain, as the actuator holds it.
    case = Case('restart')
    rng = np.random.default_rng(1006)
    spectrum = np.zeros(SAMPLES, dtype=complex)
    for k in list(range(250, 256)) + list(range(0, 10)):
        spectrum[k] = np.exp(2j * np.pi * rng.uniform())
    tones = np.fft.ifft(spectrum)
    x = quantize(0.55 * tones / np.max(np.abs(tones)))
    mask = sum(1 << k for k in list(range(194, 256)) + list(range(0, 66)))
    streamed = {chain: [(1 << 16, 0)] + [(0, 0)] * 23 for chain in range(4)}

    def amplifier(z):
        return z - 0.25 * z * np.abs(z) ** 2 + 0.03 * z * np.abs(z) ** 4

    for chain, restart, damping in ((2, 1, 1e-4), (2, 0, 1e-4), (3, 1, -1e9), (2, 1, -1e9), (3, 0, 1e-4),
                                    (2, 0, 1e-4)):
        coefficients = [(i + 1j * q) / 65536 for i, q in streamed[chain]]
        z = sum(c * phi for c, phi in zip(coefficients, basis_signals(to_complex(x))))
        y = quantize(amplifier(z))
        result = case.run(settings(mask, damping, 1.0, (0x4000, 0), chain, restart), x, y)
        assert result['rejected'] == (damping < 0)
        streamed[chain] = result['coefficients']
    case.write()


def main():
    global output_folder
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=OUTPUT, help='folder for the vector files')
    output_folder = parser.parse_args().out
    workload()
    masks()
    saturation()
    singular()
    short()
    rounding()
    restart()


if __name__ == '__main__':
    main()
