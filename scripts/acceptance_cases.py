#!/usr/bin/env python3
import argparse
import importlib
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
DEC_PERIOD_NS = 1.333
PATTERN_CYCLES = 125
PATTERN_BLOCKS = 5
MARGIN_CYCLES = 2000

cases = None


# The workload with out_ready high in a fixed share of dec_clk cycles. Each
# 125-cycle period holds five blocks of 25, each high first, so no stall
# is longer than eight cycles at 70.4%.
def ready_pattern(high, core_cycles, core_period_ns):
    steps = []
    dec_cycles = int((core_cycles + MARGIN_CYCLES) * core_period_ns / DEC_PERIOD_NS)
    block = PATTERN_CYCLES // PATTERN_BLOCKS
    done = 0
    while done < dec_cycles:
        for index in range(PATTERN_BLOCKS):
            ones = (index + 1) * high // PATTERN_BLOCKS - index * high // PATTERN_BLOCKS
            if ones:
                steps.append((0, ones, 1, 1))
            if block - ones:
                steps.append((0, block - ones, 1, 0))
        done += PATTERN_CYCLES
    return steps


def acceptance_run(high, core_period_ns, superframes, first_mark):
    def run(s):
        cases.run_workload(s)
        length = 160
        s.until(superframes * length + 64)
        s.marks = list(range(first_mark, first_mark + 6))
        s.description += ("; out_ready high in %d of every %d dec_clk cycles (%.1f%%) at a core period of %.3f ns"
                          % (high, PATTERN_CYCLES, 100.0 * high / PATTERN_CYCLES, core_period_ns))
        s.dec += ready_pattern(high, s.cycle(), core_period_ns)
        s.dec_hold(1, 1, 1)
    return run


def main():
    global cases
    parser = argparse.ArgumentParser(description="Workload cases with out_ready held at a share of dec_clk cycles.")
    parser.add_argument("--model", default=os.path.join(ROOT, "model"), help="folder of the model and generator")
    parser.add_argument("--carriers", type=int, default=16)
    parser.add_argument("--period", type=float, default=0.947, help="core period of the bench runs, ns")
    parser.add_argument("--generator", required=True, help="how the case header names its generator")
    parser.add_argument("--out", required=True)
    parser.add_argument("--superframes", type=int, default=7)
    parser.add_argument("--first-mark", type=int, default=2)
    parser.add_argument("cases", nargs="+", metavar="NAME=HIGH", help="case name and dec_clk cycles high in 125")
    arguments = parser.parse_args()
    sys.path.insert(0, os.path.abspath(arguments.model))
    cases = importlib.import_module("gen_cases")
    cases.set_carriers(arguments.carriers)
    for item in arguments.cases:
        name, _, high = item.partition("=")
        if not high.isdigit() or not 0 < int(high) <= PATTERN_CYCLES:
            parser.error("%s: give NAME=HIGH with HIGH from 1 to %d" % (item, PATTERN_CYCLES))
        function = acceptance_run(int(high), arguments.period, arguments.superframes, arguments.first_mark)

        def labelled(s, function=function):
            function(s)
            s.generator = arguments.generator
        print(cases.generate(name, labelled, 101, os.path.join(arguments.out, name)))


if __name__ == "__main__":
    main()
