#!/usr/bin/env python3
import argparse
import os
import re
import sys

from mutate import MutateError, edit_section, move

USED = ("and2", "or2", "nand2_0", "nor2_0", "nor2_1")
UNLISTED = "xor2"
STILL_TIED = "or2"
MOVED = "and2"
WRONG_CELL = ("and2", "OR2x2_ASAP7_75t_L")
SPARE_INPUTS = ("A", "B")
DESIGN_INPUTS = ("A", "B", "A1", "A2", "B1", "B2", "C")
SITE_UM = 0.054

# NOR2 with B held low is an inverter, so one used gate keeps an input tied.
KEPT_TIED = {"nor2_1": "B"}


def placements(text):
    """Master and origin of every placed component."""
    found = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text, re.M):
        found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


def connections(entry):
    head = entry.partition(" + ")[0]
    words = head.split()
    return words[1], re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def design_nets(text, components, origin, count):
    """The count signal nets nearest to origin that one design gate drives on Y and
    that reach a gate input: each gives a spare its inputs and one load."""
    body = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS\b", text, re.S | re.M)
    if body is None:
        raise MutateError("no NETS section")
    found = []
    for entry in body.group(1).split(";"):
        if not entry.strip():
            continue
        name, pairs = connections(entry)
        if name.startswith("spare_") or any(instance == "PIN" or instance.startswith("spare_")
                                            or pin in ("CLK", "SI", "SE") for instance, pin in pairs):
            continue
        sources = [instance for instance, pin in pairs if pin == "Y"]
        loads = [(instance, pin) for instance, pin in pairs if pin in DESIGN_INPUTS]
        if len(sources) != 1 or not loads or sources[0] not in components:
            continue
        _, x, y = components[sources[0]]
        found.append((abs(x - origin[0]) + abs(y - origin[1]), name, loads[0]))
    found.sort()
    if len(found) < count:
        raise MutateError("%d design nets to rewire to, %d needed" % (len(found), count))
    return [(name, load) for _, name, load in found[:count]]


def rewire(text, group, roles, targets):
    """Each role's gate takes its inputs from its design net, and drives the first load
    of that net through a net of its own."""
    pin_pattern = r"\(\s*%s\s+%s\s*\)"
    plan = {}
    for role in roles:
        net, load = targets[role]
        gate = "%s_%s" % (group, role)
        inputs = [pin for pin in SPARE_INPUTS if KEPT_TIED.get(role) != pin]
        plan[net] = (gate, inputs, load)
    untied = [re.compile(pin_pattern % (re.escape(gate), pin)) for gate, inputs, _ in plan.values() for pin in inputs]
    tie_pin = re.compile(pin_pattern % (re.escape(group + "_tie_gates"), "L"))

    def nets(entries):
        for index, entry in enumerate(entries):
            head, plus, rest = entry.partition(" + ")
            words = head.split()
            if len(words) < 2:
                continue
            if tie_pin.search(head):
                for pattern in untied:
                    head, hits = pattern.subn("", head)
                    if hits != 1:
                        raise MutateError("a rewired input is %d times on the tie net %s" % (hits, words[1]))
            elif words[1] in plan:
                gate, inputs, load = plan[words[1]]
                head, hits = re.subn(pin_pattern % (re.escape(load[0]), re.escape(load[1])), "", head)
                if hits != 1:
                    raise MutateError("%s/%s is %d times on %s" % (load[0], load[1], hits, words[1]))
                head = head.rstrip() + "".join(" ( %s %s )" % (gate, pin) for pin in inputs) + " "
            entries[index] = head + plus + rest
        for gate, _, load in plan.values():
            entries.append("\n    - %s_fix ( %s Y ) ( %s %s ) + USE SIGNAL " % (gate, gate, load[0], load[1]))
        return entries

    return edit_section(text, "NETS", nets)


def used_list(path, entries):
    with open(path, "w") as handle:
        handle.write("# Spares used by the rewired copies, written by tests/cases/check_spares/rewire.py\n")
        for name, cell in entries:
            handle.write("%s %s\n" % (name, cell))


def main():
    parser = argparse.ArgumentParser(description="A metal-only fix of a DEF with spare groups, and bad copies of it.")
    parser.add_argument("design", help="DEF before the fix, on which the spare check passes")
    parser.add_argument("--out", required=True, help="folder for the copies and their used lists")
    parser.add_argument("--group", help="group whose gates the fix uses (default: the first one)")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            text = handle.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        groups = sorted(set(re.findall(r"^\s*-\s+(spare_[ns]\d\d)_\w+\s", text, re.M)))
        if units is None or not groups:
            raise MutateError("%s has no distance units or no spare group" % arguments.design)
        group = arguments.group or groups[0]
        if group not in groups:
            raise MutateError("%s has no group %s" % (arguments.design, group))
        components = placements(text)
        tie = components.get(group + "_tie_gates")
        if tie is None:
            raise MutateError("%s_tie_gates is not placed" % group)

        roles = USED + (UNLISTED,)
        targets = dict(zip(roles, design_nets(text, components, tie[1:], len(roles))))
        names = ["%s_%s" % (group, role) for role in USED]
        fixed = rewire(text, group, USED, targets)
        copies = {
            "fixed": (fixed, "%s rewired to design nets" % " ".join(USED)),
            "moved": (move(fixed, "%s_%s" % (group, MOVED), round(SITE_UM * int(units.group(1)))),
                      "the fix, with %s_%s one site east" % (group, MOVED)),
            "unlisted": (rewire(text, group, roles, targets), "the fix, with %s_%s rewired too" % (group, UNLISTED)),
            "still_tied": (rewire(text, group, [role for role in USED if role != STILL_TIED], targets),
                           "the fix, with %s_%s left tied" % (group, STILL_TIED)),
        }
        design_cell = targets[USED[0]][1][0]
        if design_cell not in components:
            raise MutateError("%s is not placed" % design_cell)
    except (MutateError, OSError) as error:
        print("FAIL: %s" % error)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    for name, (copy, change) in copies.items():
        with open(os.path.join(arguments.out, name + ".def"), "w") as handle:
            handle.write(copy)
        print("%s.def: %s" % (name, change))

    entries = [(name, components[name][0]) for name in names]
    used_list(os.path.join(arguments.out, "used.txt"), entries)
    used_list(os.path.join(arguments.out, "not_spare.txt"), entries + [(design_cell, components[design_cell][0])])
    wrong = "%s_%s" % (group, WRONG_CELL[0])
    used_list(os.path.join(arguments.out, "wrong_cell.txt"),
              [(name, WRONG_CELL[1] if name == wrong else cell) for name, cell in entries])
    print("used.txt: %s" % " ".join(names))
    print("not_spare.txt: the same, with the design cell %s" % design_cell)
    print("wrong_cell.txt: the same, with %s_%s listed as %s" % (group, WRONG_CELL[0], WRONG_CELL[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
