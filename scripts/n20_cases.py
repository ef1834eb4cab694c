#!/usr/bin/env python3
import argparse
import importlib
import os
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
        print(cases.generate(name, run, seed, directory))
        per_carrier, groups, high = reach(directory)
        print("  records by carrier: %s" % " ".join(str(count) for count in per_carrier[:CARRIERS]))
        print("  records by read group: %s; carriers 16 to 19: %d" % (" ".join(str(g) for g in groups), high))
        if high == 0:
            missing.append(name)
    if missing:
        print("runs with no record on carriers 16 to 19: %s" % ", ".join(missing))


if __name__ == "__main__":
    main()
