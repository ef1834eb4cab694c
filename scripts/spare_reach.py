#!/usr/bin/env python3
"""Reach of the spare cells: how far a register may stand from a spare group.

A metal-only fix connects a spare to logic nearby with a new net out to the
group and another back. The fix may add at most BUDGET_SHARE of the core
period as wire delay at the slow corner, half for each net. Each net is
driven by the weakest output among the spare gates (the steepest rise or fall
of delay over load in the slow corner's Liberty, at an input transition of
20 ps and loads around the added wire's), and loaded by its wire and the
largest spare input pin. Wire resistance and capacitance are the kit update's
signal values (set_wire_rc -signal in its setRC.tcl), so the reach already
holds after the kit update's capacitance rise.

The added delay of a net of length L (um) is

    R c L + r L (c L / 2 + Cpin)

with R the driver's delay slope (ps/fF), r and c the wire's kohm/um and
fF/um. The reach is the L at which that equals half the budget; a group is
in reach of a register within that Manhattan distance.

Writes a Tcl file that the spare placement sources, and prints the working.
Fails if a cell, a table or a value cannot be read.
"""
import argparse
import gzip
import math
import os
import re
import sys

BUDGET_SHARE = 0.10
INPUT_TRANSITION_PS = 20.0


class ReachError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """The text between the brace after start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ReachError("unbalanced braces after offset %d" % start)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def table(body, name):
    match = re.search(r"\b%s\s*\([^)]*\)\s*\{" % name, body)
    if match is None:
        return None
    inner = group_body(body, match.start())
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", inner)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", inner)
    values = re.search(r"values\s*\((.*?)\)\s*;", inner, re.S)
    if not (index_1 and index_2 and values):
        raise ReachError("table %s cannot be read" % name)
    slews = numbers(index_1.group(1))
    loads = numbers(index_2.group(1))
    flat = numbers(values.group(1))
    if len(flat) != len(slews) * len(loads):
        raise ReachError("table %s has %d values for %dx%d" % (name, len(flat), len(slews), len(loads)))
    rows = [flat[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
    return slews, loads, rows


def slope(slews, loads, rows, load_ff):
    """Delay over load (ps/fF) at the 20 ps input row, between the two load
    points around load_ff."""
    row = rows[min(range(len(slews)), key=lambda i: abs(slews[i] - INPUT_TRANSITION_PS))]
    upper = next((i for i, load in enumerate(loads) if load >= load_ff), len(loads) - 1)
    upper = max(upper, 1)
    return (row[upper] - row[upper - 1]) / (loads[upper] - loads[upper - 1])


def cell_figures(text, cell, load_ff):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if match is None:
        return None
    body = group_body(text, match.start())
    worst = 0.0
    max_pin_cap = 0.0
    outputs = 0
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, pin.start())
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        if direction is None:
            raise ReachError("%s pin %s has no direction" % (cell, pin.group(1)))
        if direction.group(1) == "input":
            cap = re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin_body)
            if cap is None:
                raise ReachError("%s pin %s has no capacitance" % (cell, pin.group(1)))
            max_pin_cap = max(max_pin_cap, float(cap.group(1)))
            continue
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
            timing_body = group_body(pin_body, timing.start())
            for name in ("cell_rise", "cell_fall"):
                found = table(timing_body, name)
                if found is not None:
                    worst = max(worst, slope(*found, load_ff))
                    outputs += 1
    if outputs == 0:
        raise ReachError("%s has no delay table" % cell)
    return worst, max_pin_cap


def group_drivers(path):
    """The group's cells that can drive a fix's net: all but the tie cells."""
    cells = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            raise ReachError("%s:%d: expected row, cell and role" % (path, number))
        if not words[1].startswith("TIE") and words[1] not in cells:
            cells.append(words[1])
    if not cells:
        raise ReachError("%s lists no spare gates" % path)
    return cells


def wire_rc(path):
    text = open(path).read()
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if match is None:
        raise ReachError("%s has no set_wire_rc -signal line" % path)
    return float(match.group(1)), float(match.group(2))


def core_period(path):
    """The SDC's core_period, or CORE_PERIOD from the environment, which a
    grade sets and the SDC takes in its place."""
    text = open(path).read()
    match = re.search(r"^set\s+core_period\s+([\d.]+)", text, re.M)
    if match is None:
        raise ReachError("%s sets no core_period" % path)
    if "CORE_PERIOD" in os.environ:
        if "::env(CORE_PERIOD)" not in text:
            raise ReachError("CORE_PERIOD is set, but %s does not read it" % path)
        return float(os.environ["CORE_PERIOD"])
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty of the base Vt")
    parser.add_argument("--group", required=True, help="the spare group's cells (flow/spare_group.txt)")
    parser.add_argument("--rc", required=True, help="the kit update's setRC.tcl")
    parser.add_argument("--sdc", required=True, help="functional SDC, for core_period (CORE_PERIOD overrides it)")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()
    try:
        texts = [read_text(path) for path in args.liberty]
        cells = group_drivers(args.group)
        r, c = wire_rc(args.rc)
        period = core_period(args.sdc)
        leg_budget = BUDGET_SHARE * period / 2
        # First guess of the wire's load, for the slope's load interval.
        load_ff = c * 40.0
        worst_cell, worst_slope, pin_cap = None, 0.0, 0.0
        for cell in cells:
            figures = None
            for text in texts:
                figures = cell_figures(text, cell, load_ff)
                if figures is not None:
                    break
            if figures is None:
                raise ReachError("%s is in none of the Liberty files" % cell)
            cell_slope, cell_pin_cap = figures
            print("%-24s %6.2f ps/fF  input pin up to %.3f fF" % (cell, cell_slope, cell_pin_cap))
            pin_cap = max(pin_cap, cell_pin_cap)
            if cell_slope > worst_slope:
                worst_cell, worst_slope = cell, cell_slope
        # 0.5 r c L^2 + (R c + r Cpin) L - leg_budget = 0
        a = 0.5 * r * c
        b = worst_slope * c + r * pin_cap
        reach = (-b + math.sqrt(b * b + 4 * a * leg_budget)) / (2 * a)
    except (ReachError, OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 1
    print("wire: %.4f kohm/um, %.4f fF/um (%s)" % (r, c, args.rc))
    print("budget: %.0f%% of %.0f ps, %.1f ps a net" % (100 * BUDGET_SHARE, period, leg_budget))
    print("weakest driver: %s at %.2f ps/fF; largest input pin %.3f fF" % (worst_cell, worst_slope, pin_cap))
    print("FIGURE spare_reach_um %.1f" % reach)
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/spare_reach.py: the largest distance (um) from a\n")
        handle.write("# register to a spare group at which a fix's net, driven by %s,\n" % worst_cell)
        handle.write("# adds at most %.1f ps at SS with the kit update's wire values.\n" % leg_budget)
        handle.write("set spare_reach_um %.1f\n" % math.floor(reach))
    return 0


if __name__ == "__main__":
    sys.exit(main())
