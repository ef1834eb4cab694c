#!/usr/bin/env python3
"""Sides and order of a DEF's signal pins against a released block's frame."""
import argparse
import re
import sys

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+USE\s+SIGNAL.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIE = re.compile(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class OrderError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise OrderError("cannot read %s: %s" % (path, error))
    die = DIE.search(text)
    pins_section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if die is None or pins_section is None:
        raise OrderError("%s has no DIEAREA or PINS section" % path)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    sides = {"west": [], "east": [], "south": [], "north": []}
    signals = 0
    for entry in pins_section.group(2).split(";"):
        entry = " ".join(entry.split())
        if "USE SIGNAL" not in entry:
            continue
        match = PIN.search(entry)
        if match is None:
            raise OrderError("%s: cannot read the pin entry '%s'" % (path, entry[:70]))
        name, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        sides[side].append((y if side in ("west", "east") else x, name))
        signals += 1
    if signals == 0:
        raise OrderError("%s has no placed signal pin" % path)
    return {side: [name for _, name in sorted(pins)] for side, pins in sides.items()}


def main():
    parser = argparse.ArgumentParser(description="Pin sides and order against a frame.")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--reference", required=True, help="the frame whose sides and order must be kept")
    arguments = parser.parse_args()
    try:
        design = read(arguments.design)
        reference = read(arguments.reference)
    except OrderError as error:
        print("FAIL: %s" % error)
        print("pin order check: FAIL")
        return 1

    failures = 0
    for side in ("west", "north", "south", "east"):
        if design[side] == reference[side]:
            print("%-5s side: %3d pins, order kept" % (side, len(design[side])))
            continue
        failures += 1
        moved = sorted(set(design[side]) ^ set(reference[side]))
        if moved:
            print("FAIL: %s side: %d pins differ from the frame's, such as %s" % (side, len(moved), " ".join(moved[:4])))
        else:
            first = next(index for index, (a, b) in enumerate(zip(design[side], reference[side])) if a != b)
            print("FAIL: %s side: order differs from the frame's at place %d (%s, frame %s)" % (
                side, first, design[side][first], reference[side][first]))
    print("pin order check: %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
