import numpy as np

MASK = (1 << 64) - 1


def _mix(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK
    return value ^ (value >> 31)


def _mix_array(values):
    values = values + np.uint64(0x9E3779B97F4A7C15)
    values = (values ^ (values >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    values = (values ^ (values >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return values ^ (values >> np.uint64(31))


def stream_key(*labels):
    key = 0
    for label in labels:
        if isinstance(label, str):
            label = int.from_bytes(label.encode(), "little")
        key = _mix(key ^ (label & MASK))
    return key


def words(key, first, count):
    """Counter-based 64-bit words first .. first+count-1 of a stream (splitmix64)."""
    index = np.arange(first, first + count, dtype=np.int64).astype(np.uint64)
    return _mix_array(index ^ np.uint64(key))


def bits(key, count, first=0):
    return (words(key, first, count) >> np.uint64(11) & np.uint64(1)).astype(np.int64)


def triangular(key, first, count, spread):
    """Integer noise in (-spread, spread), triangular, zero mean."""
    w = words(key, first, count)
    low = (w & np.uint64(0xFFFFFFFF)).astype(np.int64)
    high = (w >> np.uint64(32)).astype(np.int64)
    return ((low + high - (1 << 32)) * spread + (1 << 31)) >> 32


class Random:
    """Small deterministic generator for scenario choices."""

    def __init__(self, *labels):
        self.key = stream_key(*labels)
        self.count = 0

    def word(self):
        self.count += 1
        return _mix(self.key ^ self.count)

    def uniform(self, low, high):
        return low + (high - low) * (self.word() >> 11) / float(1 << 53)

    def integer(self, low, high):
        return low + self.word() % (high - low + 1)
