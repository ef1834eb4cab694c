#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from fractions import Fraction

MASTERS = ("fakeram*", "fakeregfile*")
STATUSES = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class MacroError(Exception):
    pass


def block_masters(paths):
    blocks = set()
    for path in paths:
        if not os.path.isfile(path):
            raise MacroError("missing %s" % path)
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "CLASS" and macro is not None and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return blocks


def placement(path, name, words):
    """Status, origin in microns and orientation of one component, from the words after its master."""
    found = None
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "UNPLACED":
                found = ("UNPLACED", None, None)
            elif keyword in STATUSES:
                shape = words[index + 2:index + 7]
                if len(shape) < 5 or shape[0] != "(" or shape[3] != ")" or shape[4] not in ORIENTATIONS:
                    raise MacroError("%s: cannot read the placement of %s" % (path, name))
                try:
                    origin = (int(shape[1]), int(shape[2]))
                except ValueError:
                    raise MacroError("%s: cannot read the origin of %s" % (path, name))
                found = (keyword, origin, shape[4])
        index += 1
    if found is None:
        raise MacroError("%s: %s has no placement" % (path, name))
    return found


def read_macros(path, is_macro):
    if not os.path.isfile(path):
        raise MacroError("missing %s" % path)
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None or int(units.group(1)) == 0:
        raise MacroError("%s has no distance units" % path)
    scale = Fraction(1, int(units.group(1)))

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if section is None:
        raise MacroError("%s has no COMPONENTS section" % path)
    declared = int(section.group(1))
    listed = 0
    macros = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise MacroError("%s: cannot read the component '%s'" % (path, " ".join(words[:4])))
        listed += 1
        name, master = words[1], words[2]
        if not is_macro(master):
            continue
        if name in macros:
            raise MacroError("%s lists the macro %s twice" % (path, name))
        status, origin, orientation = placement(path, name, words[3:])
        if origin is not None:
            origin = (origin[0] * scale, origin[1] * scale)
        macros[name] = (master, status, origin, orientation)
    if listed != declared:
        raise MacroError("%s declares %d components and lists %d" % (path, declared, listed))
    return macros


def microns(origin):
    if origin is None:
        return "no origin"
    return "(%.3f, %.3f)" % (float(origin[0]), float(origin[1]))


def compare(reference, design):
    changes = []
    for name in sorted(reference):
        master, status, origin, orientation = reference[name]
        if name not in design:
            changes.append((name, "missing"))
            continue
        differences = []
        new_master, new_status, new_origin, new_orientation = design[name]
        if new_master != master:
            differences.append("master %s, was %s" % (new_master, master))
        if new_origin != origin:
            differences.append("moved to %s from %s" % (microns(new_origin), microns(origin)))
        if new_orientation != orientation:
            differences.append("turned to %s from %s" % (new_orientation, orientation))
        if new_status != status:
            differences.append("%s, was %s" % (new_status, status))
        if differences:
            changes.append((name, ", ".join(differences)))
    for name in sorted(set(design) - set(reference)):
        changes.append((name, "%s not in the reference" % design[name][0]))
    return changes


def main():
    parser = argparse.ArgumentParser(description="Compare the macro placement of a DEF with a reference DEF.")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--reference", required=True, help="DEF whose macro placement must be kept")
    parser.add_argument("--masters", nargs="+", default=list(MASTERS), help="macro master patterns")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, whose CLASS BLOCK masters are macros too")
    arguments = parser.parse_args()

    try:
        blocks = block_masters(arguments.lef)

        def is_macro(master):
            return master in blocks or any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.masters)

        reference = read_macros(arguments.reference, is_macro)
        if not reference:
            raise MacroError("%s holds no macro" % arguments.reference)
        design = read_macros(arguments.design, is_macro)
    except (MacroError, OSError) as error:
        print("FAIL %s" % error)
        print("macro placement check: FAIL")
        return 1

    changes = compare(reference, design)
    print("%d macros in the reference, %d in %s" % (len(reference), len(design), arguments.design))
    for name, text in changes:
        print("  %s: %s" % (name, text))
    print("FIGURE macros_changed %d" % len(changes))
    if changes:
        print("FAIL %d macros differ from the reference" % len(changes))
        print("macro placement check: FAIL")
        return 1
    print("macro placement check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
