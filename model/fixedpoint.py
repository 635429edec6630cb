import math


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    """Arithmetic right shift, rounding half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def magnitude_bits(values):
    """Bit length of the OR of v (v >= 0) or ~v (v < 0) over the values."""
    combined = 0
    for v in values:
        combined |= v if v >= 0 else ~v
    return combined.bit_length()


def block_scale(values, bits):
    """Scale a block so that its largest magnitude just fits `bits` signed bits."""
    length = magnitude_bits(values)
    target = bits - 1
    if length <= target:
        return [v << (target - length) for v in values]
    return [v >> (length - target) for v in values]


def check_range(value, limit, what):
    if not -limit <= value <= limit:
        raise AssertionError(f"{what} = {value} outside +/-{limit}")


SEED_FIRST = 16
SEED_COUNT = 48


def seed_table():
    """Reciprocal square root seeds, index 16..63, Q14."""
    table = []
    for index in range(SEED_FIRST, SEED_FIRST + SEED_COUNT):
        table.append(int(math.floor(16384.0 / math.sqrt((index + 0.5) / 64.0) + 0.5)))
    return table


SEED = seed_table()
