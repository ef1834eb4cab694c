#!/usr/bin/env python3
import argparse
import importlib
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CARRIERS = 20
GENERATOR = "model/gen_cases.py of release 1.2 (eco/fix1.patch) at 20 carriers, by scripts/n20_cases.py (make n20-cases)"

cases = None


# RUNS OF THE DERIVATIVE
def run_single_burst(s):
    s.description = "one burst on carrier 18, in the fifth read group, with nothing waiting, for the latency"
    s.start()
    s.align(2048)
    s.config([cases.params_word(2, 14)] + cases.uw_words(0xE4E4A51F))
    s.config(cases.plan_table([(8, 18, 32, 64)]) + [cases.commit_word(1)])
    s.flush_config()
    s.align(2048)
    s.until(8 + 64 + 6)
    s.latency_carrier = 18
    s.signal[(18, 0)] = {"delta": 0.31}


def run_consecutive(s):
    s.description = "carrier 17 on consecutive beats during its preamble flush, then carriers 18, 19 and 16"
    s.start()
    s.align(2048)
    s.config([cases.params_word(4, 13)] + cases.uw_words(0x93C6E1B2))
    plan = cases.sort_plan([(4, 17, 64, 96), (110, 17, 64, 80), (110, 18, 32, 64), (112, 19, 48, 80),
                            (120, 16, 16, 64)])
    s.config(cases.plan_table(plan) + [cases.commit_word(len(plan))])
    s.flush_config()
    s.align(2048)

    def ending(carrier):
        def order(script):
            slots = [c for c in range(CARRIERS) if c != carrier for _ in range(2)]
            script.rng.shuffle(slots)
            return slots + [carrier, carrier]
        return order

    def opening(carrier, ending_too=None):
        def order(script):
            slots = [c for c in range(CARRIERS) if c not in (carrier, ending_too) for _ in range(2)]
            script.rng.shuffle(slots)
            tail = [ending_too, ending_too] if ending_too is not None else []
            return [carrier, carrier] + slots + tail
        return order

    # Six beats of carrier 17 in a row, four carriers left with one beat.
    def six(carrier, single):
        def order(script):
            slots = [c for c in range(CARRIERS) if c != carrier for _ in range(1 if c in single else 2)]
            script.rng.shuffle(slots)
            return [carrier] * 6 + slots
        return order

    s.until(4 + 60)
    for _ in range(2):
        s.one_round(order=ending(17))
        s.one_round(order=opening(17))
    s.one_round(order=ending(17))
    s.one_round(order=six(17, (16, 18, 19, 3)))
    for _ in range(2):
        s.one_round(order=ending(17))
        s.one_round(order=opening(17))
    s.until(110 + 60)
    s.rounds(3, order=ending(17))
    s.one_round(order=opening(17, 18))
    s.one_round(order=opening(18, 19))
    s.one_round(order=opening(19))
    s.until(200)


def run_core_reset(s):
    s.description = "core reset alone in mid-traffic with carrier 17 quiet, then ALIGN and bursts checked exactly"
    s.gap_rate = 0.02
    s.start()
    s.align(2048)
    s.config([cases.params_word(5, 12)] + cases.uw_words(0x71C2B3A4))
    plan = cases.sort_plan([(4, 17, 32, 64), (80, 17, 32, 200), (10, 18, 24, 100), (120, 19, 64, 150),
                            (30, 16, 16, 70), (140, 16, 16, 64), (20, 2, 24, 90)])
    s.config(cases.plan_table(plan) + [cases.commit_word(len(plan))])
    s.flush_config()
    s.align(2048)
    s.until(170)

    # Carrier 17 sends nothing during the reset, so its gated bank sees no beat.
    trap = [cases.params_word(6, 17), cases.params_word(6, 17)]
    s.core_reset(at_slot=13, low_rounds=2, quiet=(17,), dropped_words=trap)
    s.align(96)
    plan = cases.sort_plan([(0, 17, 16, 64), (5, 19, 32, 80), (20, 18, 48, 64), (40, 16, 8, 64)])
    s.config(cases.plan_table(plan) + [cases.commit_word(len(plan))])
    s.flush_config()
    s.until(96 + 90)

    # The shortest reset, four edges low, ends two beats before the round does.
    s.core_reset(at_slot=cases.ROUND_BEATS - 6, low_rounds=-1,
                 dropped_words=[cases.uw_words(0xFFFF0000)[1], cases.uw_words(0x55550000)[1]])
    s.align(2048)
    s.config([cases.params_word(2, 10)] + cases.uw_words(0x00009A10)[:1])
    plan = cases.sort_plan([(3, 17, 32, 64), (5, 0, 16, 64), (5, 19, 40, 70)])
    s.config(cases.plan_table(plan) + [cases.commit_word(len(plan))])
    s.flush_config()
    s.align(2048)
    s.until(3 + 70 + 6)


# PLAN LEAD
# A commit is taken for the next superframe when it arrives before the
# switch point, the first counted beat of round L - 1, which is one round of
# 2N counted beats before the wrap. Gaps and beats with tags of N or more
# fall between, so the lead in cycles is longer than in counted beats.
LEAD_LENGTH = 100
LEAD_PLANS = {
    "A": [(1 + c, c, 16, 64) for c in range(10)],
    "B": [(1 + c - 10, c, 24, 70) for c in range(10, 20)],
    "C": [(3 + index, c, 32, 80) for index, c in enumerate((16, 17, 18, 19, 0, 1, 2, 3, 4, 5))],
    "D": [(1 + c // 2, c, 8 + 2 * c, 64) for c in range(20)],
}
LEAD_EXPECTED = ["A", "B", "B", "C", "C", "D"]


def run_plan_lead(s):
    s.description = ("PLAN_COMMIT on the last counted beat before the switch point, one round of 40 beats before "
                     "the wrap, then on its first beat and four beats after it, with gaps and tags 20 to 31 between")
    s.gap_rate = 0.03
    s.extra_rate = 0.03
    s.verify = verify_plan_lead
    length = LEAD_LENGTH
    last = cases.ROUND_BEATS - 1

    def plan(name):
        return cases.sort_plan(LEAD_PLANS[name])

    s.start()
    s.align(length)
    s.config([cases.params_word(3, 13)] + cases.uw_words(0x5E3A91C7))
    s.config(cases.plan_table(plan("A")) + [cases.commit_word(len(plan("A")))])
    s.flush_config()
    s.align(length)

    # B is committed on the last beat before the switch point of superframe 0.
    s.until(10)
    s.config(cases.plan_table(plan("B")))
    s.flush_config()
    s.until(length - 2)
    s.one_round(dropped={last: cases.commit_word(len(plan("B")))})

    # C is committed on the first beat of round L - 1, at the switch point,
    # so B runs again and C comes a superframe later.
    s.until(length + 10)
    s.config(cases.plan_table(plan("C")))
    s.flush_config()
    s.until(2 * length - 1)
    s.one_round(dropped={0: cases.commit_word(len(plan("C")))})

    # D is committed 36 counted beats before the wrap, inside the 32 cycles
    # that a 16-carrier bank allows but after the switch point.
    s.until(3 * length + 10)
    s.config(cases.plan_table(plan("D")))
    s.flush_config()
    s.until(4 * length - 1)
    s.one_round(dropped={4: cases.commit_word(len(plan("D")))})
    s.until(6 * length - 10)


def verify_plan_lead(script, bank):
    lines = []
    for superframe, name in enumerate(LEAD_EXPECTED):
        taken = sorted((b.r0 - superframe * LEAD_LENGTH, b.carrier, b.preamble, b.length)
                       for b in bank.bursts if b.superframe == superframe)
        if taken != sorted(LEAD_PLANS[name]):
            raise ValueError("%s: superframe %d does not run plan %s" % (script.name, superframe, name))
        carriers = sorted(set(c for _, c, _, _ in taken))
        lines.append("  superframe %d: plan %s, %2d bursts on carriers %s" % (
            superframe, name, len(taken), ", ".join(str(c) for c in carriers)))
    return lines


# A bad input for the bench: plan_lead's records from a model whose switch
# point is 32 counted beats before the wrap, as the 16-carrier plan had it.
# A commit in the first 2N - 32 counted beats of round L - 1 then still
# counts for the next superframe. Every entry of the case starts at symbol
# 1 or later, so swapping the plans after that round's first beats takes
# the same entries as swapping at its start.
def short_lead(lead_beats):
    bank_class = cases.model.Bank
    configure = bank_class._configure

    def late_configure(self, word):
        configure(self, word)
        symbol = self.round % self.superframe_length
        early_beats = 2 * self.carriers_count - lead_beats
        if (word >> 28 == cases.model.OP_PLAN_COMMIT and symbol == self.superframe_length - 1
                and self.round_beats < early_beats):
            self._switch()
    bank_class._configure = late_configure

    def run(s):
        run_plan_lead(s)
        s.verify = None
        s.description += "; records as if the switch point were %d counted beats before the wrap" % lead_beats
    return run


# Four back-to-back bursts a carrier pass through all three contexts, with
# lengths whose bits 6 to 8 differ, so every context holds lengths on both
# sides of 128 and 256.
BURST_LENGTHS = (130, 322, 200, 96)
BURST_PREAMBLES = (2, 63, 33, 17, 48, 9)


def run_burst_lengths(s):
    s.description = ("four back-to-back bursts on every carrier, of 96, 130, 200 and 322 symbols rotated over the "
                     "three contexts, preambles of 2 to 63")
    s.start()
    s.align(2048)
    s.config([cases.params_word(4, 12)] + cases.uw_words(0x2C6B91E5))
    plan = []
    last_round = 0
    for carrier in range(CARRIERS):
        start = 2 + carrier
        for index in range(4):
            length = BURST_LENGTHS[(carrier + index) % 4]
            plan.append((start, carrier, BURST_PREAMBLES[(carrier + index) % 6], length))
            start += length
        last_round = max(last_round, start)
    plan = cases.sort_plan(plan)
    s.config(cases.plan_table(plan) + [cases.commit_word(len(plan))])
    s.flush_config()
    s.align(2048)
    s.until(last_round + 6)


# CONFIGURATION AND PLAN SWAPS
# The released run placed its words around the switch point with random
# slots that suit 32-beat rounds. Here the words at the switch point take
# fixed slots of rounds of 40 counted beats, and every plan has bursts on
# carriers 16 to 19.
CONFIG_LENGTH = 100
CONFIG_PLANS = {
    "A": [(0, 16, 16, 80), (12, 2, 32, 70), (12, 17, 20, 64), (30, 6, 48, 64), (45, 8, 2, 64), (60, 19, 64, 64)],
    "B": [(5, 3, 24, 64), (5, 18, 32, 66), (8, 7, 40, 70), (20, 9, 16, 64), (20, 11, 64, 64), (40, 16, 8, 100),
          (41, 13, 8, 64), (42, 19, 8, 64)],
}
CONFIG_LATE_B = (20, 9, 10, 64)
CONFIG_LATE_A = (45, 8, 6, 64)


def config_expected():
    plan_a = cases.sort_plan(CONFIG_PLANS["A"])
    plan_b = cases.sort_plan(CONFIG_PLANS["B"])[:5]
    plan_b[3] = CONFIG_LATE_B
    late_a = list(plan_a)
    late_a[4] = CONFIG_LATE_A
    return [[entry for entry in plan_a if entry[0] > 0], plan_b, plan_b, late_a, []]


def run_config_plan(s):
    s.description = ("every configuration word, ALIGN, plan swaps with and without commit, a write on the last "
                     "counted beat before the switch point and one at it, carriers 16 to 19 in every plan")
    s.verify = verify_config_plan
    junk = random.Random(7)
    s.gap_rate = 0.04
    s.extra_rate = 0.02
    s.lag_rounds = 12
    length = CONFIG_LENGTH
    last = cases.ROUND_BEATS - 1
    s.start()
    s.align(length, junk=0x5A5A)
    s.config([cases.params_word(3, 16, junk=0x7FFFF)] + cases.uw_words(0x6C3A95F0, junk=0xABC))
    s.config([cases.word(cases.model.OP_NOP, 0xFFFFFFF)]
             + [cases.word(code, junk.getrandbits(28)) for code in range(8, 16)])
    plan_a = cases.sort_plan(CONFIG_PLANS["A"])
    s.config(cases.plan_table(plan_a, junk) + [cases.commit_word(len(plan_a), junk=0x55555)])
    s.flush_config()

    # Plan A is in force at once, so its start-0 entry is skipped in this superframe.
    s.align(length)

    # Plan B, written in part in the slots of carriers with bursts, committed shorter than written
    s.until(14)
    plan_b = cases.sort_plan(CONFIG_PLANS["B"])
    words = cases.plan_table(plan_b, junk)
    s.config(words[:4], carriers=(2, 17))
    s.config(words[4:] + [cases.commit_word(5)])
    s.until(length - 4)
    s.config(cases.plan_words(cases.model.pack_entry(20, 9, 30, 72), 3), carriers=(16, 17, 18, 19))
    s.until(length - 2)
    if s.pending:
        raise ValueError("config_plan: words still queued before the switch point")

    # Entry 3 of B written again, its PLAN_WRITE on the last counted beat before the switch point.
    # Entry 4 of A follows, its PLAN_LOW on the first counted beat of round L - 1.
    late_b = cases.plan_words(cases.model.pack_entry(*CONFIG_LATE_B), 3)
    late_a = cases.plan_words(cases.model.pack_entry(*CONFIG_LATE_A), 4)
    s.one_round(dropped={3: late_b[0], last: late_b[1]})
    s.one_round(dropped={0: late_a[0], 5: late_a[1]})

    # Plan B repeats without commit, parameters changed between bursts
    s.until(2 * length - 2)
    s.config([cases.params_word(0, 17)] + cases.uw_words(0x0F0F3C3C) + [cases.commit_word(len(plan_a))],
             carriers=(19,))
    s.until(3 * length - 2)
    s.config([cases.params_word(12, 0)], carriers=(19,))

    # Plan A again with the late write, then an empty plan
    s.until(3 * length + 2)
    s.config([cases.commit_word(0, junk=0x7FFFF)], carriers=(19,))
    s.until(4 * length + 40)
    plan_d = cases.sort_plan([(1, 0, 2, 150), (1, 1, 64, 120), (3, 2, 21, 200), (5, 3, 13, 160),
                              (10, 4, 50, 180), (12, 5, 7, 190), (15, 6, 33, 150), (30, 7, 30, 170),
                              (30, 8, 45, 120), (40, 9, 5, 150), (8, 10, 61, 100), (20, 11, 40, 190),
                              (25, 12, 17, 140), (50, 13, 9, 160), (58, 14, 2, 160), (59, 15, 64, 100),
                              (2, 16, 28, 130), (9, 17, 12, 170), (22, 18, 40, 90), (35, 19, 6, 140)])
    s.config([cases.params_word(5, 12)] + cases.uw_words(0xD2B4C6A1))
    s.config(cases.plan_table(plan_d, junk) + [cases.commit_word(len(plan_d))])
    s.flush_config()

    # Realignment with a committed plan
    s.align(240, junk=0x1234)
    s.until(30)

    # Realignment with another plan cuts every burst, some with their first estimate still in the
    # CORDIC. Carriers 4, 7, 11, 14 and 19 start again at once. Carriers 1, 8, 10, 15 and 16, cut in
    # their preambles, are taken again with the same preamble in the round where the old one would
    # have ended, counting rounds across the realignment.
    plan_e = cases.sort_plan([(1, 0, 20, 64), (5, 1, 64, 70), (4, 2, 40, 66), (1, 3, 33, 80),
                              (1, 4, 9, 72), (3, 5, 55, 64), (9, 6, 14, 75), (1, 7, 27, 64),
                              (15, 8, 45, 68), (5, 9, 48, 70), (9, 10, 61, 100), (1, 11, 11, 78),
                              (15, 12, 36, 64), (4, 13, 60, 64), (1, 14, 24, 70), (63, 15, 64, 66),
                              (28, 16, 28, 64), (6, 17, 30, 64), (2, 18, 50, 66), (1, 19, 12, 80)])
    s.config(cases.plan_table(plan_e, junk) + [cases.commit_word(len(plan_e))], carriers=(1, 8, 10, 15, 16))
    s.until(59)
    if s.pending:
        raise ValueError("config_plan: plan E not written before the cut")

    def last_beats(script):
        closing = [14, 4, 11, 7, 19]
        slots = [c for c in range(CARRIERS) for _ in range(1 if c in closing else 2)]
        script.rng.shuffle(slots)
        return slots + closing
    s.one_round(order=last_beats)
    s.align(240)
    s.late = {4: [1], 8: [10], 14: [8], 27: [16], 62: [15]}
    s.until(150)
    s.late = {}

    # Realignment without a commit, so the plan in force starts again
    s.align(240)
    s.until(150)


def verify_config_plan(script, bank):
    lines = []
    timeline = min(b.timeline for b in bank.bursts)
    for superframe, expected in enumerate(config_expected()):
        taken = sorted((b.r0 - superframe * CONFIG_LENGTH, b.carrier, b.preamble, b.length)
                       for b in bank.bursts if b.timeline == timeline and b.superframe == superframe)
        if taken != sorted(expected):
            raise ValueError("%s: superframe %d runs %s" % (script.name, superframe, taken))
        lines.append("  superframe %d: %d bursts on carriers %s" % (
            superframe, len(taken), ", ".join(str(c) for c in sorted(set(e[1] for e in taken)))))
    return lines


# TAGS OF N OR MORE
# Sample beats with tags 20 to 31 are ignored and not counted, configuration
# beats with those tags are not counted but their words are taken, ALIGN is
# taken whatever its tag, and a plan entry for carrier 20 or more is not
# taken and uses no burst number. The model warns on the configuration beats
# and the entries, so the case tolerates exactly the warnings it expects.
HIGH_LENGTH = 120
HIGH_PLANS = {
    "first": [(1, 16, 16, 70), (1, 3, 24, 64), (2, 18, 16, 200), (3, 7, 32, 80), (4, 20, 16, 64), (4, 11, 16, 64),
              (4, 31, 24, 64), (6, 19, 20, 90), (8, 0, 40, 72), (10, 12, 8, 64), (30, 5, 16, 64), (40, 17, 24, 70),
              (70, 3, 16, 64), (72, 25, 16, 64), (80, 9, 32, 64)],
    "second": [(1, 4, 16, 64), (2, 17, 32, 70), (3, 22, 16, 64), (3, 6, 24, 72), (5, 19, 16, 80), (8, 16, 48, 64),
               (12, 1, 16, 66), (20, 30, 8, 64), (20, 14, 12, 64), (25, 15, 16, 90), (50, 3, 24, 64),
               (60, 10, 16, 64)],
}


class HighTagScript:
    def __init__(self, script):
        self.script = script
        self.config = []            # cycle, tag and word of each configuration beat with a high tag
        self.align_cycle = None

    # A round of counted beats, with beats of high tags ahead of given slots.
    def round(self, extras):
        s = self.script
        order = s.shuffled_order()
        placed = s.place_config(order)
        beats = [0] * CARRIERS
        for slot, carrier in enumerate(order):
            for tag, value in extras.get(slot, ()):
                if value is None:
                    s.emit(1, tag << 32 | s.rng.getrandbits(32))
                else:
                    self.config.append((s.cycle(), tag, value))
                    s.emit(1, 1 << 37 | tag << 32 | value)
            index = beats[carrier]
            beats[carrier] += 1
            if slot in placed:
                s.emit(1, 1 << 37 | carrier << 32 | placed[slot])
            else:
                s.emit(1, carrier << 32 | s.beat_samples(carrier, index))
        s.global_round += 1
        s.bank_round += 1

    # Configuration words on beats of high tags, a few to a round.
    def words(self, values, tags):
        extras = {}
        for position, value in enumerate(values):
            slot = 3 + 9 * (position % 4)
            extras.setdefault(slot, []).append((tags[position % len(tags)], value))
            if position % 4 == 3 or position == len(values) - 1:
                self.round(extras)
                extras = {}

    def align(self, length, tag):
        s = self.script
        s.align_rounds[s.cycle()] = s.global_round
        self.align_cycle = s.cycle()
        s.emit(1, 1 << 37 | tag << 32 | cases.align_word(length))
        s.bank_round = 0


def valid_entries(name):
    return [entry for entry in HIGH_PLANS[name] if entry[1] < CARRIERS]


def run_high_tags(s):
    s.description = ("sample and configuration beats with tags 20 to 31 in mid-traffic, plan entries for carriers "
                     "20 to 31, a plan written and committed on tags 20 to 31, and an ALIGN with tag 29")
    s.verify = verify_high_tags
    s.extra_rate = 0.03
    s.lag_rounds = 12
    high = HighTagScript(s)
    s.high = high
    length = HIGH_LENGTH
    first = cases.sort_plan(HIGH_PLANS["first"])
    second = cases.sort_plan(HIGH_PLANS["second"])

    s.start()
    s.align(length)
    s.config([cases.params_word(2, 12)] + cases.uw_words(0x3D5A0F96))
    s.config(cases.plan_table(first) + [cases.commit_word(len(first))])
    s.flush_config()
    s.align(length)

    # Sample beats of tags 20 and 31 and a NOP of tag 24 between the counted beats
    s.until(20)
    high.round({0: [(20, None)], 17: [(31, None), (24, cases.word(cases.model.OP_NOP, 0x5A5A5A5))],
                39: [(27, None)]})

    # x from 2 to 5 on tag 27 after carrier 18's preamble, which its second estimate shows
    s.until(40)
    high.round({11: [(27, cases.params_word(5, 12))]})

    # The second plan and its commit on tags 20 to 31, before the switch point of superframe 0
    s.until(50)
    high.words(cases.plan_table(second, random.Random(3)) + [cases.commit_word(len(second))],
               (21, 26, 31, 20, 29))
    s.until(length + 100)

    # ALIGN with tag 29 mid-traffic, then the second plan again from its start
    high.align(length, 29)
    s.until(100)


def verify_high_tags(script, bank):
    high = script.high
    lines = []

    # Warnings: one for each configuration beat of a high tag, one for each walk over an entry for carrier 20 or more
    addresses = {}
    for name in HIGH_PLANS:
        plan = cases.sort_plan(HIGH_PLANS[name])
        addresses[name] = [index for index, entry in enumerate(plan) if entry[1] >= CARRIERS]
    expected = ["configuration beat with tag %d" % tag for _, tag, _ in high.config]
    for name, walks in (("first", 1), ("second", 2)):
        expected += ["entry at %d out of range" % address for address in addresses[name]] * walks
    tolerated = sorted(text.split(": ", 1)[1] for text in bank.tolerated)
    if tolerated != sorted(expected):
        raise ValueError("%s: warnings %s, expected %s" % (script.name, tolerated, sorted(expected)))
    lines.append("  %d warnings, as expected" % len(tolerated))

    # Sample beats and NOPs of high tags act as idle cycles
    idle_like = []
    for rst_n, valid, data in script.cycles:
        tag = data >> 32 & 0x1F
        opcode = data >> 28 & 0xF
        if valid and tag >= CARRIERS and (not data >> 37 & 1 or opcode == 0 or opcode >= 8):
            idle_like.append((rst_n, 0, 0))
        else:
            idle_like.append((rst_n, valid, data))
    other = cases.model.Bank(CARRIERS, script.lag_rounds)
    for cycle, (rst_n, valid, data) in enumerate(idle_like):
        other.lag_rounds = script.lags.get(cycle, other.lag_rounds)
        other.edge(rst_n, valid, data)
    other.finish()
    if ([(b.r0, b.carrier, b.records) for b in other.bursts]
            != [(b.r0, b.carrier, b.records) for b in bank.bursts]):
        raise ValueError("%s: sample beats or NOPs of high tags change the records" % script.name)
    ignored = sum(1 for first, second in zip(idle_like, script.cycles) if first != second)
    lines.append("  %d sample beats and NOPs of high tags change nothing" % ignored)

    # PARAMS, the second plan and its commit are taken from beats of high tags
    logged = set(cycle for cycle, _, kind, _ in bank.config_log if kind == "params")
    for cycle, tag, value in high.config:
        if value >> 28 == cases.model.OP_PARAMS and cycle not in logged:
            raise ValueError("%s: PARAMS of tag %d not taken" % (script.name, tag))
    timelines = sorted(set(b.timeline for b in bank.bursts))
    runs = [(timelines[0], 0, "first"), (timelines[0], 1, "second"), (timelines[1], 0, "second")]
    for timeline, superframe, name in runs:
        taken = sorted((b.r0 - superframe * HIGH_LENGTH, b.carrier, b.preamble, b.length)
                       for b in bank.bursts if b.timeline == timeline and b.superframe == superframe)
        if taken != sorted(valid_entries(name)):
            raise ValueError("%s: timeline %d superframe %d does not run the %s plan" % (
                script.name, timeline, superframe, name))
        lines.append("  timeline %d, superframe %d: %s plan, %d bursts" % (timeline, superframe, name, len(taken)))
    if bank.timeline_starts.get(timelines[1]) != high.align_cycle:
        raise ValueError("%s: ALIGN of tag 29 not taken" % script.name)

    # Burst numbers run on per carrier, none used by an entry for carrier 20 or more
    for carrier in range(CARRIERS):
        numbers = [b.number for b in bank.bursts if b.carrier == carrier]
        if numbers != [index & 7 for index in range(len(numbers))]:
            raise ValueError("%s: carrier %d numbers %s" % (script.name, carrier, numbers))
    return lines


# Configuration beats and plan entries of high tags make the model warn. For
# one case these warnings are kept apart, and its own check counts them.
def tolerate_high_tags():
    bank_class = cases.model.Bank
    warn = bank_class.warn

    def kept_apart(self, text):
        if not hasattr(self, "tolerated"):
            self.tolerated = []
        if text.startswith("configuration beat with tag ") or text.endswith(" out of range"):
            self.tolerated.append("cycle %d: %s" % (self.cycle, text))
        else:
            warn(self, text)
    bank_class.warn = kept_apart
    return lambda: setattr(bank_class, "warn", warn)


# WINDOW OVERRUN AND THE NEXT BURST
# Carriers 6 and 19 fall 128 rounds behind while out_ready is low, so their
# long bursts are abandoned. Their next bursts must then run exactly, which
# they cannot while an abandoned burst still holds the head context.
def run_overrun_next(s):
    s.description = ("bursts of carriers 6 and 19 abandoned by window overrun while out_ready is low, then their "
                     "next bursts checked exactly")
    s.lag_rounds = 40
    s.start()
    s.align(2048)
    s.config([cases.params_word(3, 12)] + cases.uw_words(0x6E2B9D41))
    plan = cases.sort_plan([(4, 6, 16, 200), (5, 19, 24, 210), (8, 2, 16, 64), (9, 13, 32, 80),
                            (250, 6, 16, 64), (252, 19, 32, 70), (255, 2, 16, 64)])
    s.config(cases.plan_table(plan) + [cases.commit_word(len(plan))])
    s.flush_config()
    s.align(2048)

    s.until(10)
    stall_from = s.cycle()
    stall_dec = int(220 * cases.ROUND_BEATS * 0.947 / 1.333)
    s.dec_hold(stall_dec, 1, 0, anchor=stall_from)
    s.dec_hold(1, 1, 1)
    s.groups.append(("overrun", stall_from, stall_from + int(stall_dec * 1.333 / 0.947), 150))
    s.until(340)


# Two more bad inputs, each a fault put into the model. With the run's own
# check kept, the generator must refuse the case. Without it, the case is
# written and the bench must fail on it.
# alias_samples: a bank that decodes only the low four bits of the tag of a
# sample beat, so sample beats of tags 20 to 31 count for carriers 4 to 15.
# count_config: a bank that counts configuration beats of tags 20 to 31
# towards the end of the round, though they take no carrier's slot.
# early_switch: the switch point on the last counted beat of round L - 2,
# one beat before the first counted beat of round L - 1.
def alias_samples():
    bank_class = cases.model.Bank
    beat = bank_class.beat

    def aliased(self, data):
        tag = data >> 32 & 0x1F
        if tag >= self.carriers_count and not data >> 37 & 1:
            data = data & ~(0x1F << 32) | (tag & 0xF) << 32
        beat(self, data)
    bank_class.beat = aliased


def count_config():
    bank_class = cases.model.Bank
    beat = bank_class.beat

    def counted(self, data):
        beat(self, data)
        opcode = data >> 28 & 0xF
        if (self.aligned and data >> 32 & 0x1F >= self.carriers_count and data >> 37 & 1
                and opcode != cases.model.OP_ALIGN):
            if not self.round_started:
                self._start_round()
            self.round_beats += 1
            if self.round_beats == 2 * self.carriers_count:
                self.round += 1
                self.round_beats = 0
                self.round_started = False
                for carrier in self.carriers:
                    carrier.beats = 0
                    carrier.half = None
    bank_class.beat = counted


def early_switch():
    bank_class = cases.model.Bank
    beat = bank_class.beat

    def early(self, data):
        beat(self, data)
        symbol = self.round % self.superframe_length
        if (self.aligned and symbol == self.superframe_length - 2
                and self.round_beats == 2 * self.carriers_count - 1):
            self._switch()
    bank_class.beat = early


FAULTS = {
    "alias-samples": ("high_tags", run_high_tags, 217, alias_samples),
    "count-config": ("high_tags", run_high_tags, 217, count_config),
    "early-switch": ("config_plan", run_config_plan, 203, early_switch),
}


def released(name, description=None):
    function = getattr(cases, "run_" + name)

    def run(s):
        function(s)
        if description:
            s.description = description
    return run


def runs():
    return [
        ("workload", released("workload"), 101),
        ("single_burst", run_single_burst, 202),
        ("consecutive", run_consecutive, 204),
        ("aligned", released("aligned"), 105),
        ("backpressure", released("backpressure"), 106),
        ("core_reset", run_core_reset, 207),
        ("dec_reset", released("dec_reset"), 108),
        ("long_drift", released("long_drift"), 109),
        ("boundary", released("boundary"), 110),
        ("dense_walk", released("dense_walk", "forty entries walked in the first round after ALIGN, and two "
                                              "ALIGNs behind an estimate"), 111),
        ("estimate_queue", released("estimate_queue"), 112),
        ("uw_threshold", released("uw_threshold"), 113),
        ("params_mid_burst", released("params_mid_burst"), 114),
        ("plan_lead", run_plan_lead, 215),
        ("burst_lengths", run_burst_lengths, 216),
        ("config_plan", run_config_plan, 203),
        ("high_tags", run_high_tags, 217),
        ("overrun_next", run_overrun_next, 218),
    ] + missing_beat_runs()


# The runs of missing second beats and of entries without estimate 0. They
# pick their carriers from the count, so at 20 the highest read group
# (carriers 16 to 19) comes first.
def missing_beat_runs():
    return [
        ("missing_beat", released("missing_beat"), 219),
        ("missing_beat_traffic", released("missing_beat_traffic"), 220),
        ("missing_beat_latency", released("missing_beat_latency"), 221),
        ("missing_beat_next", released("missing_beat_next"), 222),
        ("missing_beat_edges", released("missing_beat_edges"), 223),
        ("missing_beat_ring", released("missing_beat_ring"), 224),
        ("missing_beat_start", released("missing_beat_start"), 225),
        ("missing_beat_later", released("missing_beat_later"), 226),
        ("no_estimate_entries", released("no_estimate_entries"), 227),
        ("empty_burst_next", released("empty_burst_next"), 228),
    ]


# COUNTS
# Records of each carrier, and of each read group of four window buffers,
# read back from the written case.
def reach(directory):
    per_carrier = [0] * 32
    with open(os.path.join(directory, "expect.hex")) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            per_carrier[int(line, 16) >> 59 & 0x1F] += 1
    groups = [sum(per_carrier[4 * g:4 * g + 4]) for g in range((CARRIERS + 3) // 4)]
    high = sum(per_carrier[16:CARRIERS])
    return per_carrier, groups, high


def main():
    global cases
    parser = argparse.ArgumentParser(description="Bench cases of the 20-carrier derivative.")
    parser.add_argument("--model", default=os.path.join(ROOT, "build", "fix1", "src", "model"),
                        help="folder of release 1.2's model and generator")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "n20"))
    parser.add_argument("--lead-beats", type=int, help="write plan_lead alone, with a switch point this many "
                        "counted beats before the wrap, as a case that the bench must fail")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="write the run that the fault concerns alone, "
                        "from a model with that fault, as a case that the bench must fail")
    parser.add_argument("--checked", action="store_true", help="with --fault, keep the run's own check, which "
                        "must then stop the generator")
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    sys.path.insert(0, os.path.abspath(arguments.model))
    cases = importlib.import_module("gen_cases")
    cases.set_carriers(CARRIERS)
    if arguments.lead_beats:
        function = short_lead(arguments.lead_beats)

        def bad(s):
            function(s)
            s.generator = GENERATOR.replace("(make n20-cases)", "--lead-beats %d (make n20-bad-inputs)"
                                            % arguments.lead_beats)
        print(cases.generate("plan_lead_%d" % arguments.lead_beats, bad, 215,
                             os.path.join(arguments.out, "plan_lead_%d" % arguments.lead_beats)))
        return

    if arguments.fault:
        name, function, seed, fault = FAULTS[arguments.fault]
        fault()
        label = "%s_%s" % (name, arguments.fault.replace("-", "_"))

        def faulty(s):
            function(s)
            if not arguments.checked:
                s.verify = None
            s.description += "; records from a model with the fault %s" % arguments.fault
            s.generator = GENERATOR.replace("(make n20-cases)", "--fault %s (make n20-bad-inputs)" % arguments.fault)
        restore = tolerate_high_tags()
        try:
            print(cases.generate(label, faulty, seed, os.path.join(arguments.out, label)))
        finally:
            restore()
        return

    known = runs()
    selected = arguments.runs or [name for name, _, _ in known]
    unknown = [name for name in selected if name not in [name for name, _, _ in known]]
    if unknown:
        parser.error("no run named %s" % ", ".join(unknown))
    missing = []
    for name, function, seed in known:
        if name not in selected:
            continue

        # The fix's own runs name their generator themselves, so the label is set again after them.
        def run(s, function=function):
            function(s)
            s.generator = GENERATOR
        directory = os.path.join(arguments.out, name)
        restore = tolerate_high_tags() if name == "high_tags" else None
        try:
            print(cases.generate(name, run, seed, directory))
        finally:
            if restore:
                restore()
        per_carrier, groups, high = reach(directory)
        print("  records by carrier: %s" % " ".join(str(count) for count in per_carrier[:CARRIERS]))
        print("  records by read group: %s; carriers 16 to 19: %d" % (" ".join(str(g) for g in groups), high))
        if high == 0:
            missing.append(name)
    if missing:
        print("runs with no record on carriers 16 to 19: %s" % ", ".join(missing))
    if all(name in selected for name in cases.MISSING_COVER):
        print(cases.check_missing_cover(cases.MISSING_COVER))


if __name__ == "__main__":
    main()
