import numpy as np

from receiver import OP_END, SEPARATOR

SEPARATOR_LINE = "E" * 13
END_LINE = "F" * 13


def pack_samples(samples):
    """ant_sample words: antenna a has I in bits 16a+7:16a and Q in bits 16a+15:16a+8."""
    word = np.zeros(len(samples), dtype=np.uint64)
    for a in range(4):
        i = (samples[:, a, 0] & 0xFF).astype(np.uint64)
        q = (samples[:, a, 1] & 0xFF).astype(np.uint64)
        word |= i << np.uint64(16 * a)
        word |= q << np.uint64(16 * a + 8)
    return word


def unpack_samples(words):
    samples = np.zeros((len(words), 4, 2), dtype=np.int64)
    for a in range(4):
        for part in range(2):
            byte = (words >> np.uint64(16 * a + 8 * part)) & np.uint64(0xFF)
            value = byte.astype(np.int64)
            samples[:, a, part] = np.where(value >= 128, value - 256, value)
    return samples


def write_stimulus(path, samples, frame_flags):
    words = pack_samples(samples)
    with open(path, "w") as out:
        for flag, word in zip(frame_flags, words):
            out.write(f"{int(flag):x}{int(word):016x}\n")


def read_stimulus(path):
    flags = []
    words = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if len(line) != 17:
                raise ValueError(f"{path}: bad stimulus line '{line}'")
            flags.append(int(line[0], 16) & 1)
            words.append(int(line[1:], 16))
    return unpack_samples(np.array(words, dtype=np.uint64)), np.array(flags, dtype=np.int64)


def write_bus(path, ops, length):
    with open(path, "w") as out:
        for op in ops:
            out.write(f"{op['index']:08x}{op['op']:x}{op['address']:03x}{op['data'] & 0xFFFFFFFF:08x}\n")
        out.write(f"{length:08x}{OP_END:x}{0:03x}{0:08x}\n")


def read_bus(path):
    ops = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if len(line) != 20:
                raise ValueError(f"{path}: bad bus line '{line}'")
            op = {"index": int(line[0:8], 16), "op": int(line[8], 16),
                  "address": int(line[9:12], 16), "data": int(line[12:20], 16)}
            if op["op"] == OP_END:
                return ops, op["index"]
            ops.append(op)
    raise ValueError(f"{path}: no end line")


def symbol_line(symbol):
    if symbol == SEPARATOR:
        return SEPARATOR_LINE
    user, index, value_i, value_q = symbol[:4]
    return f"{user:02x}{index:03x}{value_i & 0xFFFF:04x}{value_q & 0xFFFF:04x}"


def write_expected(path, symbols):
    with open(path, "w") as out:
        for symbol in symbols:
            out.write(symbol_line(symbol) + "\n")
        out.write(END_LINE + "\n")


def read_expected(path):
    lines = []
    with open(path) as source:
        for line in source:
            line = line.strip().upper()
            if line == END_LINE:
                return lines
            if len(line) != 13:
                raise ValueError(f"{path}: bad expected line '{line}'")
            lines.append(line)
    raise ValueError(f"{path}: no end line")


def write_counters(path, counters):
    with open(path, "w") as out:
        for value in counters:
            out.write(f"{value:04x}\n")


def read_counters(path):
    with open(path) as source:
        values = [line.strip() for line in source if line.strip()]
    if len(values) != 3:
        raise ValueError(f"{path}: expected three counter lines")
    return [int(v, 16) for v in values]
