MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


def rnd(v, s, n):
    if s > 0:
        quotient, remainder = divmod(v, 1 << s)
        half = 1 << (s - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    else:
        quotient = v
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return min(max(quotient, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack16(c):
    return (c[0] & MASK16) | ((c[1] & MASK16) << 16)


def unpack16(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack_pair(low, high):
    return pack16(low) | (pack16(high) << 32)


def unpack_pair(word):
    return unpack16(word & MASK32), unpack16(word >> 32)
