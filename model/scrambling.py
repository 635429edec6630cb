import numpy as np

FRAME_CHIPS = 38400
REGISTER_BITS = 25


def _x_sequence(code, length):
    x = np.zeros(length + REGISTER_BITS, dtype=np.uint8)
    for j in range(24):
        x[j] = (code >> j) & 1
    x[24] = 1
    for i in range(length):
        x[i + 25] = x[i + 3] ^ x[i]
    return x


def _y_sequence(length):
    y = np.ones(length + REGISTER_BITS, dtype=np.uint8)
    for i in range(length):
        y[i + 25] = y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i]
    return y


_y_cache = {}
_code_cache = {}


class LongCode:
    """Uplink long scrambling code n, chips 0 .. length-1 counted from a seeding."""

    def __init__(self, code, length=FRAME_CHIPS):
        self.code = code
        self.length = length
        if length not in _y_cache:
            _y_cache[length] = _y_sequence(length)
        y = _y_cache[length]
        x = _x_sequence(code, length)
        self.x = x
        self.y = y

        # c1 and the second sequence from the register taps
        self.c1 = (x[:length] ^ y[:length]).astype(np.int64)
        self.c2 = (x[4:length + 4] ^ x[7:length + 7] ^ x[18:length + 18]
                   ^ y[4:length + 4] ^ y[6:length + 6] ^ y[17:length + 17]).astype(np.int64)

        # +/-1 forms: c1 and s(i) = (-1)^i * c2(2*floor(i/2))
        self.c1_sign = 1 - 2 * self.c1
        even_c2 = self.c2[np.arange(length) & ~1]
        parity = 1 - 2 * (np.arange(length) & 1)
        self.s_sign = parity * (1 - 2 * even_c2)

    def register_state(self, chip):
        """x and y registers after `chip` chips (bit j holds sequence element chip + j)."""
        x_word = 0
        y_word = 0
        for j in range(REGISTER_BITS):
            x_word |= int(self.x[chip + j]) << j
            y_word |= int(self.y[chip + j]) << j
        return x_word, y_word


def long_code(code, length=FRAME_CHIPS):
    key = (code, length)
    if key not in _code_cache:
        _code_cache[key] = LongCode(code, length)
    return _code_cache[key]


def ovsf(sf, k):
    """Channelisation code C(sf, k) from the code tree, as +/-1 values."""
    if sf == 1:
        return np.array([1], dtype=np.int64)
    parent = ovsf(sf // 2, k // 2)
    if k % 2 == 0:
        return np.concatenate([parent, parent])
    return np.concatenate([parent, -parent])


def _gf2_mulmod(a, b, poly, degree):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if (a >> degree) & 1:
            a ^= poly
    return result


def _gf2_powmod(exponent, poly, degree):
    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = _gf2_mulmod(result, base, poly, degree)
        base = _gf2_mulmod(base, base, poly, degree)
        exponent >>= 1
    return result


def shifted_sequence_taps():
    """Taps that give z(i + 16777232) from the registers, for x and for y.

    The long code's second sequence is the first one shifted by 16,777,232 chips; the
    shift of a linear recurrence is a fixed sum of register taps, found here as
    X^16777232 mod the generator polynomial.
    """
    shift = 16777232
    x_poly = (1 << 25) | (1 << 3) | 1
    y_poly = (1 << 25) | (1 << 3) | (1 << 2) | (1 << 1) | 1
    x_rem = _gf2_powmod(shift, x_poly, 25)
    y_rem = _gf2_powmod(shift, y_poly, 25)
    x_taps = [j for j in range(25) if (x_rem >> j) & 1]
    y_taps = [j for j in range(25) if (y_rem >> j) & 1]
    return x_taps, y_taps
