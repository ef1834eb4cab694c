#!/usr/bin/env python3
import argparse
import json
import os
import sys

HIT_BIT = 56
CASE_FILES = ("stim.hex", "dec.hex", "bursts.hex", "expect.hex", "params.hex", "rule.hex")
OPTIONAL_FILES = ("rule.hex",)


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


# CASES
# Every case regenerated in the copy must equal the committed one, except the
# listed cases, whose expected records may differ only by hits that the new
# rule takes away. A case with records checked by rule has a rule.hex, which
# must then be in both.
def compare_cases(frozen, copy, changed):
    failures = []
    names = sorted(name for name in os.listdir(copy) if os.path.isfile(os.path.join(copy, name, "params.hex")))
    if not names:
        failures.append("no case in %s" % copy)
    for name in names:
        lost = 0
        before_case = len(failures)
        for file in CASE_FILES:
            ours = os.path.join(frozen, name, file)
            theirs = os.path.join(copy, name, file)
            if file in OPTIONAL_FILES and not os.path.exists(ours) and not os.path.exists(theirs):
                continue
            if not os.path.isfile(ours) or not os.path.isfile(theirs):
                failures.append("%s/%s: missing in %s" % (name, file, frozen if not os.path.isfile(ours) else copy))
                continue
            old = read_lines(ours)
            new = read_lines(theirs)
            if old == new:
                continue
            if name not in changed or file != "expect.hex" or len(old) != len(new):
                failures.append("%s/%s: differs from the committed case" % (name, file))
                continue
            for number, (before, after) in enumerate(zip(old, new), 1):
                if before == after:
                    continue
                if before.startswith("//") or after.startswith("//"):
                    failures.append("%s/%s line %d: header differs" % (name, file, number))
                    break
                difference = int(before, 16) ^ int(after, 16)
                if difference != 1 << HIT_BIT or not int(before, 16) >> HIT_BIT & 1:
                    failures.append("%s/%s line %d: %s became %s, not a hit taken away" % (name, file, number, before, after))
                    break
                lost += 1
        if name in changed:
            if lost == 0:
                failures.append("%s: listed as changed, but no hit was taken away" % name)
            print("%s: %d hits taken away by the new rule" % (name, lost))
        elif len(failures) == before_case:
            print("%s: equal to the committed case" % name)
        else:
            print("%s: differs from the committed case" % name)
    for name in changed:
        if name not in names:
            failures.append("%s: listed as changed, but not regenerated" % name)
    return failures


# DESIGN
# Sign-off reads every path of design.json from the repository root, and the
# bench takes its cases from the folder that +cases= names. The copy may be
# written in one folder and installed in another (--at).
def write_design(copy, at):
    path = os.path.join(copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    failures = []

    def moved(name):
        if not os.path.exists(os.path.join(copy, name)):
            failures.append("design.json names %s, which the copy lacks" % name)
        return os.path.join(at, name)

    design["files"] = [moved(name) for name in design["files"]]
    design["model"] = moved(design["model"])
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    cases = moved(os.path.join("tests", "cases"))
    bench["plusargs"] = {entry.replace("+", "").replace(" ", ","): "%s +cases=%s" % (entry, cases)
                         for entry in bench["plusargs"]}
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("%s: %d RTL files, %d bench runs, cases in %s" % (path, len(design["files"]), len(bench["plusargs"]), cases))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="root of the patched copy")
    parser.add_argument("--at", help="folder, from the repository root, where the copy is installed")
    parser.add_argument("--frozen-cases", help="committed cases to compare the copy's cases with")
    parser.add_argument("--changed", nargs="*", default=[], help="cases whose hits may be taken away")
    arguments = parser.parse_args()

    failures = []
    if arguments.frozen_cases:
        failures += compare_cases(arguments.frozen_cases, os.path.join(arguments.copy, "tests", "cases"),
                                  arguments.changed)
    if arguments.at:
        failures += write_design(arguments.copy, arguments.at)
    for failure in failures:
        print("FAIL: %s" % failure)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
