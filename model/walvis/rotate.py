from .fixed import pack16, pack_pair
from .twiddle import twiddle, cmul_round

SLOTS = 128
ZERO = (0, 0)


def kept_bins(mask_int):
    kept = [k for k in range(256) if (mask_int >> k) & 1]
    return kept[:SLOTS]


def error_slots(spectrum_bins, mask):
    kept = kept_bins(mask)
    return [spectrum_bins[k] for k in kept] + [ZERO] * (SLOTS - len(kept))


def basis_slots(spectrum_bins, mask, m):
    kept = kept_bins(mask)
    slots = [cmul_round(spectrum_bins[k], twiddle((k * m) % 256), 15) for k in kept]
    return slots + [ZERO] * (SLOTS - len(kept))


def bank_words(bases):
    banks = [[0] * 256 for m in range(4)]
    for c, slots in enumerate(bases):
        p, m = divmod(c, 4)
        for a in range(32):
            word = 0
            for i in range(4):
                word |= pack16(slots[4 * a + i]) << (32 * i)
            banks[m][32 * p + a] = word
    return banks


def error_words(error_slots):
    memory0 = [pack_pair(error_slots[4 * a], error_slots[4 * a + 1]) for a in range(32)]
    memory1 = [pack_pair(error_slots[4 * a + 2], error_slots[4 * a + 3]) for a in range(32)]
    return memory0, memory1
