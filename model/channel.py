import numpy as np

import prng

ANTENNAS = 4
GAIN_SHIFT = 8


def received(users, first, count, noise=0, seed=0):
    """Sum of every user's paths on four antennas, Q8, before quantisation."""
    total = np.zeros((count, ANTENNAS, 2), dtype=np.int64)
    for user in users:
        for path in user.paths:
            real, imaginary = user.chips_at(first, count, path.lookback)
            for a, (gain_i, gain_q) in enumerate(path.gains):
                total[:, a, 0] += gain_i * real - gain_q * imaginary
                total[:, a, 1] += gain_i * imaginary + gain_q * real
    if noise:
        key = prng.stream_key("noise", seed)
        flat = prng.triangular(key, 2 * ANTENNAS * first, 2 * ANTENNAS * count, noise)
        total += flat.reshape(count, ANTENNAS, 2)
    return total


def quantise(total):
    """Round the Q8 sum to the 8-bit input and saturate."""
    value = (total + (1 << (GAIN_SHIFT - 1))) >> GAIN_SHIFT
    return np.clip(value, -128, 127)


def steering_gains(amplitude, angle, phase, spread=None):
    """Q8 gains of a plane wave on a half-wavelength uniform line of four antennas."""
    gains = []
    for a in range(ANTENNAS):
        theta = phase + np.pi * a * np.sin(angle)
        scale = amplitude if spread is None else amplitude * spread[a]
        gains.append((int(round(scale * np.cos(theta))), int(round(scale * np.sin(theta)))))
    return gains
