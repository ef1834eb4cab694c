#!/usr/bin/env python3
import math
import random
import sys

# CONSTANTS
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
ACC_BITS = 24
CORDIC_BITS = 26
ESTIMATE_ROUNDS = 128
CONTEXTS = 3

OP_NOP = 0x0
OP_PLAN_LOW = 0x1
OP_PLAN_WRITE = 0x2
OP_PLAN_COMMIT = 0x3
OP_ALIGN = 0x4
OP_UW_LOW = 0x5
OP_UW_HIGH = 0x6
OP_PARAMS = 0x7


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed8(value):
    return wrap(value, 8)


# TIMING ESTIMATE
def cordic_tau(re, im):
    x = wrap(re, CORDIC_BITS)
    y = wrap(im, CORDIC_BITS)
    z = 0
    if x < 0:
        x = wrap(-x, CORDIC_BITS)
        y = wrap(-y, CORDIC_BITS)
        z = 0x8000
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            z += angle
        else:
            x, y = x - (y >> i), y + (x >> i)
            z -= angle
        x = wrap(x, CORDIC_BITS)
        y = wrap(y, CORDIC_BITS)
        z &= 0xFFFF
    return ((-z) & 0xFFFF) >> 4


def leak_shift(x):
    return min(x, 8)


# INTERPOLATION
def farrow(xm, x0, x1, x2, mu):
    a3 = -xm + 3 * x0 - 3 * x1 + x2
    a2 = 3 * xm - 6 * x0 + 3 * x1
    a1 = -2 * xm - 3 * x0 + 6 * x1 - x2
    a0 = 6 * x0
    h1 = a2 + ((a3 * mu) >> 10)
    h2 = a1 + ((h1 * mu) >> 10)
    return a0 + ((h2 * mu) >> 10)


def decision(i, q):
    if q >= 0:
        return 0 if i >= 0 else 1
    return 2 if i < 0 else 3


def pack_record(carrier, first, last, hit, k, tau, number, q, y_i, y_q):
    return ((carrier & 0x1F) << 59 | int(first) << 58 | int(last) << 57 | int(hit) << 56
            | (k & 0x7FF) << 45 | (tau & 0xFFF) << 33 | (number & 7) << 30 | (q & 3) << 28
            | (y_i & 0x3FFF) << 14 | (y_q & 0x3FFF))


# FRAME PLAN
def pack_entry(start, carrier, preamble, length):
    return (start & 0x7FF) << 23 | (carrier & 0x1F) << 18 | (preamble & 0x7F) << 11 | (length & 0x7FF)


def unpack_entry(entry):
    return (entry >> 23 & 0x7FF, entry >> 18 & 0x1F, entry >> 11 & 0x7F, entry & 0x7FF)


class Plan:
    def __init__(self):
        self.entries = [None] * 256
        self.count = 0
        self.committed = False


class Burst:
    def __init__(self, bank, carrier, number, start, preamble, length, r0, address):
        self.epoch = bank.epoch
        self.timeline = bank.timeline
        self.carrier = carrier
        self.number = number
        self.start = start
        self.preamble = preamble
        self.length = length
        self.r0 = r0
        self.address = address
        self.bank_length = bank.superframe_length
        self.superframe = r0 // bank.superframe_length
        self.take_round = bank.round
        self.take_cycle = bank.cycle
        self.preamble_end_cycle = None
        self.end_cycle = None
        self.words = bank.carriers[carrier].words
        self.estimates = {}
        self.unique_word = None
        self.threshold = None
        self.killed = False
        self.cut = False
        self.records = []

    def last_round(self):
        return self.r0 + self.length - 1

    def in_burst(self, r):
        return self.r0 <= r <= self.last_round()


class Carrier:
    def __init__(self):
        self.words = {}
        self.beats = 0
        self.half = None
        self.re = 0
        self.im = 0
        self.next_number = 0
        self.bursts = []


class Bank:
    def __init__(self, carriers=16, lag_rounds=70):
        self.carriers_count = carriers
        self.lag_rounds = lag_rounds
        self.epoch = -1
        self.timeline = 0
        self.cycle = -1
        self.bursts = []
        self.warnings = []
        self.config_log = []
        self.timeline_starts = {}
        self.in_reset = True
        self.release_edges = 0
        self._clear()

    # STATE
    def _clear(self):
        self.aligned = False
        self.superframe_length = 1
        self.round = 0
        self.round_beats = 0
        self.round_started = False
        self.plans = [Plan(), Plan()]
        self.in_force = 0
        self.walk = 0
        self.staging = 0
        self.unique_word = 0
        self.threshold = 0
        self.leak = 0
        self.carriers = [Carrier() for _ in range(self.carriers_count)]

    def warn(self, text):
        self.warnings.append("cycle %d: %s" % (self.cycle, text))

    # CLOCK EDGES
    def edge(self, rst_n, valid, data):
        self.cycle += 1
        if not rst_n:
            if not self.in_reset:
                self._reset()
            self.in_reset = True
            return
        if self.in_reset:
            self.in_reset = False
            self.release_edges = 0
            if self.epoch < 0:
                self.epoch = 0
        self.release_edges += 1
        if self.release_edges <= 2:
            return
        if valid:
            self.beat(data)

    def _reset(self):
        for burst in self.bursts_alive():
            burst.killed = True
        self.epoch += 1
        self.timeline += 1
        self._clear()

    def bursts_alive(self):
        alive = []
        for carrier in self.carriers:
            for burst in carrier.bursts:
                if burst.end_cycle is None:
                    alive.append(burst)
        return alive

    # BEATS
    def beat(self, data):
        is_config = data >> 37 & 1
        tag = data >> 32 & 0x1F
        word = data & 0xFFFFFFFF
        opcode = word >> 28
        if is_config and opcode == OP_ALIGN:
            self._align(word)
            return
        if not self.aligned:
            if is_config:
                self.warn("configuration word 0x%08x before the first ALIGN" % word)
            return
        if tag >= self.carriers_count:
            if is_config:
                self.warn("configuration beat with tag %d" % tag)
                self._configure(word)
            return
        if not self.round_started:
            self._start_round()
        carrier = self.carriers[tag]
        index = carrier.beats
        carrier.beats += 1
        if index < 2:
            if is_config:
                samples = ((0, 0), (0, 0))
            else:
                samples = ((signed8(word >> 24), signed8(word >> 16)), (signed8(word >> 8), signed8(word)))
            self._estimate(tag, index, samples)
            if index == 0:
                carrier.half = samples
            else:
                carrier.words[self.round] = carrier.half + samples
                self._word_written(tag)
        elif is_config:
            self.warn("configuration word in a dropped third beat")
        if is_config:
            self._configure(word)
        self.round_beats += 1
        if self.round_beats == 2 * self.carriers_count:
            self.round += 1
            self.round_beats = 0
            self.round_started = False
            for each in self.carriers:
                each.beats = 0
                each.half = None

    def _align(self, word):
        for burst in self.bursts_alive():
            burst.cut = True
            burst.end_cycle = self.cycle
        self.aligned = True
        self.timeline += 1
        self.superframe_length = (word & 0x7FF) + 1
        self.round = 0
        self.round_beats = 0
        self.round_started = False
        for carrier in self.carriers:
            carrier.beats = 0
            carrier.half = None
            carrier.words = {}
        self.timeline_starts[self.timeline] = self.cycle
        self._switch()
        self.config_log.append((self.cycle, self.epoch, "align", self.superframe_length))

    def _switch(self):
        following = 1 - self.in_force
        if self.plans[following].committed:
            self.plans[following].committed = False
            self.in_force = following
        self.walk = 0

    def _start_round(self):
        self.round_started = True
        length = self.superframe_length
        symbol = self.round % length
        if symbol == length - 1:
            self._switch()
            fetch = 0
        else:
            fetch = symbol + 1
        plan = self.plans[self.in_force]
        while self.walk < plan.count:
            entry = plan.entries[self.walk]
            if entry is None:
                self.warn("plan %d address %d read before it was written" % (self.in_force, self.walk))
                entry = 0
            start, carrier, preamble, length_b = unpack_entry(entry)
            if start > fetch:
                break
            if start == fetch:
                self._take(start, carrier, preamble, length_b, self.walk)
            self.walk += 1

    def _take(self, start, carrier_index, preamble, length, address):
        # An entry with P = 0 or B below P is taken, but its estimate 0 never
        # comes, so it sends no record.
        unestimated = preamble == 0 or length < preamble
        if carrier_index >= self.carriers_count or not (unestimated or 2 <= preamble <= 64 and length >= 64):
            self.warn("entry at %d out of range" % address)
            return
        r0 = self.round + 1
        carrier = self.carriers[carrier_index]
        certain = 0
        possible = 0
        for burst in carrier.bursts:
            needed = burst.last_round() + 1
            if burst.timeline != self.timeline or burst.killed:
                continue
            if needed >= self.round:
                certain += 1
            if needed + self.lag_rounds >= self.round:
                possible += 1
        if certain >= CONTEXTS:
            self.warn("entry for carrier %d dropped: contexts full" % carrier_index)
            return
        if possible >= CONTEXTS:
            self.warn("entry for carrier %d may find its contexts full" % carrier_index)
        if carrier.bursts:
            previous = carrier.bursts[-1]
            if previous.timeline == self.timeline and previous.last_round() >= r0:
                self.warn("bursts of carrier %d overlap" % carrier_index)
        burst = Burst(self, carrier_index, carrier.next_number, start, preamble, length, r0, address)
        carrier.next_number = (carrier.next_number + 1) & 7
        carrier.bursts.append(burst)
        self.bursts.append(burst)

    def _configure(self, word):
        opcode = word >> 28
        if opcode == OP_PLAN_LOW:
            self.staging = word & 0xFFFFFFF
        elif opcode == OP_PLAN_WRITE:
            plan = self.plans[1 - self.in_force]
            plan.entries[word >> 8 & 0xFF] = (word & 0x3F) << 28 | self.staging
        elif opcode == OP_PLAN_COMMIT:
            plan = self.plans[1 - self.in_force]
            plan.count = word & 0x1FF
            plan.committed = True
            if plan.count > 256:
                self.warn("commit count %d" % plan.count)
        elif opcode == OP_UW_LOW:
            self.unique_word = (self.unique_word & 0xFFFF0000) | (word & 0xFFFF)
            self.config_log.append((self.cycle, self.epoch, "uw", self.unique_word))
        elif opcode == OP_UW_HIGH:
            self.unique_word = (self.unique_word & 0xFFFF) | (word & 0xFFFF) << 16
            self.config_log.append((self.cycle, self.epoch, "uw", self.unique_word))
        elif opcode == OP_PARAMS:
            self.leak = word & 0xF
            self.threshold = word >> 4 & 0x1F
            self.config_log.append((self.cycle, self.epoch, "params", (self.leak, self.threshold)))

    # ESTIMATOR
    def _burst_at(self, carrier_index, r):
        for burst in reversed(self.carriers[carrier_index].bursts):
            if burst.timeline == self.timeline and burst.in_burst(r):
                return burst
        return None

    def _estimate(self, carrier_index, index, samples):
        burst = self._burst_at(carrier_index, self.round)
        if burst is None:
            return
        carrier = self.carriers[carrier_index]
        (ia, qa), (ib, qb) = samples
        energy_a = ia * ia + qa * qa
        energy_b = ib * ib + qb * qb
        if index == 0:
            term_re, term_im = energy_a, -energy_b
        else:
            term_re, term_im = -energy_a, energy_b
        r = self.round
        if r == burst.r0 and index == 0:
            carrier.re, carrier.im = term_re, term_im
        elif r <= burst.r0 + burst.preamble - 1:
            carrier.re += term_re
            carrier.im += term_im
        else:
            # Integrating filter with tap 1 - 2^-x, as in "A new frequency estimator applied
            # to burst transmission" (Bergogne, Sehier and Bousquet), section I.
            shift = leak_shift(self.leak)
            if shift:
                carrier.re -= carrier.re >> shift
                carrier.im -= carrier.im >> shift
            carrier.re += term_re
            carrier.im += term_im
        carrier.re = wrap(carrier.re, ACC_BITS)
        carrier.im = wrap(carrier.im, ACC_BITS)
        if index == 1:
            offset = r - (burst.r0 + burst.preamble - 1)
            if offset >= 0 and offset % ESTIMATE_ROUNDS == 0:
                burst.estimates[offset // ESTIMATE_ROUNDS] = cordic_tau(carrier.re, carrier.im)
                if offset == 0:
                    burst.preamble_end_cycle = self.cycle
                    burst.unique_word = self.unique_word
                    burst.threshold = self.threshold

    def _word_written(self, carrier_index):
        for burst in self.carriers[carrier_index].bursts:
            if burst.timeline == self.timeline and burst.end_cycle is None and self.round == burst.last_round() + 1:
                burst.end_cycle = self.cycle

    # RECORDS
    def finish(self):
        for burst in self.bursts:
            burst.records = burst_records(burst)
        self._check_config_changes()
        return self.bursts

    def _check_config_changes(self):
        for cycle, epoch, kind, _ in self.config_log:
            if kind not in ("uw", "params"):
                continue
            for burst in self.bursts:
                if burst.preamble_end_cycle is None or burst.epoch != epoch:
                    continue
                if burst.take_cycle <= cycle and (burst.end_cycle is None or cycle <= burst.end_cycle + 2 * self.carriers_count * self.lag_rounds):
                    self.warnings.append("cycle %d: %s change while burst %d of carrier %d is active"
                                         % (cycle, kind, burst.number, burst.carrier))


def burst_records(burst):
    records = []
    if 0 not in burst.estimates:
        return records
    unique_word = [(burst.unique_word >> (2 * j)) & 3 for j in range(16)]
    threshold = burst.threshold
    position = 4096 * burst.r0 + burst.estimates[0]
    previous_tau = burst.estimates[0]
    decisions = []
    for k in range(burst.length):
        j = 0 if k < burst.preamble - 1 else (k - burst.preamble + 1) // ESTIMATE_ROUNDS
        if j not in burst.estimates:
            break
        tau = burst.estimates[j]
        if k > 0:
            position += 4096 + wrap(tau - previous_tau, 12)
        previous_tau = tau
        n = position >> 10
        mu = position & 1023
        taps = []
        for m in range(n - 1, n + 3):
            word = burst.words.get(m >> 2)
            if word is None:
                break
            taps.append(word[m & 3])
        if len(taps) < 4:
            break
        y_i = farrow(taps[0][0], taps[1][0], taps[2][0], taps[3][0], mu)
        y_q = farrow(taps[0][1], taps[1][1], taps[2][1], taps[3][1], mu)
        q = decision(y_i, y_q)
        decisions.append(q)
        hit = False
        if k >= 16:
            matches = 0
            for index in range(16):
                symbol = k - 15 + index
                if (decisions[symbol] - decisions[symbol - 1]) & 3 == unique_word[index]:
                    matches += 1
            hit = matches >= threshold
        records.append(pack_record(burst.carrier, k == 0, k == burst.length - 1, hit, k, tau,
                                   burst.number, q, y_i, y_q))
    return records


# SELF-CHECK
def check_cordic(trials=20000, seed=1):
    rng = random.Random(seed)
    worst = 0
    for _ in range(trials):
        radius = rng.choice((1 << 12, 1 << 16, 1 << 22, (1 << 23) - 1))
        angle = rng.random() * 2 * math.pi
        re = max(-(1 << 23), min((1 << 23) - 1, int(round(radius * math.cos(angle)))))
        im = max(-(1 << 23), min((1 << 23) - 1, int(round(radius * math.sin(angle)))))
        exact = (-math.atan2(im, re) / (2 * math.pi)) * 4096 % 4096
        error = (cordic_tau(re, im) - exact + 2048) % 4096 - 2048
        worst = max(worst, abs(error))
    return worst


def check_farrow(trials=20000, seed=2):
    rng = random.Random(seed)
    worst = 0.0
    for _ in range(trials):
        xm, x0, x1, x2 = (rng.randint(-128, 127) for _ in range(4))
        mu = rng.randint(0, 1023)
        t = mu / 1024
        exact = (-t * (t - 1) * (t - 2) / 6 * xm + (t + 1) * (t - 1) * (t - 2) / 2 * x0
                 - (t + 1) * t * (t - 2) / 2 * x1 + (t + 1) * t * (t - 1) / 6 * x2)
        y = farrow(xm, x0, x1, x2, mu)
        if not -(1 << 13) <= y < (1 << 13):
            raise AssertionError("interpolant outside 14 bits")
        worst = max(worst, abs(y - 6 * exact))
    return worst


def check_angles():
    for i, angle in enumerate(CORDIC_ANGLES):
        if angle != round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)):
            raise AssertionError("angle table entry %d" % i)


# Truncating z to 12 bits costs up to one step and the residual angle about a third more.
# The three truncated Horner steps cost under one unit each.
# A round ends after 2N counted beats, and beats with a tag of N or more
# are not counted.
def check_rounds(carriers):
    bank = Bank(carriers)
    bank.edge(0, 0, 0)
    for _ in range(3):
        bank.edge(1, 0, 0)
    bank.edge(1, 1, 1 << 37 | word_of(OP_ALIGN, 99))
    for r in range(3):
        for beat in range(2 * carriers):
            if carriers < 32:
                bank.edge(1, 1, 1 << 37 | 31 << 32 | word_of(OP_NOP, 0))
            bank.edge(1, 1, (beat // 2) << 32)
            if bank.round != r + (beat == 2 * carriers - 1):
                return "round %d ends at beat %d of %d" % (bank.round, beat + 1, 2 * carriers)
    if any(len(carrier.words) != 3 for carrier in bank.carriers):
        return "a carrier lacks a word"
    return None


def word_of(opcode, payload):
    return (opcode & 0xF) << 28 | (payload & 0xFFFFFFF)


def main(argv):
    arguments = argv[1:]
    carriers = 16
    if arguments[1:2] == ["--carriers"] and len(arguments) == 3 and arguments[2].isdigit():
        carriers = int(arguments[2])
        arguments = arguments[:1]
    if arguments != ["--check"] or not 1 <= carriers <= 32:
        print("usage: str_model.py --check [--carriers N]")
        return 2
    check_angles()
    cordic_error = check_cordic()
    farrow_error = check_farrow()
    rounds_error = check_rounds(carriers)
    print("cordic: worst error %.2f of 4096 turns" % cordic_error)
    print("farrow: worst error %.2f against 6 x Lagrange" % farrow_error)
    print("rounds: %s at %d carriers" % (rounds_error or "%d counted beats a round" % (2 * carriers), carriers))
    if cordic_error > 1.6 or farrow_error > 3.0 or rounds_error:
        print("MODEL CHECK FAIL")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
