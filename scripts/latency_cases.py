#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_cases as cases  # noqa: E402

CARRIERS = cases.CARRIERS


def run_waiting(s):
    # Carrier 5's burst ends its preamble while fifteen other bursts fill the
    # output FIFO and the decoder side holds out_ready low, so its first
    # record waits for credit. The latency bound does not apply here, and the
    # check must fail on it.
    s.description = "one burst behind fifteen others and a stopped output port, for the latency check to fail"
    s.start()
    s.align(2048)
    s.config([cases.params_word(2, 14)] + cases.uw_words(0xE4E4A51F))
    plan = [(4, carrier, 16, 64) for carrier in range(CARRIERS) if carrier != 5] + [(8, 5, 32, 64)]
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


def main():
    parser = argparse.ArgumentParser(description="Vectors on which the latency check must fail.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "check_latency"))
    arguments = parser.parse_args()
    for name, function, seed in RUNS:
        print(cases.generate(name, function, seed, os.path.join(arguments.out, name)))


if __name__ == "__main__":
    main()
