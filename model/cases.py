#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import casefiles
import channel
import prng
from receiver import (DECISION_WINDOW, FINGERS_PER_LANE, FRAME_SEGMENTS, LANES, OP_BAND, OP_RESET_BOTH,
                      OP_RESET_BUS, OP_RESET_CORE, OP_WRITE, OP_WRITE_ERROR, SAMPLE_CYCLES, SEGMENT_SAMPLES,
                      SEPARATOR, SLOT_CYCLES, Receiver)
from transmitter import Path, User

BUS_SPACING = 5
RESET_NS = 320

ENABLE = 0x020
CTRL = 0x004
INVALID_COUNT = 0x010
DROP_COUNT = 0x014
ZERO_NORM_COUNT = 0x018


lanes = LANES


def lanes_word():
    return {3: "three", 4: "four", 5: "five"}[lanes]


def finger_count():
    return FINGERS_PER_LANE * lanes


def full_load_users():
    return finger_count() // 4


def first_offset(users):
    # keep the enable write two segments clear of the first user's frame start
    enable = 8 + BUS_SPACING * (8 * users + 1) + 10
    return max(18, enable // SEGMENT_SAMPLES + 2)


def config_low(user):
    return user.code | (user.sf_code << 24)


def config_high(user, lookback):
    return user.offset | (lookback << 12) | (user.number << 24)


def cfg_address(finger, word):
    return 0x800 + 16 * finger + 4 * word


class Case:
    def __init__(self, name, summary, length, noise=256):
        self.name = name
        self.summary = summary
        self.length = length
        self.noise = noise
        self.rng = prng.Random("case", name)
        self.epochs = []
        self.ops = []
        self.mutes = []
        self.failed_antennas = []
        self.notes = []
        self.describe = None

    # scenario

    def epoch(self, start):
        self.epochs.append((start, []))
        return start

    def user(self, number, offset, lookbacks, amplitudes, sf_code=0, beta_c=8, beta_d=15,
             code=None, spread=0.2):
        start, users = self.epochs[-1]
        paths = []
        for lookback, amplitude in zip(lookbacks, amplitudes):
            angle = self.rng.uniform(-1.2, 1.2)
            phase = self.rng.uniform(-np.pi, np.pi)
            scale = [1.0 + self.rng.uniform(-spread, spread) for _ in range(4)]
            paths.append(Path(lookback, channel.steering_gains(amplitude, angle, phase, scale)))
        if code is None:
            code = self.rng.integer(0, (1 << 24) - 1)
        user = User(number, code, sf_code, start + SEGMENT_SAMPLES * offset, paths,
                    beta_c=beta_c, beta_d=beta_d, seed=self.rng.integer(0, 1 << 30))
        user.offset = offset
        user.finger_lookbacks = list(lookbacks)
        users.append(user)
        return user

    def spread_lookbacks(self, count, latest=(0, 60), span=320):
        first = self.rng.integer(*latest)
        chosen = [first]
        while len(chosen) < count:
            candidate = first + self.rng.integer(4, span)
            if all(abs(candidate - c) >= 4 for c in chosen) and candidate <= 383:
                chosen.append(candidate)
        return sorted(chosen)

    # bus

    def write(self, index, address, data, expect="OKAY"):
        self.ops.append({"index": index, "op": OP_WRITE, "address": address, "data": data, "expect": expect})
        return index + BUS_SPACING

    def reset(self, index, kind):
        self.ops.append({"index": index, "op": kind, "address": 0, "data": RESET_NS})

    def configure(self, index, finger, user, lookback):
        index = self.write(index, cfg_address(finger, 0), config_low(user))
        return self.write(index, cfg_address(finger, 1), config_high(user, lookback))

    def configure_users(self, index, first_finger, users):
        finger = first_finger
        for user in users:
            for lookback in user.finger_lookbacks:
                index = self.configure(index, finger, user, lookback)
                finger += 1
        return index

    def enable_words(self, index, fingers, words=range(4)):
        for word in words:
            bits = 0
            for n in fingers:
                if n // 32 == word:
                    bits |= 1 << (n % 32)
            if bits:
                index = self.write(index, ENABLE + 4 * word, bits)
        return index

    # build and run

    def stimulus(self):
        samples = np.zeros((self.length, 4, 2), dtype=np.int64)
        frames = np.zeros(self.length, dtype=np.int64)
        bounds = [start for start, _ in self.epochs] + [self.length]
        for (start, users), end in zip(self.epochs, bounds[1:]):
            total = channel.received(users, start, end - start, self.noise, prng.stream_key(self.name, start))
            samples[start:end] = channel.quantise(total)
            frames[start] = 1
        for first, last in self.mutes:
            samples[first:last] = 0
        for first, antenna in self.failed_antennas:
            samples[first:, antenna] = 0
        return samples, frames

    def run(self):
        self.ops.sort(key=lambda op: op["index"])
        for before, after in zip(self.ops, self.ops[1:]):
            if after["index"] - before["index"] < BUS_SPACING:
                raise AssertionError(f"{self.name}: bus ops at {before['index']} and {after['index']} too close")
        samples, frames = self.stimulus()
        model = Receiver(lanes)
        model.run(samples, frames, self.ops)
        model.check_guards()
        for op, response in zip(self.ops, model.responses):
            if response is None:
                continue
            if response != op["expect"]:
                raise AssertionError(f"{self.name}: op at {op['index']} address {op['address']:03x} "
                                     f"gave {response}, case wants {op['expect']}")
            op["op"] = OP_WRITE if response == "OKAY" else OP_WRITE_ERROR
        self.samples = samples
        self.frames = frames
        self.model = model
        if self.describe is not None:
            self.notes = self.describe(model)
        return model

    def sign_agreement(self):
        agree = 0
        total = 0
        epoch = 0
        for symbol in self.model.symbols:
            if symbol == SEPARATOR:
                epoch += 1
                continue
            users = {u.number: u for u in self.epochs[min(epoch, len(self.epochs) - 1)][1]}
            user = users[symbol[0]]
            bit = int(user.data_bits(0)[symbol[1]])
            total += 1
            agree += int((symbol[2] > 0) == (bit == 0))
        return agree, total

    def write_files(self, folder, drop_unknown=False):
        base = os.path.join(folder, self.name)
        casefiles.write_stimulus(base + ".stim.hex", self.samples, self.frames)
        casefiles.write_bus(base + ".bus.hex", self.ops, self.length)
        casefiles.write_expected(base + ".exp.hex", self.model.symbols)
        invalid, drop, zero_norm = self.model.counters()
        if drop_unknown:
            drop = 0xFFFF
        casefiles.write_counters(base + ".cnt.hex", (invalid, drop, zero_norm))

        symbols = [s for s in self.model.symbols if s != SEPARATOR]
        writes = sum(1 for op in self.ops if op["op"] in (OP_WRITE, OP_WRITE_ERROR))
        errors = sum(1 for op in self.ops if op["op"] == OP_WRITE_ERROR)
        resets = sum(1 for op in self.ops if op["op"] in (OP_RESET_CORE, OP_RESET_BUS, OP_RESET_BOTH))
        agree, total = self.sign_agreement()
        lines = [self.name, ""] + self.summary + [""]
        lines.append(f"Samples: {self.length} ({self.length / 5120:.2f} slots), frame marks at "
                     + ", ".join(str(i) for i in np.flatnonzero(self.frames)) + ".")
        lines.append(f"Bus ops: {writes} writes ({errors} expect ERROR), resets: {resets}.")
        lines.append(f"Expected symbols: {len(symbols)}; sign of I agrees with the DPDCH bit for {agree} of {total}.")
        lines.append(f"Counters at the end: INVALID_COUNT {invalid}, DROP_COUNT "
                     + ("not predicted (FFFF)" if drop_unknown else str(drop)) + f", ZERO_NORM_COUNT {zero_norm}.")
        lines += [""] + self.notes
        with open(base + ".txt", "w") as out:
            out.write("\n".join(lines).rstrip() + "\n")
        return len(symbols), writes


def segment_end(k, start=0):
    return start + SEGMENT_SAMPLES * k + SEGMENT_SAMPLES - 1


def standard_users(case, count, first_offset, step, amplitude, sf_codes=None, first_number=0):
    users = []
    for u in range(count):
        sf_code = 0 if sf_codes is None else sf_codes[u]
        lookbacks = case.spread_lookbacks(4)
        amplitudes = [amplitude * a for a in (1.0, 0.7, 0.5, 0.35)]
        users.append(case.user(first_number + u, first_offset + step * u, lookbacks, amplitudes, sf_code=sf_code))
    return users


# cases

def workload():
    users_total = full_load_users()
    case = Case("workload", [
        f"Full load at {lanes_word()} lanes: {users_total} users of four fingers each at SF 64, "
        f"{finger_count()} fingers.",
        "Frame starts are staggered by two segments, so every user converges on its first pilot.",
    ], length=SEGMENT_SAMPLES * 172)
    case.epoch(0)
    users = standard_users(case, users_total, first_offset(users_total), 2, 80)
    index = case.write(8, CTRL, 0x000A_0004)
    index = case.configure_users(index, 0, users)
    case.enable_words(index + 10, range(finger_count()))

    def describe(model):
        valid = {n: k for kind, n, k in model.history if kind == "valid"}
        late = [n for n in range(finger_count()) if valid.get(n) != users[n // 4].offset + 7]
        if late:
            raise AssertionError(f"workload: fingers {late} miss their first pilot")
        return [f"All weights are valid from segment {max(valid.values())}; slot 1 (samples 5120 to 10239)"
                " is covered whole."]
    case.describe = describe
    return case


def idle():
    case = Case("idle", [
        f"Samples arrive from {full_load_users()} transmitting users, but no finger is enabled.",
        "Two fingers are configured. Nothing may come out, and every counter stays zero.",
    ], length=SEGMENT_SAMPLES * 90)
    case.epoch(0)
    users = standard_users(case, full_load_users(), 18, 2, 80)
    case.configure(8, 0, users[0], users[0].paths[0].lookback)
    case.configure(40, 1, users[0], users[0].paths[1].lookback)
    return case


def newfinger():
    count = min(full_load_users() - 2, 20)
    first = 4 * count
    late = first + 4
    case = Case("newfinger", [
        f"{count} users of four fingers (fingers 0 to {first - 1}) run at SF 64.",
        f"User {count} (fingers {first} to {first + 3}) is added in mid-traffic; its first pilot symbol completes",
        "in a segment in which many other fingers complete pilot symbols, and its first combined symbol",
        "(data symbol 3) carries all four fingers.",
        f"Finger {late} (user {count + 1}, one finger) is enabled in the middle of its user's frame, while the",
        "user has been transmitting since before the stimulus began. It must wait for the user's next frame",
        "start and skip the DPCCH symbol boundaries on the way.",
    ], length=SEGMENT_SAMPLES * 126)
    case.epoch(0)
    users = standard_users(case, count, 30, 2, 80)
    index = case.write(8, CTRL, 0x000A_0004)
    index = case.configure_users(index, 0, users)
    case.enable_words(index + 10, range(first))

    # new user's offset where most fingers complete a pilot with it
    def pilot_fingers(k):
        total = 0
        for user in users:
            u = k - user.offset
            if u % 8 == 7 and (u % 80) // 8 < 6:
                total += len(user.paths)
        return total
    earliest = max(76, users[-1].offset + 8)
    offset = max(range(earliest, earliest + 22, 2), key=lambda o: (pilot_fingers(o + 7), -o))
    new_user = case.user(count, offset, case.spread_lookbacks(4), [80, 56, 40, 28])
    late_user = case.user(count + 1, 100, [37], [80])
    index = case.configure_users(segment_end(60), first, [new_user, late_user])
    words = {first // 32, late // 32}
    case.enable_words(segment_end(66) + 20, range(first + 4), words)
    case.enable_words(segment_end(71) + 20, range(late + 1), {late // 32})

    def describe(model):
        starts = {n: k for kind, n, k in model.history if kind == "start"}
        valid = {n: k for kind, n, k in model.history if kind == "valid"}
        new_fingers = range(first, first + 4)
        if any(valid[n] != offset + 7 for n in new_fingers):
            raise AssertionError("newfinger: a new finger misses the first pilot")
        return [
            f"User {count} starts at segment {starts[first]}; its first pilot symbol completes in segment "
            f"{offset + 7},",
            f"together with pilot symbols of {pilot_fingers(offset + 7)} other fingers, and its four fingers are",
            f"valid from segments {', '.join(str(valid[n]) for n in new_fingers)}.",
            f"Finger {late} is enabled at user segment {(72 - late_user.offset) % FRAME_SEGMENTS} of user "
            f"{count + 1} and starts",
            f"at segment {starts[late]} (user segment {(starts[late] - late_user.offset) % FRAME_SEGMENTS}).",
        ]
    case.describe = describe
    return case


def allfingers():
    count = full_load_users()
    slow = count // 6
    case = Case("allfingers", [
        f"Every finger is configured and then enabled together: {count} users of four fingers, "
        f"{count - 2 * slow} at SF 64,",
        f"{slow} at SF 128 and {slow} at SF 256, with frame starts one segment apart. Only four convergence copies",
        "exist and a copy stays taken for the hand-over segment and the next, so many fingers wait for",
        "later pilot symbols. INVALID_COUNT is the number of data symbols of those late fingers.",
    ], length=SEGMENT_SAMPLES * 170)
    case.epoch(0)
    sf_codes = [0] * (count - 2 * slow) + [1] * slow + [2] * slow
    stride = next(step for step in range(5, count) if np.gcd(step, count) == 1)
    order = [sf_codes[(stride * u) % count] for u in range(count)]
    users = standard_users(case, count, first_offset(count), 1, 80, sf_codes=order)
    index = case.write(8, CTRL, 0x000A_0007)
    index = case.configure_users(index, 0, users)
    case.enable_words(index + 10, range(finger_count()))
    return case


def backpressure():
    case = Case("backpressure", [
        "A modest workload for decoder back-pressure: 8 users at SF 64 and 2 at SF 128, four fingers each.",
        "The testbench holds sym_ready low for long stretches. The symbols that arrive must be an in-order",
        "subsequence of the expected list, and their number plus DROP_COUNT must equal its length.",
    ], length=SEGMENT_SAMPLES * 120)
    case.epoch(0)
    users = standard_users(case, 10, 12, 2, 110, sf_codes=[0] * 8 + [1] * 2)
    index = case.write(8, CTRL, 0x000B_0000)
    index = case.configure_users(index, 0, users)
    case.enable_words(index + 10, range(40))
    return case


def reconfig():
    case = Case("reconfig", [
        "Twelve users (fingers 0 to 47, SF 64 and SF 128) run with CTRL set to forget shift 3, out shift 15.",
        "Finger 47 (user 11) is disabled in mid-traffic, together with fingers 11 and 19, and rewritten once it",
        "is no longer busy to user 12 at another look-back, and enabled again with finger 48 of the same user;",
        "both start at user 12's frame start. Writes on the way: a configuration write to an enabled finger,",
        "one to finger 47 in each of the two segments of its drain and one to fingers 11 and 19 in the second",
        "(ERROR), out-of-range sf, offset and look-back (ERROR), a finger beyond the last one, read-only",
        "registers, the generator state word and an unmapped address (ERROR), ENABLE bits beyond the last",
        "finger, a STATUS write, a forget shift change and counter clears at quiet times (OKAY).",
    ], length=SEGMENT_SAMPLES * 104)
    case.epoch(0)
    sf_codes = [0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 0, 0]
    users = standard_users(case, 12, 12, 2, 100, sf_codes=sf_codes)
    index = case.write(8, CTRL, 0x000F_0003)
    index = case.configure_users(index, 0, users)
    case.enable_words(index + 10, range(48))
    new_user = case.user(12, 76, [90, 230], [100, 70])

    # traffic events all fall in odd segments; the offsets below keep the ops clear of them
    case.write(segment_end(41) + 20, cfg_address(5, 1), config_high(users[1], 200), expect="ERROR")
    # fingers 11 and 19 stop with finger 47, so that the drains of three fingers are judged
    case.write(segment_end(43) + 50, ENABLE, 0xFFFF_FFFF & ~(1 << 11) & ~(1 << 19))
    case.write(segment_end(43) + 60, ENABLE + 4, 0x0000_7FFF)
    case.write(segment_end(44) + 40, cfg_address(47, 0), config_low(new_user), expect="ERROR")
    # the drain's second segment: still busy until the seg_start of segment 46
    case.write(segment_end(45) + 30, cfg_address(47, 1), config_high(new_user, 100), expect="ERROR")
    case.write(segment_end(45) + 35, cfg_address(11, 1), config_high(users[2], 100), expect="ERROR")
    case.write(segment_end(45) + 40, cfg_address(19, 1), config_high(users[4], 100), expect="ERROR")
    index = case.write(segment_end(49), cfg_address(47, 0), config_low(new_user))
    index = case.write(index, cfg_address(47, 1), config_high(new_user, new_user.paths[0].lookback))
    index = case.configure(index, 48, new_user, new_user.paths[1].lookback)
    index = case.write(index, cfg_address(49, 0), (3 << 24) | 5, expect="ERROR")
    index = case.write(index, cfg_address(49, 1), 1200, expect="ERROR")
    index = case.write(index, cfg_address(49, 1), 384 << 12, expect="ERROR")
    index = case.write(index, cfg_address(finger_count(), 0), 5, expect="ERROR")
    index = case.write(index, cfg_address(3, 2), 0, expect="ERROR")
    index = case.write(index, 0x000, 0x1234, expect="ERROR")
    index = case.write(index, 0x008, 0x1234)
    for address in (0x030, 0x040, 0x100, 0x7FC):
        index = case.write(index, address, 0x1234, expect="ERROR")
    for word in sorted({finger_count() // 32, 3}):
        beyond = [n % 32 for n in range(32 * word, 32 * word + 32) if n >= finger_count()]
        if beyond:
            index = case.write(index, ENABLE + 4 * word, sum(1 << bit for bit in beyond))
    case.write(segment_end(57) + 60, ENABLE + 4, 0x0001_FFFF)
    case.write(segment_end(61) + 100, CTRL, 0x000F_0005)
    case.write(segment_end(63) + 140, INVALID_COUNT, 0)
    case.write(segment_end(63) + 150, ZERO_NORM_COUNT, 0)
    case.write(segment_end(63) + 160, DROP_COUNT, 0)

    def describe(model):
        events = {(kind, n): k for kind, n, k in model.history if n in (47, 48)}
        return [
            f"Finger 47 stops at segment {events[('stop', 47)]} and busy falls with the seg_start of segment "
            f"{events[('idle', 47)]}.",
            f"Fingers 47 and 48 start at segment {events[('start', 48)]}, user 12's frame start, and are valid "
            f"from segment {events[('valid', 48)]}.",
            "INVALID_COUNT is cleared before segment 65, so it counts user 12's first data symbols only.",
        ]
    case.describe = describe
    return case


def limits():
    case = Case("limits", [
        "User 0 at SF 256 with fingers at look-back 0, 128, 320 and 383 (the whole window). Its path at",
        "look-back 0 is strong and DPCCH-heavy (beta_c 15, beta_d 1), so the input is at full scale and",
        "clips, and its DPCCH accumulators come close to the 16-bit bound.",
        "User 1 at SF 64 has two paths 160 chips apart with the base 63 samples after the later path",
        "(fingers at look-back 63 and 383), the widest spread that any path alignment allows.",
        "The clipping removes most of user 0's weak DPDCH, so many of its soft symbols carry no data",
        "sign. CTRL sets out shift 6, so the soft symbols of user 0 saturate.",
    ], length=SEGMENT_SAMPLES * 100, noise=128)
    case.epoch(0)
    strong = case.user(0, 8, [0, 128, 320, 383], [2048, 90, 90, 90], sf_code=2, beta_c=15, beta_d=1,
                       spread=0.0)
    strong.paths[0].gains = [(2304, 0)] * 4
    spread_user = case.user(1, 10, [63, 383], [160, 160])
    index = case.write(8, CTRL, 0x0006_0004)
    index = case.configure_users(index, 0, [strong, spread_user])
    case.enable_words(index + 10, range(6))
    case.describe = lambda model: [
        f"The largest accumulator value reached is {model.peak_accumulator} of 16384 in magnitude."]
    return case


def zeroweak():
    case = Case("zeroweak", [
        "Strong users 0 and 1 (fingers 0 to 7) and a weak user 2 (fingers 8 and 9) whose paths give about",
        "1 LSB at the input, tracked over many pilot symbols while the strong users share the input.",
        "All four antennas are muted from sample 2176 to 3135. User 3 (fingers 10 and 11) starts inside",
        "the mute, so its first pilot gives y = 0: each finger counts one zero norm, stays invalid and",
        "converges on its next pilot after the signal returns.",
        "Antenna 0 fails (reads zero) from sample 3840 on. User 4 (fingers 12 and 13) starts after that,",
        "so its pilot y and its weight on antenna 0 are exactly zero.",
    ], length=SEGMENT_SAMPLES * 112)
    case.epoch(0)
    strong = [case.user(0, 12, case.spread_lookbacks(4), [150, 105, 75, 52]),
              case.user(1, 14, case.spread_lookbacks(4), [150, 105, 75, 52])]
    weak = case.user(2, 16, [40, 200], [16, 16])
    zero = case.user(3, 40, [20, 150], [120, 90])
    failed = case.user(4, 70, [30, 260], [120, 90])
    index = case.write(8, CTRL, 0x000C_0002)
    index = case.configure_users(index, 0, strong + [weak, zero, failed])
    case.enable_words(index + 10, range(12))
    case.write(segment_end(60) + 20, ENABLE, 0x3FFF)
    case.mutes.append((SEGMENT_SAMPLES * 34, SEGMENT_SAMPLES * 49))
    case.failed_antennas.append((SEGMENT_SAMPLES * 60, 0))
    return case


def restart():
    case = Case("restart", [
        "A single finger (finger 0) follows user 0 through several pilot symbols, so that its covariance",
        "memory holds an R and the last covariance update before the stop is its own. It is disabled, drained,",
        "rewritten to user 1 at another look-back and enabled again before user 1's frame start. No other",
        "finger runs, so nothing else passes through the covariance unit in between. The first pilot after",
        "the restart must give R = y y^H, not an update of the old R. The input is muted from the stop until",
        "the last few chips of that pilot symbol, so its y is small and the convergence runs with R w near",
        "the 16-bit bound.",
    ], length=SEGMENT_SAMPLES * 76)
    case.epoch(0)
    first = case.user(0, 10, [40], [100])
    second = case.user(1, 44, [150], [80])

    # the finger's first pilot after the restart sees only its last few chips, so y is small and R w
    # lands in the top bit of the 16-bit normalisation range
    case.mutes.append((SEGMENT_SAMPLES * 38, 3170))
    index = case.write(8, CTRL, 0x000C_0003)
    index = case.configure(index, 0, first, first.paths[0].lookback)
    case.write(index + 10, ENABLE, 0x1)
    case.write(segment_end(35) + 20, ENABLE, 0x0)
    index = case.configure(segment_end(40) + 20, 0, second, second.paths[0].lookback)
    case.write(segment_end(42) + 20, ENABLE, 0x1)

    def describe(model):
        events = [(kind, k) for kind, n, k in model.history if n == 0]
        starts = [k for kind, k in events if kind == "start"]
        valid = [k for kind, k in events if kind == "valid"]
        stop = [k for kind, k in events if kind == "stop"]
        if len(starts) != 2 or len(valid) != 2 or len(stop) != 1:
            raise AssertionError(f"restart: finger 0 history {events}")
        return [
            f"Finger 0 starts at segment {starts[0]}, is valid from {valid[0]}, stops at {stop[0]}, starts again at",
            f"segment {starts[1]} (user 1's frame start) and is valid again from segment {valid[1]}.",
        ]
    case.describe = describe
    return case


def copies():
    pairs = 4
    case = Case("copies", [
        f"{pairs} pairs of users at SF 64. In each pair a one-finger user completes its first pilot symbol in",
        "segment k and takes a convergence copy; a four-finger user completes its first pilot symbol in segment",
        "k + 1, when the copy of segment k is not free again, so three of its fingers converge and the fourth",
        "waits for the user's next pilot symbol. The one-finger users are fingers 0 to 3, first in the lanes'",
        "slot order, and the four-finger users the last fingers, so the copy of segment k has finished",
        "converging well before the hand-overs of k + 1 and only the tag rule keeps it. The pairs' segments k",
        "take every value modulo 4.",
    ], length=SEGMENT_SAMPLES * 64)
    case.epoch(0)
    last = finger_count() - 1
    singles, groups = [], []
    for i in range(pairs):
        offset = 16 + 5 * i
        singles.append(case.user(2 * i, offset, [case.rng.integer(0, 200)], [80]))
        groups.append(case.user(2 * i + 1, offset + 1, case.spread_lookbacks(4), [80, 56, 40, 28]))
    index = case.write(8, CTRL, 0x000A_0004)
    fingers = []
    for i in range(pairs):
        index = case.configure(index, i, singles[i], singles[i].finger_lookbacks[0])
        fingers.append(i)
        first = last - 4 * i - 3
        for j, lookback in enumerate(groups[i].finger_lookbacks):
            index = case.configure(index, first + j, groups[i], lookback)
            fingers.append(first + j)
    case.enable_words(index + 10, fingers)

    def describe(model):
        valid = {n: k for kind, n, k in model.history if kind == "valid"}
        lines = []
        for i in range(pairs):
            k = singles[i].offset + 7
            first = last - 4 * i - 3
            group_valid = [valid.get(first + j) for j in range(4)]
            if valid.get(i) != k or sorted(group_valid) != [k + 1, k + 1, k + 1, k + 9]:
                raise AssertionError(f"copies: pair {i} valid at {valid.get(i)} and {group_valid}")
            lines.append(f"Pair {i}: finger {i} valid from segment {k} (k mod 4 = {k % 4}); fingers {first} to "
                         f"{first + 3} valid from {', '.join(str(v) for v in group_valid)}.")
        return lines
    case.describe = describe
    return case


def longrun():
    case = Case("longrun", [
        "One user at SF 64 with two fingers runs from its frame start for 1,030 segments, so that its data",
        "symbol index passes 511 and needs all ten bits of sym_symbol (0 to 599 at SF 64). Nothing else runs.",
    ], length=SEGMENT_SAMPLES * 1040)
    case.epoch(0)
    user = case.user(0, 4, [30, 200], [80, 50])
    index = case.write(8, CTRL, 0x000A_0004)
    index = case.configure_users(index, 0, [user])
    case.enable_words(index + 10, range(2))

    def describe(model):
        indices = [symbol[1] for symbol in model.symbols if isinstance(symbol, tuple)]
        if max(indices) < 512:
            raise AssertionError(f"longrun: the last data symbol index is {max(indices)}")
        return [f"Data symbol indices run from {min(indices)} to {max(indices)}."]
    case.describe = describe
    return case


def framewrap():
    after = 20
    case = Case("framewrap", [
        "Two users start shortly before the frame wrap: user 0 at SF 64 with three fingers (fingers 0 to 2) at",
        "offset 1190, whose first pilot symbol completes in segment 1197, and user 1 at SF 128 with one finger",
        "(finger 3) at offset 1196, whose first pilot symbol completes in segment 3 of the next frame. The",
        "fingers are enabled at once and wait for their users' frame starts. The run goes on for "
        f"{after} segments",
        "of the next frame, in which every event has its segment before its finger's offset, so its user",
        "segment is the difference plus 1,200. Only the first sample carries ant_frame, and the sample index",
        "wraps by itself.",
    ], length=SEGMENT_SAMPLES * (FRAME_SEGMENTS + after))
    case.epoch(0)
    users = [case.user(0, FRAME_SEGMENTS - 10, case.spread_lookbacks(3), [80, 56, 40]),
             case.user(1, FRAME_SEGMENTS - 4, [90], [80], sf_code=1)]
    index = case.write(8, CTRL, 0x000A_0004)
    index = case.configure_users(index, 0, users)
    case.enable_words(index + 10, range(4))

    def segment(symbol):
        user = users[symbol[0]]
        length = 2 << user.sf_code
        return (user.offset + length * symbol[1] + length - 1) % FRAME_SEGMENTS

    def describe(model):
        starts = {n: k for kind, n, k in model.history if kind == "start"}
        valid = {n: k for kind, n, k in model.history if kind == "valid"}
        symbols = [symbol for symbol in model.symbols if isinstance(symbol, tuple)]
        lines = []
        for user, fingers in zip(users, ([0, 1, 2], [3])):
            own = [symbol for symbol in symbols if symbol[0] == user.number]
            wrapped = [symbol for symbol in own if segment(symbol) < user.offset]
            if any(starts.get(n) != user.offset for n in fingers) or len(wrapped) < 4:
                raise AssertionError(f"framewrap: user {user.number} starts {starts}, {len(wrapped)} symbols "
                                     "after the wrap")
            named = f"finger {fingers[0]}" if len(fingers) == 1 else f"fingers {fingers[0]} to {fingers[-1]}"
            lines.append(f"User {user.number} ({named}) starts at segment {user.offset} and is valid from segment "
                         f"{max(valid[n] for n in fingers)}. Data symbols {own[0][1]} to {own[-1][1]} are combined,")
            lines.append(f"and {wrapped[0][1]} to {wrapped[-1][1]} of them complete in segments {segment(wrapped[0])} "
                         f"to {segment(wrapped[-1])} of the next frame.")
        return lines
    case.describe = describe
    return case


def pilot_segment(user, k):
    u = k - user.offset
    return u >= 0 and u % 8 == 7 and (u % 80) // 8 < 6


def decisions(index, n):
    for k in range(index // SEGMENT_SAMPLES - 2, index // SEGMENT_SAMPLES + 2):
        start = SAMPLE_CYCLES * segment_end(k) + 3
        yield k, start + 1 + (SLOT_CYCLES * (n % lanes)) // lanes + SLOT_CYCLES * (n // lanes)


def quiet_index(first, fingers):
    # first sample index from which a write to these fingers' enable bits meets none of their decisions
    index = first
    while True:
        time = SAMPLE_CYCLES * index - 1
        if not any(time - OP_BAND <= when + DECISION_WINDOW[1] and when + DECISION_WINDOW[0] <= time + OP_BAND
                   for n in fingers for _, when in decisions(index, n)):
            return index
        index += 1


def stop_segments(index, fingers):
    # segments in which fingers disabled by a write at this index stop
    time = SAMPLE_CYCLES * index - 1
    return {min(k for k, when in decisions(index, n) if when > time) for n in fingers}


def drain():
    users_total = full_load_users()
    # the restart case restarts finger 0, so this one takes a finger far from it at every lane count
    lone = 69
    case = Case("drain", [
        f"Full load at {lanes_word()} lanes as in the workload case, {users_total} users of four fingers at SF 64. Once",
        "every finger is valid, the enable words are cleared one at a time, three segments apart, and in each",
        "drain's second segment the configuration of the last finger of every user in that word is written",
        f"(ERROR, the finger is still busy). Finger {lone} alone stays enabled until the covariance unit has seen",
        "three of its pilot symbols after the last one of any other finger. It is then disabled, drained,",
        f"rewritten to user {users_total} at another look-back and enabled again before that user's frame start.",
        "Its first pilot symbol after the restart must give R = y y^H, not an update of its old user's R.",
    ], length=0)
    case.epoch(0)
    users = standard_users(case, users_total, first_offset(users_total), 2, 80)
    owner = users[lone // 4]
    index = case.write(8, CTRL, 0x000A_0004)
    index = case.configure_users(index, 0, users)
    case.enable_words(index + 10, range(finger_count()))

    # the enable words one at a time, and a write into each drain's second segment
    stop_writes = {}
    last_pilot = 0
    segment = users[-1].offset + 10
    for word in range((finger_count() + 31) // 32):
        fingers = [n for n in range(32 * word, min(32 * word + 32, finger_count())) if n != lone]
        index = quiet_index(segment_end(segment) + 8, fingers)
        bits = 1 << (lone % 32) if lone // 32 == word else 0
        case.write(index, ENABLE + 4 * word, bits)
        stop_writes[word] = index
        stops = stop_segments(index, fingers)
        if len(stops) != 1:
            raise AssertionError(f"drain: fingers of ENABLE_{word} stop in segments {sorted(stops)}")
        stop = stops.pop()
        last_pilot = max([last_pilot] + [k for n in fingers for k in range(stop) if pilot_segment(users[n // 4], k)])
        index = segment_end(stop + 1) + 6
        for n in fingers:
            if n % 4 == 3:
                index = case.write(index, cfg_address(n, 1), config_high(users[n // 4], 200), expect="ERROR")
        segment += 3

    # the lone finger's three pilot symbols, then its restart on a new user
    pilots = [k for k in range(last_pilot + 1, last_pilot + 200) if pilot_segment(owner, k)][:3]
    index = quiet_index(segment_end(pilots[-1] + 1) + 8, [lone])
    case.write(index, ENABLE + 4 * (lone // 32), 0)
    index = segment_end(min(stop_segments(index, [lone])) + 1) + 6
    index = case.write(index, cfg_address(lone, 0), config_low(owner), expect="ERROR")
    index = case.write(index, cfg_address(lone, 1), config_high(owner, 100), expect="ERROR")
    # rewritten once the bench's drain check has seen the finger idle
    restart_segment = index // SEGMENT_SAMPLES + 6
    lookback = owner.finger_lookbacks[lone % 4]
    lookback = lookback + 41 if lookback + 41 <= 383 else lookback - 41
    new_user = case.user(users_total, restart_segment + 4, [lookback], [80])
    index = case.configure(segment_end(restart_segment), lone, new_user, new_user.finger_lookbacks[0])
    case.write(quiet_index(index, [lone]), ENABLE + 4 * (lone // 32), 1 << (lone % 32))
    case.length = SEGMENT_SAMPLES * (new_user.offset + 48)

    def describe(model):
        stops = {n: k for kind, n, k in model.history if kind == "stop" and n != lone}
        idle = {n: k for kind, n, k in model.history if kind == "idle" and n != lone}
        events = [(kind, k) for kind, n, k in model.history if n == lone]
        starts = [k for kind, k in events if kind == "start"]
        valid = [k for kind, k in events if kind == "valid"]
        stop = [k for kind, k in events if kind == "stop"]
        if len(stops) != finger_count() - 1 or len(idle) != finger_count() - 1:
            raise AssertionError(f"drain: {len(stops)} fingers stopped and {len(idle)} drained")
        last_pilot = max(k for n, k_stop in stops.items() for k in range(k_stop)
                         if pilot_segment(users[n // 4], k))
        alone = [k for k in range(last_pilot + 1, stop[0]) if pilot_segment(owner, k)]
        if len(starts) != 2 or len(valid) != 2 or len(stop) != 1 or len(alone) < 3:
            raise AssertionError(f"drain: finger {lone} history {events}, {len(alone)} pilot symbols alone")
        lines = []
        for word, write in stop_writes.items():
            fingers = [n for n in stops if n // 32 == word]
            stopped = sorted({stops[n] for n in fingers})
            drained = sorted({idle[n] for n in fingers})
            but = f" but {lone}" if lone // 32 == word else ""
            lines.append(f"ENABLE_{word} is cleared before sample {write}: fingers {fingers[0]} to {fingers[-1]}{but} stop "
                         f"in segment {', '.join(map(str, stopped))} and drain by segment {', '.join(map(str, drained))}.")
        lines.append(f"Finger {lone} completes pilot symbols alone in segments {', '.join(str(k) for k in alone)}, "
                     f"stops in segment {stop[0]},")
        lines.append(f"starts again at segment {starts[1]} (user {users_total}'s frame start) and is valid again from "
                     f"segment {valid[1]}.")
        return lines
    case.describe = describe
    return case


def reset_traffic(case):
    users = standard_users(case, 8, 12, 2, 120)
    users[0].paths.append(Path(300, users[0].paths[0].gains))
    return users


def reset_core():
    reset_at = segment_end(45) + 20
    frame = reset_at + 24
    case = Case("reset_core", [
        "Eight users of four fingers at SF 64 run with out shift 15. rst_core_n is asserted in mid-traffic",
        f"before sample {reset_at} for {RESET_NS} ns, and ant_frame marks sample {frame} as a new frame.",
        "The users start again on the new frame timing. After the reset CTRL is back at its reset value, and",
        "the host re-enables every finger without rewriting the configurations, apart from finger 3, which",
        "moves to another path of user 0.",
        "Symbols before the separator were due before the reset (any prefix of them may arrive); all after it",
        "must arrive. The counters hold the counts after the reset.",
    ], length=frame + SEGMENT_SAMPLES * 52)
    case.epoch(0)
    users = reset_traffic(case)
    index = case.write(8, CTRL, 0x000F_0004)
    index = case.configure_users(index, 0, users)
    case.enable_words(index + 10, range(32))
    case.reset(reset_at, OP_RESET_CORE)

    case.epoch(frame)
    again = reset_traffic(case)
    for old, new in zip(users, again):
        new.code = old.code
        new.paths = old.paths
        new.seed = old.seed
    index = case.configure(frame + 40, 3, again[0], again[0].paths[4].lookback)
    case.enable_words(index + 10, range(32))
    return case


def reset_bus():
    reset_at = segment_end(45) + 20
    case = Case("reset_bus", [
        "Eight users of four fingers at SF 64 run. hresetn is asserted in mid-traffic before sample",
        f"{reset_at} for {RESET_NS} ns. The datapath is undisturbed, so every expected symbol must arrive.",
        "After the reset the host configures and enables user 8 (fingers 32 to 35), which starts at its",
        "frame start in segment 62.",
    ], length=SEGMENT_SAMPLES * 96)
    case.epoch(0)
    users = reset_traffic(case)
    index = case.configure_users(8, 0, users)
    case.enable_words(index + 10, range(32))
    case.reset(reset_at, OP_RESET_BUS)
    late = case.user(8, 62, case.spread_lookbacks(4), [120, 84, 60, 42])
    index = case.configure_users(reset_at + 30, 32, [late])
    case.enable_words(index + 10, range(36))
    return case


def reset_both():
    reset_at = segment_end(45) + 20
    frame = reset_at + 24
    case = Case("reset_both", [
        f"Eight users of four fingers at SF 64 run. Both resets are asserted together before sample {reset_at}",
        f"for {RESET_NS} ns, and ant_frame marks sample {frame} as a new frame. After the reset the host",
        "writes CTRL (forget shift 3, out shift 15), moves fingers 3 and 31 to other paths of their users,",
        "and enables every finger again.",
        "Symbols before the separator were due before the reset (any prefix of them may arrive); all after it",
        "must arrive. The counters hold the counts after the reset.",
    ], length=frame + SEGMENT_SAMPLES * 52)
    case.epoch(0)
    users = reset_traffic(case)
    users[7].paths.append(Path(333, users[7].paths[1].gains))
    index = case.configure_users(8, 0, users)
    case.enable_words(index + 10, range(32))
    case.reset(reset_at, OP_RESET_BOTH)

    case.epoch(frame)
    again = reset_traffic(case)
    for old, new in zip(users, again):
        new.code = old.code
        new.paths = old.paths
        new.seed = old.seed
    index = case.write(frame + 40, CTRL, 0x000F_0003)
    index = case.configure(index, 3, again[0], again[0].paths[4].lookback)
    index = case.configure(index, 31, again[7], again[7].paths[4].lookback)
    case.enable_words(index + 10, range(32))
    return case


CASES = {
    "workload": workload,
    "idle": idle,
    "newfinger": newfinger,
    "allfingers": allfingers,
    "backpressure": backpressure,
    "reconfig": reconfig,
    "limits": limits,
    "zeroweak": zeroweak,
    "reset_core": reset_core,
    "reset_bus": reset_bus,
    "reset_both": reset_both,
    "restart": restart,
    "copies": copies,
    "longrun": longrun,
    "framewrap": framewrap,
    "drain": drain,
}


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases from the reference model")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--lanes", type=int, default=LANES, choices=(3, 4, 5))
    args = parser.parse_args()
    global lanes
    lanes = args.lanes
    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        case = CASES[name]()
        case.run()
        symbols, writes = case.write_files(args.out, drop_unknown=(name == "backpressure"))
        invalid, drop, zero_norm = case.model.counters()
        print(f"{name}: {lanes} lanes, {case.length} samples, {writes} writes, {symbols} symbols, "
              f"counters {invalid} {drop} {zero_norm}")


if __name__ == "__main__":
    main()
