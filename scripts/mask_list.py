#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one block."""
import argparse
import collections
import glob
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal and via layers by their kit name. Every other layer counts as base,
# so V0, the local interconnect, the cell boundary and the die area included.
METAL = re.compile(r"^[MV][1-9]$")
PURPOSES = ("drawing", "pin", "label", "net", "blockage")


class MaskError(Exception):
    pass


def kit_layers(kit_dir):
    """Layer names by (layer, datatype), from the kit's layer properties and DEF layer map."""
    properties = sorted(glob.glob(os.path.join(kit_dir, "*.lyp")))
    technology = sorted(glob.glob(os.path.join(kit_dir, "*.lyt")))
    if len(properties) != 1 or len(technology) != 1:
        raise MaskError("%s must hold one .lyp and one .lyt file, found %d and %d"
                        % (kit_dir, len(properties), len(technology)))
    layers = {}

    # LAYER PROPERTIES
    try:
        tree = ElementTree.parse(properties[0])
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError("cannot read %s: %s" % (properties[0], error))
    for entry in tree.iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"^\s*(\d+)/(\d+)@\d+\s*$", source)
        if match is None:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not label:
            continue
        if len(label) > 1 and label[-1].lower() in PURPOSES:
            layers[key] = (" ".join(label[:-1]), label[-1].lower())
        else:
            layers[key] = (" ".join(label), "")

    # DEF LAYER MAP
    # Names the layers that only the DEF reader writes, such as the die area,
    # which the properties file lists without a name.
    # Where both files number a layer the properties file wins, because the
    # DEF map reuses 101/0 for its own purpose.
    try:
        with open(technology[0]) as handle:
            text = handle.read()
    except OSError as error:
        raise MaskError("cannot read %s: %s" % (technology[0], error))
    lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if lefdef is None:
        raise MaskError("%s has no DEF layer map" % technology[0])
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", lefdef.group(1)):
        key = (int(layer), int(datatype))
        if key in layers:
            continue
        base, _, suffix = name.partition(".")
        layers[key] = (base, suffix.lower() or "drawing")
    if not layers:
        raise MaskError("no layers found in %s" % kit_dir)
    return layers


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise MaskError("cannot read %s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    top = layout.cell(top_name)
    if top is None:
        raise MaskError("%s has no top cell %s" % (path, top_name))
    return layout, top


def used_layers(layout, top):
    """(layer, datatype) of every layer that holds a shape below the top cell."""
    used = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def texts(layout, top, index):
    """Every text of a layer as placed in the top cell, with its count."""
    found = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        shape = shapes.shape()
        place = shapes.trans() * shape.text_trans
        found[(shape.text_string, place.disp.x, place.disp.y)] += 1
        shapes.next()
    return found


def compare(before, after, keys, tile_um, threads):
    """Merged XOR of every layer, tile by tile, and the texts that differ."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = before[0].dbu
    differences = {}
    for number, key in enumerate(keys):
        sides = []
        for layout, top in (before, after):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                index = layout.layer(key[0], key[1])
            sides.append((layout, top, index))
        processor.input("before%d" % number, sides[0][1].begin_shapes_rec(sides[0][2]))
        processor.input("after%d" % number, sides[1][1].begin_shapes_rec(sides[1][2]))
        differences[key] = [db.Region(), sides]
        processor.output("xor%d" % number, differences[key][0])
        processor.queue("_output(xor%d, before%d ^ after%d)" % (number, number, number))
    processor.execute("mask list")

    results = {}
    dbu = before[0].dbu
    for key, (region, sides) in differences.items():
        region.merge()
        before_texts = texts(*sides[0])
        after_texts = texts(*sides[1])
        text_changes = sum(((before_texts - after_texts) + (after_texts - before_texts)).values())
        if not region.is_empty() or text_changes:
            results[key] = (region.count(), region.area() * dbu * dbu, text_changes)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the released block")
    parser.add_argument("after", help="GDS of the fixed block")
    parser.add_argument("--top", required=True, help="top cell, which must be in both files")
    parser.add_argument("--kit", required=True, help="folder of the kit's KLayout .lyp and .lyt files")
    parser.add_argument("--layer", action="append", default=[], metavar="L/D=NAME",
                        help="a layer that the kit does not number, such as the merge's placement blockages")
    parser.add_argument("--out", required=True, help="list of the changed layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=30.0, help="tile edge in um")
    args = parser.parse_args()
    start = time.time()

    try:
        names = kit_layers(args.kit)
        for entry in args.layer:
            match = re.match(r"^(\d+)/(\d+)=(\S+)$", entry)
            if match is None:
                raise MaskError("cannot read --layer %s, give L/D=NAME" % entry)
            names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), "")
        before = read_gds(args.before, args.top)
        after = read_gds(args.after, args.top)
        if abs(before[0].dbu - after[0].dbu) > 1e-12:
            raise MaskError("database units differ: %g um against %g um" % (before[0].dbu, after[0].dbu))
        before_layers = used_layers(*before)
        after_layers = used_layers(*after)
        keys = sorted(set(before_layers) | set(after_layers))
        unknown = [key for key in keys if key not in names]
        if unknown:
            raise MaskError("layers not in the kit's layer map: %s"
                            % ", ".join("%d/%d" % key for key in unknown))
        results = compare(before, after, keys, args.tile, args.threads)
    except MaskError as error:
        print("FAIL: %s" % error)
        return 1

    # LIST
    lines = ["# layer name purpose class polygons area_um2 texts"]
    base_changed = []
    masks = set()
    for key in sorted(results):
        name, purpose = names[key]
        polygons, area, text_changes = results[key]
        metal = METAL.match(name) is not None
        lines.append("%d/%d %s %s %s %d %.6f %d" % (key[0], key[1], name, purpose or "-",
                                                   "metal" if metal else "base", polygons, area, text_changes))
        if not metal:
            base_changed.append("%d/%d %s" % (key[0], key[1], name))
        elif purpose == "drawing" and polygons:
            masks.add(name)
    lines.append("FIGURE base_layers_changed %d" % len(base_changed))
    lines.append("FIGURE mask_layers_changed %d" % len(masks))
    lines.append("FIGURE layers_changed %d" % len(results))
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print("FAIL: cannot write %s: %s" % (args.out, error))
        return 1
    print("\n".join(lines))
    print("compared %d layers in %.0f s, peak memory %.1f GB"
          % (len(keys), time.time() - start, resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1048576.0))

    if base_changed:
        print("FAIL: base layers changed: %s" % ", ".join(base_changed))
        print("mask list: FAIL, %d base layers changed" % len(base_changed))
        return 1
    print("mask list: PASS, masks to remake: %s" % (" ".join(sorted(masks)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
