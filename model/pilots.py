DPCCH_SYMBOLS_PER_SLOT = 10
PILOT_SYMBOLS = 6

# uplink DPCCH pilot bit patterns, Npilot = 6, bit 0..5 of slot 0..14
PILOT_BITS = [
    [1, 1, 1, 1, 1, 0],
    [1, 0, 0, 1, 1, 0],
    [1, 0, 1, 1, 0, 1],
    [1, 0, 0, 1, 0, 0],
    [1, 1, 0, 1, 0, 1],
    [1, 1, 1, 1, 1, 0],
    [1, 1, 1, 1, 0, 0],
    [1, 1, 0, 1, 0, 0],
    [1, 0, 1, 1, 1, 0],
    [1, 1, 1, 1, 1, 1],
    [1, 0, 1, 1, 0, 1],
    [1, 1, 0, 1, 1, 1],
    [1, 1, 0, 1, 0, 0],
    [1, 0, 0, 1, 1, 1],
    [1, 0, 0, 1, 1, 1],
]


def is_pilot(symbol_in_slot):
    return symbol_in_slot < PILOT_SYMBOLS


def pilot_bit(slot, symbol_in_slot):
    return PILOT_BITS[slot][symbol_in_slot]
