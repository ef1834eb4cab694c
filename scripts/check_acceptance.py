#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CASES_ROOT = os.path.join("tests", "cases")
GOAL = 0.5


# A case at the acceptance must pass the bench and give at least 0.5
# symbols a core cycle as the bench rounds it. A case below it must pass the
# bench, which checks that no record is lost or changed, and its rate is
# printed only.
def run_case(arguments, case, mode):
    name = os.path.basename(case.rstrip("/"))
    log_path = os.path.join(arguments.log_dir, "%s.log" % name)
    if arguments.frozen_bench:
        plusargs = ["+test=%s" % os.path.relpath(case, CASES_ROOT)]
    else:
        plusargs = ["+test=%s" % name, "+cases=%s" % os.path.dirname(case.rstrip("/"))]
    plusargs.append("+period_ns=%s" % arguments.period)

    def verdict(passed, text):
        print("%-12s %-6s %s: %s" % (name, mode, "PASS" if passed else "FAIL", text))
        return passed

    if not os.path.isfile(os.path.join(case, "params.hex")):
        return verdict(False, "missing case %s" % case)
    try:
        with open(log_path, "w") as log:
            status = subprocess.call([arguments.binary] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return verdict(False, "bench ran past %d s" % arguments.timeout)
    except OSError as error:
        return verdict(False, str(error))

    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log if not line.startswith("- ")]
    figures = [match.group(1) for match in (re.match(r"FIGURE out_symbols_per_cycle (\d+\.\d+)$", line)
                                             for line in lines) if match]
    windows = [match.group(1) for match in (re.match(r"window \d+: .* (\d+\.\d+) a cycle$", line)
                                             for line in lines) if match]
    summary = [line for line in lines if line.endswith("check failures") and not line.startswith("run ")]
    bench_passed = (status == 0 and lines and lines[-1] == "BENCH PASS"
                    and not any(line.startswith("%Error") for line in lines))
    text = "FIGURE out_symbols_per_cycle %s, windows %s, %s" % (
        figures[0] if figures else "missing", " ".join(windows) or "none", summary[-1] if summary else "no summary")
    if not bench_passed:
        return verdict(False, "bench failed (%s), %s" % (log_path, text))
    if len(figures) != 1:
        return verdict(False, "no throughput figure in %s" % log_path)
    if mode == "at" and float(figures[0]) < GOAL:
        return verdict(False, "%s, below %.3f" % (text, GOAL))
    return verdict(True, text)


def main():
    parser = argparse.ArgumentParser(description="Bench runs with out_ready held at and below the acceptance.")
    parser.add_argument("--binary", required=True, help="the bench, built")
    parser.add_argument("--frozen-bench", action="store_true", help="the bench reads tests/cases/NAME only")
    parser.add_argument("--period", default="0.947", help="core period, ns")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--at", nargs="*", default=[], help="case folders at the acceptance")
    parser.add_argument("--below", nargs="*", default=[], help="case folders below it")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    if not os.access(arguments.binary, os.X_OK):
        print("acceptance: FAIL, missing bench %s" % arguments.binary)
        return 1
    if not arguments.at and not arguments.below:
        print("acceptance: FAIL, no case given")
        return 1
    os.makedirs(arguments.log_dir, exist_ok=True)
    results = [run_case(arguments, case, "at") for case in arguments.at]
    results += [run_case(arguments, case, "below") for case in arguments.below]
    failed = results.count(False)
    print("acceptance: %s, %d of %d runs failed" % ("PASS" if failed == 0 else "FAIL", failed, len(results)))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
