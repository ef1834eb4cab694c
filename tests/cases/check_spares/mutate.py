#!/usr/bin/env python3
import argparse
import os
import re
import sys

BANNED_INVERTER = "INVx1_ASAP7_75t_L"
SITE_UM = 0.054


class MutateError(Exception):
    pass


def edit_section(text, name, edit):
    """Run edit on the entries of a DEF section, each without its ';', and count them again."""
    match = re.search(r"^(\s*%s\s+)(\d+)(\s*;)(.*?)(^\s*END\s+%s\b)" % (name, name), text, re.S | re.M)
    if match is None:
        raise MutateError("no %s section" % name)
    entries = match.group(4).split(";")
    tail = entries.pop()
    if len(entries) != int(match.group(2)):
        raise MutateError("%s declares %s entries and lists %d" % (name, match.group(2), len(entries)))
    kept = edit(entries)
    body = "".join(entry + ";" for entry in kept) + tail
    return text[:match.start()] + match.group(1) + str(len(kept)) + match.group(3) + body + match.group(5) + text[match.end():]


def entry_name(entry):
    words = entry.split()
    return words[1] if len(words) > 1 else None


def single(entries, name):
    found = [index for index, entry in enumerate(entries) if entry_name(entry) == name]
    if len(found) != 1:
        raise MutateError("%d components named %s" % (len(found), name))
    return found[0]


# BAD COPIES
def remove_group(text, group):
    member = re.compile(r"\(\s*%s_\w+\s+\S+\s*\)" % re.escape(group))

    def components(entries):
        return [entry for entry in entries if not (entry_name(entry) or "").startswith(group + "_")]

    def nets(entries):
        kept = []
        for entry in entries:
            head, plus, rest = entry.partition(" + ")
            head = member.sub("", head)
            if "(" in head:
                kept.append(head + plus + rest)
        return kept

    return edit_section(edit_section(text, "COMPONENTS", components), "NETS", nets)


def float_input(text, instance, pin):
    connection = re.compile(r"\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin)))

    def nets(entries):
        hits = [index for index, entry in enumerate(entries) if connection.search(entry.partition(" + ")[0])]
        if len(hits) != 1:
            raise MutateError("%s/%s is on %d nets" % (instance, pin, len(hits)))
        head, plus, rest = entries[hits[0]].partition(" + ")
        entries[hits[0]] = connection.sub("", head) + plus + rest
        return entries

    return edit_section(text, "NETS", nets)


def swap_master(text, instance, master):
    def components(entries):
        index = single(entries, instance)
        words = entries[index].split()
        entries[index] = entries[index].replace(" %s " % words[2], " %s " % master, 1)
        return entries

    return edit_section(text, "COMPONENTS", components)


def move(text, instance, step):
    def components(entries):
        index = single(entries, instance)
        origin = re.compile(r"(\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)")
        if not origin.search(entries[index]):
            raise MutateError("%s is not placed" % instance)
        entries[index] = origin.sub(lambda match: match.group(1) + str(int(match.group(2)) + step), entries[index], 1)
        return entries

    return edit_section(text, "COMPONENTS", components)


def main():
    parser = argparse.ArgumentParser(description="Bad copies of a DEF with spare groups, for the spare cell check.")
    parser.add_argument("design", help="placed or routed DEF on which the check passes")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--manifest", help="the flow's group manifest, copied without the removed group")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            text = handle.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        groups = sorted(set(re.findall(r"^\s*-\s+(spare_[ns]\d\d)_\w+\s", text, re.M)))
        if units is None or not groups:
            raise MutateError("%s has no distance units or no spare group" % arguments.design)
        group = groups[0]
        copies = {
            "removed_group": (remove_group(text, group), "group %s removed" % group),
            "floating_input": (float_input(text, group + "_nand2_0", "A"), "%s_nand2_0/A taken off its net" % group),
            "banned_cell": (swap_master(text, group + "_inv_0", BANNED_INVERTER),
                            "%s_inv_0 made %s" % (group, BANNED_INVERTER)),
            "moved": (move(text, group + "_xor2", round(SITE_UM * int(units.group(1)))),
                      "%s_xor2 moved one site east" % group),
        }
        if arguments.manifest:
            with open(arguments.manifest) as handle:
                lines = handle.read().splitlines(True)
            kept = [line for line in lines if line.split()[:1] != [group]]
            if len(kept) != len(lines) - 1:
                raise MutateError("%s lists %s %d times" % (arguments.manifest, group, len(lines) - len(kept)))
    except (MutateError, OSError) as error:
        print("FAIL: %s" % error)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    for name, (copy, change) in copies.items():
        with open(os.path.join(arguments.out, name + ".def"), "w") as handle:
            handle.write(copy)
        print("%s.def: %s" % (name, change))
    if arguments.manifest:
        with open(os.path.join(arguments.out, "removed_group.txt"), "w") as handle:
            handle.write("".join(kept))
        print("removed_group.txt: the manifest without %s" % group)
    return 0


if __name__ == "__main__":
    sys.exit(main())
