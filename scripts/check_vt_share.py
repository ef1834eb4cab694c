#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlists  # noqa: E402

LIMIT_PCT = 28.0
CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VTS = ("R", "L", "SL", "SRAM")
MACROS = ("fakeram_256x64", "fakeram7_256x34", "fakeregfile_64x64")


class ShareError(Exception):
    pass


def def_masters(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if match is None:
        raise ShareError("%s has no COMPONENTS section" % path)
    declared = int(match.group(1))
    masters = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ShareError("%s: cannot read the component '%s'" % (path, " ".join(words[:4])))
        masters.append(words[2])
    if len(masters) != declared:
        raise ShareError("%s declares %d components and lists %d" % (path, declared, len(masters)))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a DEF or netlist.")
    parser.add_argument("design", help="placed or routed DEF, or a Verilog netlist")
    parser.add_argument("--macros", nargs="*", default=list(MACROS))
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.design):
            raise ShareError("missing %s" % arguments.design)
        if arguments.design.endswith(".def"):
            masters = def_masters(arguments.design)
        else:
            masters = [instance.master for instance in netlists.read(arguments.design).instances]

        counts = dict.fromkeys(VTS, 0)
        physical = 0
        macros = 0
        for master in masters:
            if master in arguments.macros:
                macros += 1
                continue
            match = CELL.search(master)
            if match is None or match.group(1) not in VTS:
                raise ShareError("%s is neither a standard cell of a known Vt nor a listed macro" % master)
            if PHYSICAL.match(master):
                physical += 1
                continue
            counts[match.group(1)] += 1
        cells = sum(counts.values())
        if cells == 0:
            raise ShareError("%s holds no standard cell" % arguments.design)
    except (ShareError, netlists.NetlistError, OSError) as error:
        print("FAIL %s" % error)
        print("SLVT share check: FAIL")
        return 1

    share = 100.0 * counts["SL"] / cells
    print("%d standard cells: %s; %d fill, tap and decap cells and %d macros left out" % (
        cells, ", ".join("%s %d" % (vt, counts[vt]) for vt in VTS if counts[vt]), physical, macros))
    print("FIGURE slvt_pct %.2f" % share)
    if share > LIMIT_PCT:
        print("SLVT share check: FAIL, %.2f%% of cells are SLVT, above %.0f%%" % (share, LIMIT_PCT))
        return 1
    print("SLVT share check: PASS, %.2f%% of cells are SLVT, at most %.0f%%" % (share, LIMIT_PCT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
