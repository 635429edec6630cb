import heapq

import numpy as np

from fixedpoint import SEED, SEED_FIRST, block_scale, check_range, magnitude_bits, round_shift, saturate
from pilots import pilot_bit
from scrambling import FRAME_CHIPS, long_code

FRAME_SAMPLES = 76800
FRAME_SEGMENTS = 1200
SEGMENT_SAMPLES = 64
SEGMENT_CHIPS = 32
BUFFER_WORDS = 512
LANES = 3
FINGERS_PER_LANE = 24
MAX_LOOKBACK = 383
SAMPLE_CYCLES = 15
SLOT_CYCLES = 40
COMBINER_LAG = 700
COPIES = 4
CONVERGENCE_STEPS = 16
ACCUMULATOR_LIMIT = 16384

CTRL_RESET = 0x0010_0004

OP_WRITE = 1
OP_WRITE_ERROR = 2
OP_RESET_CORE = 3
OP_RESET_BUS = 4
OP_RESET_BOTH = 5
OP_END = 0xF

# a bus op may land anywhere within this many cycles of its sample index
OP_BAND = 165
# usage windows around the model's event times, in cycles
DECISION_WINDOW = (-45, 5)
COVARIANCE_WINDOW = (30, 140)
CONVERGENCE_WINDOW = (30, 760)
COMBINER_WINDOW = (-40, 120)
BUSY_WINDOW = (-10, 60)
RESET_KEEPOUT = (16, 24)

SEPARATOR = "separator"

# index of R value k: diagonal first, then (a, b) pairs with a < b
PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


class GuardError(Exception):
    pass


class Config:
    def __init__(self):
        self.low = None
        self.high = None

    def complete(self):
        return self.low is not None and self.high is not None

    @property
    def code(self):
        return self.low & 0xFFFFFF

    @property
    def sf(self):
        return (self.low >> 24) & 3

    @property
    def offset(self):
        return self.high & 0x7FF

    @property
    def lookback(self):
        return (self.high >> 12) & 0x1FF

    @property
    def user(self):
        return (self.high >> 24) & 0x7F


class Finger:
    def __init__(self):
        self.clear_all()

    def clear_all(self):
        self.en_req = False
        self.active = False
        self.drain_end = None
        self.chip = 0
        self.acc_cch = [0] * 8
        self.acc_dch = [0] * 8
        self.clear_back_end()

    def clear_back_end(self):
        self.exponent = 0
        self.r_init = False
        self.mantissa = [0] * 16
        self.wvalid = False
        self.weights = [0] * 8
        self.estimate = (0, 0)

    @property
    def busy(self):
        return self.active or self.drain_end is not None


class Group:
    def __init__(self, key, user, symbol):
        self.key = key
        self.user = user
        self.symbol = symbol
        self.total_i = 0
        self.total_q = 0
        self.contributed = False
        self.out_shift = 16


def pilot_power(y):
    """y y^H as the sixteen R values (k0..3 diagonal, then Re/Im of each pair)."""
    power = [y[2 * a] ** 2 + y[2 * a + 1] ** 2 for a in range(4)]
    for a, b in PAIRS:
        ia, qa, ib, qb = y[2 * a], y[2 * a + 1], y[2 * b], y[2 * b + 1]
        power.append(ia * ib + qa * qb)
        power.append(qa * ib - ia * qb)
    return power


def covariance_update(mantissa, exponent, r_init, power, forget):
    if r_init:
        accumulated = []
        for m_k, p_k in zip(mantissa, power):
            full = m_k << exponent
            accumulated.append(full - (full >> forget) + (p_k >> forget))
    else:
        accumulated = list(power)
    new_exponent = max(0, magnitude_bits(accumulated) - 14)
    new_mantissa = [round_shift(a, new_exponent) for a in accumulated]
    for value in new_mantissa:
        check_range(value, 32767, "R mantissa")
    return new_mantissa, new_exponent


def matrix_times_vector(mantissa, weights):
    """v = R w with R Hermitian from its sixteen values; vectors as [I0, Q0, I1, Q1, ...]."""
    entries = {}
    for a in range(4):
        entries[(a, a)] = (mantissa[a], 0)
    for index, (a, b) in enumerate(PAIRS):
        re, im = mantissa[4 + 2 * index], mantissa[5 + 2 * index]
        entries[(a, b)] = (re, im)
        entries[(b, a)] = (re, -im)
    result = []
    for i in range(4):
        total_i = 0
        total_q = 0
        for j in range(4):
            re, im = entries[(i, j)]
            w_i, w_q = weights[2 * j], weights[2 * j + 1]
            total_i += re * w_i - im * w_q
            total_q += re * w_q + im * w_i
        result.extend([total_i, total_q])
    return result


def power_step(mantissa, weights):
    """One normalised power-iteration step; None on a zero norm."""
    v = matrix_times_vector(mantissa, weights)
    length = magnitude_bits(v)
    if length == 0:
        return None
    if length <= 15:
        normalised = [c << (15 - length) for c in v]
    else:
        normalised = [c >> (length - 15) for c in v]

    # reciprocal square root of the norm
    norm2 = sum(c * c for c in normalised)
    z = norm2.bit_length()
    s2 = z - 16 if z % 2 == 0 else z - 15
    x = norm2 >> s2
    y0 = SEED[(x >> 10) - SEED_FIRST]
    a = (y0 * y0) >> 14
    b = (x * a) >> 16
    c = 49152 - b
    y1 = (y0 * c) >> 15

    shift = 12 + s2 // 2
    return [saturate((c * y1 + (1 << (shift - 1))) >> shift, 12) for c in normalised]


def inner_product(weights, vector):
    """w^H v, rounded by 11 bits and saturated to 16."""
    total_i = 0
    total_q = 0
    for a in range(4):
        w_i, w_q = weights[2 * a], weights[2 * a + 1]
        v_i, v_q = vector[2 * a], vector[2 * a + 1]
        total_i += w_i * v_i + w_q * v_q
        total_q += w_i * v_q - w_q * v_i
    return (saturate((total_i + 1024) >> 11, 16), saturate((total_q + 1024) >> 11, 16))


class Receiver:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.fingers_total = FINGERS_PER_LANE * lanes
        self.configs = [Config() for _ in range(self.fingers_total)]
        self.fingers = [Finger() for _ in range(self.fingers_total)]
        self.buffer = np.zeros((BUFFER_WORDS, 4, 2), dtype=np.int64)
        self.buffer_tag = np.full(BUFFER_WORDS, -1, dtype=np.int64)
        self.events = []
        self.sequence = 0
        self.epoch = 0
        self.symbols = []
        self.responses = []
        self.usage = []
        self.decisions = []
        self.op_records = []
        self.history = []
        self.peak_accumulator = 0
        self.core_reset()

    # state

    def core_reset(self):
        for finger in self.fingers:
            finger.clear_all()
        self.ctrl = CTRL_RESET
        self.invalid_count = 0
        self.drop_count = 0
        self.zero_norm_count = 0
        self.frame_seen = False
        self.sample_index = 0
        self.frame_base = 0
        self.serial = 0
        self.copy_tags = [None] * COPIES
        self.group = None
        self.epoch += 1

    @property
    def forget_shift(self):
        value = self.ctrl & 7
        return value if value else 1

    @property
    def out_shift(self):
        return (self.ctrl >> 16) & 0x1F

    def counters(self):
        return self.invalid_count, self.drop_count, self.zero_norm_count

    # event queue

    def schedule(self, time, kind, payload):
        heapq.heappush(self.events, (time, self.sequence, kind, payload))
        self.sequence += 1

    def advance(self, until):
        while self.events and self.events[0][0] < until:
            time, _, kind, payload = heapq.heappop(self.events)
            self.dispatch(time, kind, payload)

    def dispatch(self, time, kind, payload):
        if kind == "op":
            self.apply_op(time, payload)
        elif payload["epoch"] != self.epoch:
            return
        elif kind == "lane":
            self.lane(time, payload)
        elif kind == "combine":
            self.combine(time, payload)

    def run(self, samples, frame_flags, ops):
        for op in ops:
            self.schedule(SAMPLE_CYCLES * op["index"] - 1, "op", op)
        for t in range(len(samples)):
            self.advance(SAMPLE_CYCLES * t)
            self.sample(t, samples[t], frame_flags[t])
        self.advance(float("inf"))
        self.close_group()

    # sample writer

    def sample(self, t, value, frame):
        if frame:
            self.frame_seen = True
            self.sample_index = 0
            self.frame_base = t
        elif self.frame_seen:
            self.sample_index += 1
            if self.sample_index == FRAME_SAMPLES:
                self.sample_index = 0
                self.frame_base = t
        if not self.frame_seen:
            return

        address = self.sample_index % BUFFER_WORDS
        self.buffer[address] = value
        self.buffer_tag[address] = t
        if self.sample_index % SEGMENT_SAMPLES == SEGMENT_SAMPLES - 1:
            self.segment_start(t, self.sample_index // SEGMENT_SAMPLES)

    def segment_start(self, t, segment):
        self.serial += 1
        start = SAMPLE_CYCLES * t + 3

        # end of draining
        for n, finger in enumerate(self.fingers):
            if finger.drain_end == self.serial:
                finger.drain_end = None
                finger.clear_back_end()
                self.history.append(("idle", n, segment))
                self.usage.append(("busy", n, start + BUSY_WINDOW[0], start + BUSY_WINDOW[1]))

        for n in range(self.fingers_total):
            lane = n % self.lanes
            slot = n // self.lanes
            time = start + 1 + (SLOT_CYCLES * lane) // self.lanes + SLOT_CYCLES * slot
            self.schedule(time, "lane", {
                "epoch": self.epoch, "finger": n, "segment": segment, "serial": self.serial,
                "base": t - (SEGMENT_SAMPLES * segment + SEGMENT_SAMPLES - 1)})

    # lanes

    def lane(self, time, event):
        n = event["finger"]
        finger = self.fingers[n]
        config = self.configs[n]
        segment = event["segment"]

        user_segment = None
        if finger.active or finger.en_req:
            if not config.complete():
                raise AssertionError(f"finger {n} enabled without a configuration")
            user_segment = (segment - config.offset) % FRAME_SEGMENTS
        frame_start = config.complete() and (segment - config.offset) % FRAME_SEGMENTS == 0
        self.decisions.append((n, time, finger.active or frame_start))

        if finger.active and not finger.en_req:
            finger.active = False
            finger.drain_end = event["serial"] + 2
            self.history.append(("stop", n, segment))
            return
        if not finger.active:
            if not finger.en_req or user_segment != 0:
                return
            finger.active = True
            finger.drain_end = None
            finger.clear_back_end()
            self.history.append(("start", n, segment))

        if user_segment == 0:
            finger.chip = 0
        self.current_segment = segment
        self.despread(time, event, finger, config, user_segment)

    def read_chips(self, event, lookback):
        segment = event["segment"]
        positions = SEGMENT_SAMPLES * segment + 2 * np.arange(SEGMENT_CHIPS) - lookback
        addresses = positions % BUFFER_WORDS
        expected = event["base"] + positions
        if not np.array_equal(self.buffer_tag[addresses], expected):
            raise AssertionError(
                f"segment {segment} look-back {lookback} reads a sample that is not in the chip buffer")
        return self.buffer[addresses]

    def despread(self, time, event, finger, config, user_segment):
        n = event["finger"]
        chips = self.read_chips(event, config.lookback)
        length = FRAME_CHIPS * (1 + (finger.chip + SEGMENT_CHIPS - 1) // FRAME_CHIPS)
        code = long_code(config.code, length)
        index = finger.chip + np.arange(SEGMENT_CHIPS)
        c1 = code.c1_sign[index][:, None]
        s = code.s_sign[index][:, None]
        r_i = chips[:, :, 0]
        r_q = chips[:, :, 1]
        d_i = c1 * (r_i + s * r_q)
        d_q = c1 * (r_q - s * r_i)
        channel = np.where(np.arange(SEGMENT_CHIPS) & 2, -1, 1)[:, None]

        dch_i = (channel * d_i).sum(axis=0)
        dch_q = (channel * d_q).sum(axis=0)
        cch_i = d_q.sum(axis=0)
        cch_q = (-d_i).sum(axis=0)
        result_cch = []
        result_dch = []
        for a in range(4):
            result_cch += [round_shift(int(cch_i[a]), 2), round_shift(int(cch_q[a]), 2)]
            result_dch += [round_shift(int(dch_i[a]), config.sf), round_shift(int(dch_q[a]), config.sf)]
        finger.chip += SEGMENT_CHIPS

        # accumulator
        cch_symbol = (user_segment % 80) // 8
        per_symbol = 2 << config.sf
        if user_segment % 8 == 0:
            finger.acc_cch = result_cch
        else:
            finger.acc_cch = [a + b for a, b in zip(finger.acc_cch, result_cch)]
        if user_segment % per_symbol == 0:
            finger.acc_dch = result_dch
        else:
            finger.acc_dch = [a + b for a, b in zip(finger.acc_dch, result_dch)]
        for value in finger.acc_cch + finger.acc_dch:
            check_range(value, ACCUMULATOR_LIMIT, "accumulator")
            self.peak_accumulator = max(self.peak_accumulator, abs(value))

        if user_segment % 8 == 7 and cch_symbol < 6:
            bit = pilot_bit(user_segment // 80, cch_symbol)
            self.covariance(time, n, finger, bit, event["serial"])
        if user_segment % per_symbol == per_symbol - 1:
            self.schedule(time + COMBINER_LAG, "combine", {
                "epoch": self.epoch, "finger": n, "user": config.user, "serial": event["serial"],
                "symbol": user_segment // per_symbol, "data": list(finger.acc_dch)})

    # covariance and power iteration

    def covariance(self, time, n, finger, bit, serial):
        sign = 1 if bit == 0 else -1
        y = [sign * v for v in finger.acc_cch]
        if finger.r_init:
            self.usage.append(("forget", n, time + COVARIANCE_WINDOW[0], time + COVARIANCE_WINDOW[1]))
        finger.mantissa, finger.exponent = covariance_update(
            finger.mantissa, finger.exponent, finger.r_init, pilot_power(y), self.forget_shift)
        finger.r_init = True
        self.power_iteration(time, n, finger, y, serial)

    def zero_norm(self, time, n, window):
        self.zero_norm_count = min(self.zero_norm_count + 1, 65535)
        self.usage.append(("zero_norm", n, time + window[0], time + window[1]))

    def power_iteration(self, time, n, finger, y, serial):
        if finger.wvalid:
            weights = power_step(finger.mantissa, finger.weights)
            if weights is None:
                self.zero_norm(time, n, COVARIANCE_WINDOW)
                return
            finger.weights = weights
            finger.estimate = inner_product(weights, y)
            return

        # convergence on a free copy
        free = [c for c, tag in enumerate(self.copy_tags) if tag is None or tag <= serial - 2]
        if not free:
            return
        self.copy_tags[free[0]] = serial
        if magnitude_bits(y) == 0:
            self.zero_norm(time, n, CONVERGENCE_WINDOW)
            return
        weights = block_scale(y, 12)
        for _ in range(CONVERGENCE_STEPS):
            weights = power_step(finger.mantissa, weights)
            if weights is None:
                self.zero_norm(time, n, CONVERGENCE_WINDOW)
                return
        finger.weights = weights
        finger.estimate = inner_product(weights, y)
        finger.wvalid = True
        self.history.append(("valid", n, self.current_segment))

    # combiner

    def combine(self, time, event):
        n = event["finger"]
        finger = self.fingers[n]
        key = (event["user"], event["serial"])
        if self.group is not None and self.group.key != key:
            self.close_group()
        if self.group is None:
            self.group = Group(key, event["user"], event["symbol"])
        self.usage.append(("combine", n, time + COMBINER_WINDOW[0], time + COMBINER_WINDOW[1]))
        self.group.out_shift = self.out_shift

        if not finger.wvalid:
            self.invalid_count = min(self.invalid_count + 1, 65535)
            self.usage.append(("invalid", n, time + COMBINER_WINDOW[0], time + COMBINER_WINDOW[1]))
            return
        z_i, z_q = inner_product(finger.weights, event["data"])
        h_i, h_q = finger.estimate
        self.group.total_i += h_i * z_i + h_q * z_q
        self.group.total_q += h_i * z_q - h_q * z_i
        self.group.contributed = True

    def close_group(self):
        group = self.group
        self.group = None
        if group is None or not group.contributed:
            return
        value_i = saturate(round_shift(group.total_i, group.out_shift), 16)
        value_q = saturate(round_shift(group.total_q, group.out_shift), 16)
        self.symbols.append((group.user, group.symbol, value_i, value_q, group.key[1]))

    # registers

    def apply_op(self, time, op):
        kind = op["op"]
        if kind in (OP_RESET_CORE, OP_RESET_BOTH):
            self.reset_during_run(time)
        if kind in (OP_RESET_CORE, OP_RESET_BUS, OP_RESET_BOTH):
            self.op_records.append((op, time, {"reset": kind}))
            self.responses.append(None)
            return
        changes = {}
        response = self.bus_write(op["address"], op["data"], changes)
        self.responses.append(response)
        self.op_records.append((op, time, changes))

    def reset_during_run(self, time):
        # finish the segments that started before the reset, ignoring later ops; their
        # timing records are dropped because the reset cuts that work short in the block
        usage_mark = len(self.usage)
        decision_mark = len(self.decisions)
        held = []
        while self.events:
            event = heapq.heappop(self.events)
            if event[2] == "op":
                held.append(event)
            else:
                self.dispatch(event[0], event[2], event[3])
        for event in held:
            heapq.heappush(self.events, event)
        self.close_group()
        del self.usage[usage_mark:]
        del self.decisions[decision_mark:]
        self.symbols.append(SEPARATOR)
        self.core_reset()

    def bus_write(self, address, data, changes):
        if address & 3:
            return "ERROR"
        if address == 0x004:
            old = self.ctrl
            self.ctrl = data & 0x001F_0007
            if (old & 7 or 1) != (self.ctrl & 7 or 1):
                changes["forget"] = True
            if (old >> 16) != (self.ctrl >> 16):
                changes["out_shift"] = True
            return "OKAY"
        if address == 0x008:
            # the write clears frame_slip, a status bit that the model does not keep
            return "OKAY"
        if address in (0x010, 0x014, 0x018):
            name = {0x010: "invalid", 0x014: "drop", 0x018: "zero_norm"}[address]
            setattr(self, name + "_count", 0)
            changes["clear"] = name
            return "OKAY"
        if 0x020 <= address <= 0x02C:
            first = 32 * ((address - 0x020) // 4)
            changed = set()
            for bit in range(32):
                n = first + bit
                if n >= self.fingers_total:
                    continue
                value = bool((data >> bit) & 1)
                if self.fingers[n].en_req != value:
                    changed.add(n)
                self.fingers[n].en_req = value
            changes["enable"] = changed
            return "OKAY"
        if 0x800 <= address <= 0xFFF:
            n = (address - 0x800) // 16
            word = (address >> 2) & 3
            if n >= self.fingers_total or word >= 2:
                return "ERROR"
            finger = self.fingers[n]
            changes["config"] = n
            if finger.en_req or finger.busy:
                return "ERROR"
            if word == 0:
                if (data >> 24) & 3 == 3:
                    return "ERROR"
                self.configs[n].low = data
            else:
                if data & 0x7FF >= FRAME_SEGMENTS or (data >> 12) & 0x1FF > MAX_LOOKBACK:
                    return "ERROR"
                self.configs[n].high = data
            return "OKAY"
        return "ERROR"

    # timing guards

    def check_guards(self):
        """Raise if a bus op falls close enough to a use of what it changes to make the result timing-dependent."""
        problems = []
        resets = [(op, time) for op, time, changes in self.op_records if "reset" in changes]
        for op, time, changes in self.op_records:
            low, high = time - OP_BAND, time + OP_BAND
            if "reset" not in changes:
                for reset_op, reset_time in resets:
                    before = reset_time - RESET_KEEPOUT[0] * SAMPLE_CYCLES
                    after = reset_time + RESET_KEEPOUT[1] * SAMPLE_CYCLES
                    if before <= time <= after:
                        problems.append(f"op at sample {op['index']} too close to the reset at {reset_op['index']}")
            kinds = set()
            fingers = None
            if changes.get("enable"):
                for n, when, relevant in self.decisions:
                    if n in changes["enable"] and relevant and \
                            low <= when + DECISION_WINDOW[1] and when + DECISION_WINDOW[0] <= high:
                        problems.append(f"enable op at sample {op['index']} meets finger {n}'s decision")
            if changes.get("forget"):
                kinds.add("forget")
            if changes.get("out_shift"):
                kinds.add("combine")
            if changes.get("clear") in ("invalid", "zero_norm"):
                kinds.add(changes["clear"])
            if "config" in changes:
                kinds.add("busy")
                fingers = {changes["config"]}
            for kind, n, start, end in self.usage:
                if kind in kinds and (fingers is None or n in fingers) and low <= end and start <= high:
                    problems.append(f"op at sample {op['index']} meets a {kind} event of finger {n}")
        if problems:
            raise GuardError("; ".join(sorted(set(problems))[:12]))
