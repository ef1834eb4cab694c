#!/usr/bin/env python3
"""Copy of a block's GDS with one standard cell moved or with shapes added."""
import argparse
import os
import re
import sys

import klayout.db as db

ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0}


class EditError(Exception):
    pass


def lef_size(paths, master):
    """Width and height in um of a LEF macro."""
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(master), re.escape(master)),
                          text, re.S | re.M)
        if match is None:
            continue
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(1), re.M)
        if size is None:
            raise EditError("%s: macro %s has no SIZE" % (path, master))
        return float(size.group(1)), float(size.group(2))
    raise EditError("macro %s is in none of the LEF files" % master)


def def_component(path, name):
    """Master, origin, orientation and site step in um of one component of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise EditError("%s has no UNITS line" % path)
    scale = float(units.group(1))
    match = re.search(r"^\s*-\s+%s\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
                      % re.escape(name), text, re.M)
    if match is None:
        raise EditError("%s has no placed component %s" % (path, name))
    master, x, y, orientation = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    step = None
    for row in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+\d+\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;",
                           text, re.M):
        if int(row.group(2)) == y:
            step = int(row.group(3))
            break
    if step is None:
        raise EditError("%s: no row at the y of %s" % (path, name))
    return master, x / scale, y / scale, orientation, step / scale


def move(layout, top, args):
    master, x, y, orientation, step = def_component(args.def_file, args.move)
    if orientation not in ORIENTATIONS:
        raise EditError("%s is placed %s, outside a row's orientations" % (args.move, orientation))
    cell = layout.cell(master)
    if cell is None:
        raise EditError("the GDS has no cell %s" % master)

    # Place the LEF outline as the DEF reader does, then find that instance.
    width, height = lef_size(args.lef, master)
    shift = {"N": (0, 0), "S": (width, height), "FN": (width, 0), "FS": (0, height)}[orientation]
    origin = db.Vector(int(round((x + shift[0]) / layout.dbu)), int(round((y + shift[1]) / layout.dbu)))
    expected = db.Trans(origin) * db.Trans(ORIENTATIONS[orientation])
    found = [instance for instance in top.each_inst()
             if instance.cell_index == cell.cell_index() and not instance.is_regular_array()
             and instance.trans == expected]
    if len(found) != 1:
        raise EditError("%d instances of %s at %s, expected 1" % (len(found), master, expected))

    sites = args.sites * step
    found[0].transform(db.Trans(int(round(sites / layout.dbu)), 0))
    print("moved %s (%s) from %.3f %.3f by %.3f um east" % (args.move, master, x, y, sites))


def add(layout, top, args):
    for entry in args.add:
        match = re.match(r"^(\d+)/(\d+):([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)$", entry)
        if match is None:
            raise EditError("cannot read --add %s, give L/D:X1,Y1,X2,Y2 in um" % entry)
        index = layout.layer(int(match.group(1)), int(match.group(2)))
        box = db.DBox(*(float(match.group(group)) for group in range(3, 7)))
        top.shapes(index).insert(box)
        print("added %s/%s box %s" % (match.group(1), match.group(2), box))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS to copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", help="component of the DEF to move east")
    parser.add_argument("--sites", type=int, default=1)
    parser.add_argument("--def", dest="def_file", help="DEF that the GDS was merged from")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the cells")
    parser.add_argument("--add", action="append", default=[], metavar="L/D:X1,Y1,X2,Y2",
                        help="box to add to the top cell, in um")
    args = parser.parse_args()
    if bool(args.move) == bool(args.add):
        parser.error("give either --move or --add")
    if args.move and not (args.def_file and args.lef):
        parser.error("--move needs --def and --lef")

    try:
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise EditError("%s has no top cell %s" % (args.gds, args.top))
        if args.move:
            move(layout, top, args)
        else:
            add(layout, top, args)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        layout.write(args.out)
    except (EditError, OSError, RuntimeError) as error:
        print("ERROR: %s" % error)
        return 1
    print("written %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
