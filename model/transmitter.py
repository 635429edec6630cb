import numpy as np

import prng
from pilots import DPCCH_SYMBOLS_PER_SLOT, PILOT_BITS, is_pilot
from scrambling import FRAME_CHIPS, long_code, ovsf

DPCCH_SF = 256
SF_CODES = {0: 64, 1: 128, 2: 256}


class Path:
    def __init__(self, lookback, gains):
        self.lookback = lookback
        self.gains = gains


class User:
    """One uplink DPCH: DPDCH on I with C(SF, SF/4), DPCCH on Q with C(256, 0).

    `base` is the receiver sample at which chip 0 of the user's frames would arrive with
    no look-back, so a path with look-back d puts chip j of frame m on sample
    base + 76800 m + 2 j - d. Gains are Q8 complex integers per antenna.
    """

    def __init__(self, number, code, sf_code, base, paths, beta_c=8, beta_d=15, seed=0):
        self.number = number
        self.code = code
        self.sf_code = sf_code
        self.base = base
        self.paths = paths
        self.beta_c = beta_c
        self.beta_d = beta_d
        self.seed = seed
        self._frames = {}

    @property
    def sf(self):
        return SF_CODES[self.sf_code]

    def data_bits(self, frame):
        return prng.bits(prng.stream_key("dpdch", self.seed, self.number, frame), FRAME_CHIPS // self.sf)

    def control_bits(self, frame):
        spare = prng.bits(prng.stream_key("dpcch", self.seed, self.number, frame), FRAME_CHIPS // DPCCH_SF)
        result = []
        for symbol in range(FRAME_CHIPS // DPCCH_SF):
            slot, position = divmod(symbol, DPCCH_SYMBOLS_PER_SLOT)
            result.append(PILOT_BITS[slot][position] if is_pilot(position) else int(spare[symbol]))
        return np.array(result, dtype=np.int64)

    def frame_chips(self, frame):
        """Scrambled chips of one radio frame as (real, imaginary) integer arrays."""
        if frame not in self._frames:
            chip = np.arange(FRAME_CHIPS)
            data = self.beta_d * (1 - 2 * self.data_bits(frame))[chip // self.sf]
            data = data * np.tile(ovsf(self.sf, self.sf // 4), FRAME_CHIPS // self.sf)
            control = self.beta_c * (1 - 2 * self.control_bits(frame))[chip // DPCCH_SF]
            code = long_code(self.code)
            real = code.c1_sign * (data - code.s_sign * control)
            imaginary = code.c1_sign * (control + code.s_sign * data)
            self._frames[frame] = (real, imaginary)
        return self._frames[frame]

    def chips_at(self, first, count, lookback):
        """Chip values seen on receiver samples first .. first+count-1 through a path."""
        offset = np.arange(first, first + count) - (self.base - lookback)
        frame = offset // (2 * FRAME_CHIPS)
        chip = (offset % (2 * FRAME_CHIPS)) // 2
        real = np.zeros(count, dtype=np.int64)
        imaginary = np.zeros(count, dtype=np.int64)
        for m in np.unique(frame):
            select = frame == m
            frame_real, frame_imaginary = self.frame_chips(int(m))
            real[select] = frame_real[chip[select]]
            imaginary[select] = frame_imaginary[chip[select]]
        return real, imaginary
