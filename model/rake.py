#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import casefiles
import channel
from fixedpoint import SEED, SEED_FIRST
from receiver import LANES, OP_WRITE, OP_WRITE_ERROR, Receiver, power_step
from scrambling import long_code, ovsf, shifted_sequence_taps
from transmitter import Path, User


def print_seeds():
    for index, value in enumerate(SEED):
        print(f"{SEED_FIRST + index:2d} {value:5d} 0x{value:04X}")


def replay(prefix, lanes):
    name = os.path.basename(prefix)
    samples, frames = casefiles.read_stimulus(prefix + ".stim.hex")
    ops, length = casefiles.read_bus(prefix + ".bus.hex")
    expected = casefiles.read_expected(prefix + ".exp.hex")
    counters = casefiles.read_counters(prefix + ".cnt.hex")
    if length != len(samples):
        return [f"{name}: bus end index {length} but {len(samples)} samples"]

    model = Receiver(lanes)
    model.run(samples, frames, ops)
    problems = []
    for op, response in zip(ops, model.responses):
        wanted = {OP_WRITE: "OKAY", OP_WRITE_ERROR: "ERROR"}.get(op["op"])
        if wanted is not None and response != wanted:
            problems.append(f"{name}: op at {op['index']} to {op['address']:03x} gives {response}")
    produced = [casefiles.symbol_line(s).upper() for s in model.symbols]
    if produced != expected:
        first = next((i for i, (a, b) in enumerate(zip(produced, expected)) if a != b),
                     min(len(produced), len(expected)))
        problems.append(f"{name}: symbols differ from line {first} ({len(produced)} produced, {len(expected)} expected)")
    for label, got, want in zip(("INVALID", "DROP", "ZERO_NORM"), model.counters(), counters):
        if label == "DROP" and want == 0xFFFF:
            continue
        if got != want:
            problems.append(f"{name}: {label}_COUNT {got}, file says {want}")
    if not problems:
        print(f"{name}: {len(samples)} samples, {len(ops)} ops, {len(expected)} lines match")
    return problems


def check_codes():
    problems = []
    if shifted_sequence_taps() != ([4, 7, 18], [4, 6, 17]):
        problems.append(f"second scrambling sequence taps {shifted_sequence_taps()}")
    for sf in (64, 128, 256):
        rule = np.array([-1 if c & 2 else 1 for c in range(sf)])
        if not np.array_equal(ovsf(sf, sf // 4), rule):
            problems.append(f"C({sf},{sf // 4}) differs from the two-chip rule")

    # register stepping as the code generator does it
    code = long_code(0x5A5A5A)
    x, y = code.register_state(0)
    if x != (1 << 24) | 0x5A5A5A or y != (1 << 25) - 1:
        problems.append("seeded registers differ")
    for chip in range(200):
        c1 = (x ^ y) & 1
        c2 = ((x >> 4) ^ (x >> 7) ^ (x >> 18) ^ (y >> 4) ^ (y >> 6) ^ (y >> 17)) & 1
        if c1 != code.c1[chip] or c2 != code.c2[chip]:
            problems.append(f"register stepping differs at chip {chip}")
            break
        x = (x >> 1) | ((((x >> 3) ^ x) & 1) << 24)
        y = (y >> 1) | ((((y >> 3) ^ (y >> 2) ^ (y >> 1) ^ y) & 1) << 24)
    return problems


def check_normalisation():
    problems = []
    generator = np.random.default_rng(1)
    for _ in range(300):
        mantissa = [int(v) for v in generator.integers(-16384, 16385, 16)]
        for a in range(4):
            mantissa[a] = abs(mantissa[a])
        weights = [int(v) for v in generator.integers(-2048, 2048, 8)]
        result = power_step(mantissa, weights)
        if result is None:
            continue
        norm = np.sqrt(sum(w * w for w in result))
        if not 1010 <= norm <= 1038:
            problems.append(f"normalised weight norm {norm:.1f}")
            break
    return problems


def check_link():
    """One clean user through the transmitter, channel and receiver: every symbol sign right."""
    user = User(0, 0x123456, 0, 64 * 8, [Path(17, channel.steering_gains(400, 0.4, 0.3)),
                                          Path(140, channel.steering_gains(250, -0.7, 2.1))], seed=5)
    user.offset = 8
    length = 64 * 40
    samples = channel.quantise(channel.received([user], 0, length))
    frames = np.zeros(length, dtype=np.int64)
    frames[0] = 1
    ops = []
    for n, path in enumerate(user.paths):
        ops.append({"index": 8 + 10 * n, "op": 1, "address": 0x800 + 16 * n, "data": user.code})
        ops.append({"index": 13 + 10 * n, "op": 1, "address": 0x804 + 16 * n,
                    "data": user.offset | (path.lookback << 12)})
    ops.append({"index": 60, "op": 1, "address": 0x020, "data": 3})
    model = Receiver()
    model.run(samples, frames, ops)
    bits = user.data_bits(0)
    wrong = sum(1 for s in model.symbols if (s[2] > 0) != (bits[s[1]] == 0))
    if not model.symbols or wrong:
        return [f"clean link: {wrong} of {len(model.symbols)} symbols wrong"]
    return []


def check_formats():
    generator = np.random.default_rng(2)
    samples = generator.integers(-128, 128, (50, 4, 2))
    words = casefiles.pack_samples(samples)
    if not np.array_equal(casefiles.unpack_samples(words), samples):
        return ["sample packing does not round-trip"]
    return []


def main():
    parser = argparse.ArgumentParser(description="baobab-rake reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("seeds", help="print the reciprocal square root seed table")
    commands.add_parser("check", help="self-checks of codes, normalisation and a clean link")
    replay_parser = commands.add_parser("replay", help="run the receiver on case files and compare")
    replay_parser.add_argument("prefixes", nargs="+", help="tests/cases/NAME")
    replay_parser.add_argument("--lanes", type=int, default=LANES)
    args = parser.parse_args()

    if args.command == "seeds":
        print_seeds()
        return 0
    if args.command == "check":
        problems = check_codes() + check_normalisation() + check_link() + check_formats()
    else:
        problems = []
        for prefix in args.prefixes:
            problems += replay(prefix, args.lanes)
    for problem in problems:
        print(problem)
    if args.command == "check" and not problems:
        print("model checks pass")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
