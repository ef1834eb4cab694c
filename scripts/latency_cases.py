#!/usr/bin/env python3
import argparse
import importlib
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
COUNT_WORDS = {15: "fifteen", 19: "nineteen"}

cases = None


def run_waiting(s):
    # Carrier 5's burst ends its preamble while every other carrier's burst
    # fills the output FIFO and the decoder side holds out_ready low, so its
    # first record waits for credit. The latency bound does not apply here,
    # and the check must fail on it.
    others = cases.CARRIERS - 1
    s.description = ("one burst behind %s others and a stopped output port, for the latency check to fail"
                     % COUNT_WORDS.get(others, others))
    s.start()
    s.align(2048)
    s.config([cases.params_word(2, 14)] + cases.uw_words(0xE4E4A51F))
    plan = [(4, carrier, 16, 64) for carrier in range(cases.CARRIERS) if carrier != 5] + [(8, 5, 32, 64)]
    s.config(cases.plan_table(cases.sort_plan(plan)) + [cases.commit_word(len(plan))])
    s.flush_config()
    s.align(2048)
    s.until(8 + 32)
    release = s.cycle() + 200
    s.dec[-1] = (0, 1, 1, 0)
    s.dec_hold(1, 1, 1, anchor=release)
    s.until(8 + 64 + 40)
    s.latency_carrier = 5


RUNS = [("waiting", run_waiting, 61)]


# The generator comes from the model folder given, so that a patched copy
# of the model writes the cases of its own release.
def main():
    global cases
    parser = argparse.ArgumentParser(description="Vectors on which the latency check must fail.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "check_latency"))
    parser.add_argument("--model", default=os.path.join(ROOT, "model"), help="folder of the model and generator")
    parser.add_argument("--carriers", type=int, default=16)
    arguments = parser.parse_args()
    sys.path.insert(0, os.path.abspath(arguments.model))
    cases = importlib.import_module("gen_cases")
    cases.set_carriers(arguments.carriers)
    for name, function, seed in RUNS:
        print(cases.generate(name, function, seed, os.path.join(arguments.out, name)))


if __name__ == "__main__":
    main()
