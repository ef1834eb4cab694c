#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

LIMIT_CYCLES = 32


def main():
    parser = argparse.ArgumentParser(description="Latency from the last preamble beat to the first FIFO write.")
    parser.add_argument("--binary", required=True, help="the latency probe bench, built")
    parser.add_argument("--case", default="tests/cases/single_burst")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    def failed(text):
        print("FAIL %s" % text)
        print("latency check: FAIL")
        return 1

    for path in (arguments.binary, arguments.case):
        if not os.path.exists(path):
            return failed("missing %s" % path)

    try:
        with open(arguments.log, "w") as log:
            status = subprocess.call([arguments.binary, "+case=%s" % arguments.case.rstrip("/")],
                                     stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return failed("the probe bench ran past %d s" % arguments.timeout)
    except OSError as error:
        return failed(str(error))

    with open(arguments.log) as log:
        lines = [line.rstrip("\n") for line in log if not line.startswith("- ")]
    for line in lines:
        if line.startswith(("case ", "last preamble", "FIGURE", "CHECK FAILED", "vectors in", "%Error")):
            print(line)

    figures = [int(match.group(1)) for match in (re.match(r"FIGURE latency_cycles (\d+)$", line) for line in lines) if match]
    if status != 0 or any(line.startswith("%Error") for line in lines):
        return failed("the probe bench stopped with status %d (%s)" % (status, arguments.log))
    if len(figures) != 1:
        return failed("no latency figure in %s" % arguments.log)
    if not lines or lines[-1] != "LATENCY PASS":
        print("latency check: FAIL, %d core cycles, at most %d allowed" % (figures[0], LIMIT_CYCLES))
        return 1
    if figures[0] > LIMIT_CYCLES:
        return failed("the bench passed a latency of %d cycles" % figures[0])
    print("latency check: PASS, %d core cycles, at most %d" % (figures[0], LIMIT_CYCLES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
