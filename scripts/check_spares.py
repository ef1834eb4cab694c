#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SPARE = re.compile(r"^(spare_([ns])\d\d)_(\w+)$")
GROUP = re.compile(r"^spare_([ns])\d\d$")
BANDS = {"n": "north", "s": "south"}
KINDS = ("base", "control", "end", "gap")
BASE_VT = "_ASAP7_75t_L"
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(SDFH|DFF)")
SINGLE_INPUT = re.compile(r"^(BUF|INV|HB|CKINV|CLKBUF)")
SCAN_PINS = ("SI", "SE", "QN")
TIES = ("tie_gates", "tie_flops")
STATUSES = ("PLACED", "FIXED", "COVER")
TURNED = ("E", "W", "FE", "FW")
ORIENTATIONS = ("N", "S", "FN", "FS") + TURNED
SHOWN = 10


class SpareError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise SpareError("missing %s" % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text


# GROUP, MANIFEST, REACH, BANNED LIST, USED LIST, SETTINGS
def read_group(path):
    roles = {}
    for number, text in read_lines(path):
        words = text.split()
        if len(words) != 3 or not words[0].isdigit():
            raise SpareError("%s:%d: cannot read '%s'" % (path, number, text))
        if words[2] in roles:
            raise SpareError("%s:%d: role %s given twice" % (path, number, words[2]))
        roles[words[2]] = words[1]
    for tie in TIES:
        if tie not in roles:
            raise SpareError("%s has no %s" % (path, tie))
    return roles


def read_manifest(path):
    groups = {}
    for number, text in read_lines(path):
        words = text.split()
        match = GROUP.match(words[0]) if len(words) == 5 else None
        if match is None or words[1] not in BANDS.values() or words[2] not in KINDS:
            raise SpareError("%s:%d: cannot read '%s'" % (path, number, text))
        if BANDS[match.group(1)] != words[1]:
            raise SpareError("%s:%d: %s is named for the %s band" % (path, number, words[0], BANDS[match.group(1)]))
        if words[0] in groups:
            raise SpareError("%s:%d: %s listed twice" % (path, number, words[0]))
        try:
            slot = (float(words[3]), float(words[4]))
        except ValueError:
            raise SpareError("%s:%d: cannot read the slot of %s" % (path, number, words[0]))
        groups[words[0]] = (words[1], words[2], slot)
    if not groups:
        raise SpareError("%s lists no group" % path)
    return groups


def read_reach(path):
    reach = None
    for number, text in read_lines(path):
        match = re.match(r"^set\s+spare_reach_um\s+(\d+(?:\.\d*)?)$", text)
        if match is None:
            raise SpareError("%s:%d: cannot read '%s'" % (path, number, text))
        reach = float(match.group(1))
    if reach is None or reach <= 0:
        raise SpareError("%s sets no spare_reach_um" % path)
    return reach


def read_banned(path):
    names = set()
    for number, text in read_lines(path):
        if not re.match(r"^\w+$", text):
            raise SpareError("%s:%d: cannot read the cell name '%s'" % (path, number, text))
        names.add(text)
    if not names:
        raise SpareError("%s lists no cell" % path)
    return names


def read_used(path):
    """Instance and cell of every spare that a fix uses."""
    used = {}
    for number, text in read_lines(path):
        words = text.split()
        if len(words) != 2:
            raise SpareError("%s:%d: cannot read '%s'" % (path, number, text))
        if words[0] in used:
            raise SpareError("%s:%d: %s listed twice" % (path, number, words[0]))
        used[words[0]] = words[1]
    if not used:
        raise SpareError("%s lists no used spare" % path)
    return used


def read_settings(paths):
    settings = {}
    for path in paths:
        for _, text in read_lines(path):
            match = re.match(r"^(?:override\s+)?export\s+(\w+)\s*=\s*(.*)$", text)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    path = " ".join(paths)
    try:
        halo = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
        core = [float(value) for value in settings["CORE_AREA"].split()]
    except KeyError as error:
        raise SpareError("%s sets no %s" % (path, error.args[0]))
    except ValueError:
        raise SpareError("%s: cannot read the halo or the core area" % path)
    if len(core) != 4:
        raise SpareError("%s: CORE_AREA has %d values, not 4" % (path, len(core)))
    return halo, core


# LEF
def read_lefs(paths):
    """Size in microns, CLASS BLOCK and pin directions of every macro."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SpareError("missing %s" % path)
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = cells.setdefault(words[1], {"size": None, "block": False, "pins": {}})
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    macro["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    macro["pins"][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = None
    if not cells:
        raise SpareError("no cell in the LEF files")
    return cells


# DEF
class Design:
    def __init__(self):
        self.units = None
        self.components = {}
        self.nets = {}
        self.net_of = {}


def section(text, name, path):
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if match is None:
        raise SpareError("%s has no %s section" % (path, name))
    return int(match.group(1)), match.group(2)


def component(path, words):
    """Name, master, status, origin (DEF units) and orientation of one component."""
    if len(words) < 3 or words[0] != "-":
        raise SpareError("%s: cannot read the component '%s'" % (path, " ".join(words[:4])))
    name, master = words[1], words[2]
    placement = ("UNPLACED", None, None)
    for index, word in enumerate(words):
        if word != "+" or index + 1 >= len(words) or words[index + 1] not in STATUSES:
            continue
        shape = words[index + 2:index + 7]
        if len(shape) < 5 or shape[0] != "(" or shape[3] != ")" or shape[4] not in ORIENTATIONS:
            raise SpareError("%s: cannot read the placement of %s" % (path, name))
        try:
            placement = (words[index + 1], (int(shape[1]), int(shape[2])), shape[4])
        except ValueError:
            raise SpareError("%s: cannot read the origin of %s" % (path, name))
    return name, master, placement


def connections(path, entry):
    """Net name and its (instance, pin) pairs; a port is ('PIN', name). Routing after the first '+' is skipped."""
    words = re.split(r"\s\+\s", entry, 1)[0].split()
    if len(words) < 2 or words[0] != "-":
        raise SpareError("%s: cannot read the net '%s'" % (path, " ".join(words[:4])))
    pairs = []
    index = 2
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise SpareError("%s: cannot read the connections of net %s" % (path, words[1]))
        pairs.append((words[index + 1], words[index + 2]))
        index += 4
    return words[1], pairs


def read_def(path):
    if not os.path.isfile(path):
        raise SpareError("missing %s" % path)
    with open(path) as handle:
        text = handle.read()
    design = Design()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None or int(units.group(1)) == 0:
        raise SpareError("%s has no distance units" % path)
    design.units = int(units.group(1))

    declared, body = section(text, "COMPONENTS", path)
    for entry in body.split(";"):
        words = entry.split()
        if words:
            name, master, placement = component(path, words)
            design.components[name] = (master,) + placement
    if len(design.components) != declared:
        raise SpareError("%s declares %d components and lists %d" % (path, declared, len(design.components)))

    declared, body = section(text, "NETS", path)
    for entry in body.split(";"):
        if not entry.strip():
            continue
        name, pairs = connections(path, entry)
        design.nets[name] = pairs
        for instance, pin in pairs:
            if instance in ("PIN", "*"):
                continue
            if instance not in design.components:
                raise SpareError("%s: net %s names the missing component %s" % (path, name, instance))
            design.net_of[(instance, pin)] = name
    if len(design.nets) != declared:
        raise SpareError("%s declares %d nets and lists %d" % (path, declared, len(design.nets)))
    return design


# GEOMETRY
def box(design, cells, name):
    """Placed box of a component in DEF units."""
    master, _, origin, orientation = design.components[name]
    if master not in cells or cells[master]["size"] is None:
        raise SpareError("no LEF size of %s (%s)" % (master, name))
    width, height = (round(size * design.units) for size in cells[master]["size"])
    if orientation in TURNED:
        width, height = height, width
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def grown(shape, margin):
    return (shape[0] - margin[0], shape[1] - margin[1], shape[2] + margin[0], shape[3] + margin[1])


def centre(shape):
    return ((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2)


class Report:
    def __init__(self):
        self.faults = collections.OrderedDict()

    def fail(self, item, text):
        self.faults.setdefault(item, []).append(text)

    def show(self):
        for item, texts in self.faults.items():
            for text in texts[:SHOWN]:
                print("FAIL: %s: %s" % (item, text))
            if len(texts) > SHOWN:
                print("FAIL: %s: %d more" % (item, len(texts) - SHOWN))


# 1 COUNT
def check_count(design, roles, manifest, report):
    mix = collections.Counter(roles.values())
    members = collections.defaultdict(dict)
    for name, (master, *_) in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match is None:
            report.fail("count", "%s is not named spare_<n|s><two digits>_<role>" % name)
        elif match.group(1) not in manifest:
            report.fail("count", "%s belongs to no group of the manifest" % name)
        elif match.group(3) not in roles:
            report.fail("count", "%s has no role of the group" % name)
        else:
            members[match.group(1)][match.group(3)] = name

    complete = []
    for group in manifest:
        missing = [role for role in roles if role not in members[group]]
        if len(missing) == len(roles):
            report.fail("count", "group %s has none of its %d cells" % (group, len(roles)))
        elif missing:
            report.fail("count", "group %s lacks %d of its %d cells (%s)" % (
                group, len(missing), len(roles), " ".join(missing)))
        wrong = 0
        for role, name in sorted(members[group].items()):
            if design.components[name][0] != roles[role]:
                report.fail("count", "%s is %s, not %s" % (name, design.components[name][0], roles[role]))
                wrong += 1
        if not missing and not wrong:
            complete.append(group)

    found = collections.Counter(design.components[name][0] for group in members.values() for name in group.values())
    for cell in sorted(set(mix) | set(found)):
        if found[cell] != len(manifest) * mix[cell]:
            report.fail("count", "%s: %d spares, %d expected" % (cell, found[cell], len(manifest) * mix[cell]))
    return members, complete


# 2 TIED INPUTS
def driver_pins(design, cells, net):
    return [(instance, pin) for instance, pin in design.nets[net]
            if instance == "PIN" or (instance in design.components
                                     and cells[design.components[instance][0]]["pins"].get(pin) == "OUTPUT")]


def drivers(design, cells, net):
    return ["port %s" % pin if instance == "PIN" else "%s/%s" % (instance, pin)
            for instance, pin in driver_pins(design, cells, net)]


def design_drivers(design, cells, net):
    """Drivers of the net other than tie cells."""
    return ["port %s" % pin if instance == "PIN" else "%s/%s" % (instance, pin)
            for instance, pin in driver_pins(design, cells, net)
            if instance == "PIN" or not design.components[instance][0].startswith("TIE")]


def pins_of(cells, master, direction):
    return sorted(pin for pin, kind in cells[master]["pins"].items() if kind == direction)


def check_inputs(design, cells, roles, members, used, report):
    for group, names in sorted(members.items()):
        for role, name in sorted(names.items()):
            if name in used:
                continue
            master = design.components[name][0]
            tie = "tie_flops" if REGISTER.match(roles[role]) else "tie_gates"
            expected = ["%s_%s/%s" % (group, tie, pin) for pin in pins_of(cells, roles[tie], "OUTPUT")]
            for pin in pins_of(cells, master, "INPUT"):
                net = design.net_of.get((name, pin))
                if net is None:
                    report.fail("inputs", "%s/%s floats" % (name, pin))
                    continue
                found = drivers(design, cells, net)
                if found != expected:
                    report.fail("inputs", "%s/%s is on %s, driven by %s, not by %s" % (
                        name, pin, net, " ".join(found) or "nothing", " ".join(expected)))


# 3 OPEN OUTPUTS
def check_outputs(design, cells, members, used, report):
    spares = {name: group for group, names in members.items() for name in names.values()}
    for net, pairs in sorted(design.nets.items()):
        touched = [(instance, pin) for instance, pin in pairs if instance in spares and instance not in used]
        if not touched:
            continue
        others = [(instance, pin) for instance, pin in pairs if instance == "PIN" or instance not in spares]
        shared = [instance for instance, _ in pairs if instance in used and SPARE.match(instance).group(3) in TIES]
        if others and not shared:
            report.fail("outputs", "net %s joins %s/%s to %s" % (net, touched[0][0], touched[0][1], " ".join(
                "port %s" % pin if instance == "PIN" else instance for instance, pin in others[:3])))
        for instance, pin in others if shared else []:
            if instance == "PIN" or cells[design.components[instance][0]]["pins"].get(pin) != "INPUT":
                report.fail("outputs", "tie net %s of %s reaches %s/%s, which is no input" % (net, shared[0], instance, pin))
        for instance, pin in touched:
            if cells[design.components[instance][0]]["pins"].get(pin) != "OUTPUT":
                continue
            role = SPARE.match(instance).group(3)
            loads = [pair for pair in pairs if pair != (instance, pin)]
            if role not in TIES:
                if loads:
                    report.fail("outputs", "%s/%s drives %s on %s" % (
                        instance, pin, " ".join("%s/%s" % load for load in loads[:3]), net))
                continue
            for other, other_pin in loads:
                own = other in design.components and spares.get(other) == spares[instance]
                if not own or cells[design.components[other][0]]["pins"].get(other_pin) != "INPUT":
                    report.fail("outputs", "tie net %s reaches %s/%s outside its group's inputs" % (net, other, other_pin))


# 3A USED SPARES
def check_used(design, cells, roles, members, used, report):
    """The fix's list against the spares: each listed spare really used, and no other one wired."""
    spares = {name: (group, role) for group, names in members.items() for role, name in names.items()}
    for name, cell in sorted(used.items()):
        if name not in spares:
            where = "a design cell" if name in design.components else "not in the design"
            report.fail("used", "%s is listed as used, but is no spare of the groups (%s)" % (name, where))
            continue
        master = design.components[name][0]
        if cell != master:
            report.fail("used", "%s is listed as %s, but is %s" % (name, cell, master))
        inputs = pins_of(cells, master, "INPUT")
        wired = []
        for pin in inputs:
            net = design.net_of.get((name, pin))
            if net is None:
                report.fail("used", "%s/%s floats" % (name, pin))
            elif design_drivers(design, cells, net):
                wired.append(pin)
            elif driver_pins(design, cells, net):
                print("INFO: used: %s/%s stays on the tie net %s" % (name, pin, net))
            else:
                report.fail("used", "%s/%s is on %s, which nothing drives" % (name, pin, net))
        if inputs and not wired:
            report.fail("used", "%s is listed as used, but no input has left its tie net" % name)
        for pin in pins_of(cells, master, "OUTPUT"):
            net = design.net_of.get((name, pin))
            if net is None or len(design.nets[net]) < 2:
                report.fail("used", "%s/%s drives nothing" % (name, pin))

    for name, (group, role) in sorted(spares.items()):
        if name in used:
            continue
        master = design.components[name][0]
        wiring = []
        for pin in pins_of(cells, master, "INPUT"):
            net = design.net_of.get((name, pin))
            if net is not None and design_drivers(design, cells, net):
                wiring.append("%s on %s, driven by %s" % (pin, net, " ".join(design_drivers(design, cells, net))))
        for pin in pins_of(cells, master, "OUTPUT"):
            net = design.net_of.get((name, pin))
            if net is None:
                continue
            loads = [(instance, other) for instance, other in design.nets[net] if (instance, other) != (name, pin)]
            if role in TIES:
                loads = [(instance, other) for instance, other in loads if spares.get(instance, (None,))[0] != group]
            if loads:
                wiring.append("%s drives %s" % (pin, " ".join(
                    "port %s" % other if instance == "PIN" else "%s/%s" % (instance, other) for instance, other in loads[:3])))
        if wiring:
            report.fail("unlisted", "%s is wired into the design, but not listed as used (%s)" % (name, "; ".join(wiring)))


# 4 SCAN CHAINS
def chain_nets(design, cells, spares):
    """Nets of the chains and of scan_en: those with a scan pin of a design flop or a scan port,
    and those behind them through buffers and inverters."""
    pending = []
    for net, pairs in design.nets.items():
        for instance, pin in pairs:
            if instance == "PIN":
                if pin.startswith("scan_"):
                    pending.append(net)
            elif (instance in design.components and instance not in spares and pin in ("SI", "SE")
                  and design.components[instance][0].startswith("SDF")):
                pending.append(net)
    found = set()
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in design.nets[net]:
            if instance not in design.components or instance in spares:
                continue
            master = design.components[instance][0]
            if SINGLE_INPUT.match(master) and cells.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                for source in pins_of(cells, master, "INPUT"):
                    if (instance, source) in design.net_of:
                        pending.append(design.net_of[(instance, source)])
    return found


def check_scan(design, cells, roles, members, used, report):
    spares = {name for names in members.values() for name in names.values()}
    chains = chain_nets(design, cells, spares - set(used))
    if not chains:
        report.fail("scan", "no scan chain found in the design")
    for names in members.values():
        for role, name in sorted(names.items()):
            if not REGISTER.match(roles[role]) or name in used:
                continue
            for pin in SCAN_PINS:
                net = design.net_of.get((name, pin))
                if net in chains:
                    report.fail("scan", "%s/%s is on the chain net %s" % (name, pin, net))


# 5 CELLS
def check_cells(design, members, banned, report):
    for names in members.values():
        for name in sorted(names.values()):
            master = design.components[name][0]
            if master in banned:
                report.fail("cells", "%s is %s, which the kit update bans" % (name, master))
            if not master.endswith(BASE_VT):
                report.fail("cells", "%s is %s, not of the base Vt" % (name, master))


# 6 BANDS
def macro_rows(design, cells):
    """The macro row (the macros that share the most common y origin) and the other macros."""
    macros = [name for name, (master, status, *_) in design.components.items()
              if cells.get(master, {}).get("block") and status != "UNPLACED"]
    by_height = collections.defaultdict(list)
    for name in macros:
        by_height[design.components[name][2][1]].append(name)
    sizes = sorted((len(names) for names in by_height.values()), reverse=True)
    if not sizes or sizes[0] < 2 or (len(sizes) > 1 and sizes[0] == sizes[1]):
        raise SpareError("cannot tell the macro row among %d macros" % len(macros))
    row = max(by_height.values(), key=len)
    return row, [name for name in macros if name not in row]


def check_bands(design, cells, manifest, members, halo, core, report):
    units = design.units
    margin = tuple(round(value * units) for value in halo)
    core_box = tuple(round(value * units) for value in core)
    row, others = macro_rows(design, cells)
    row_boxes = [box(design, cells, name) for name in row]
    row_box = (min(shape[0] for shape in row_boxes), min(shape[1] for shape in row_boxes),
               max(shape[2] for shape in row_boxes), max(shape[3] for shape in row_boxes))
    centre_line = (row_box[1] + row_box[3]) / 2
    keep_outs = [(name, grown(box(design, cells, name), margin)) for name in row]
    fifos = [(name, grown(box(design, cells, name), margin)) for name in others]

    group_boxes = {}
    for group, names in sorted(members.items()):
        for name in sorted(names.values()):
            master, status, origin, _ = design.components[name]
            if origin is None:
                report.fail("bands", "%s is not placed" % name)
                continue
            if status != "FIXED":
                report.fail("bands", "%s is %s, not FIXED" % (name, status))
            shape = box(design, cells, name)
            if group in group_boxes:
                old = group_boxes[group]
                group_boxes[group] = (min(old[0], shape[0]), min(old[1], shape[1]),
                                      max(old[2], shape[2]), max(old[3], shape[3]))
            else:
                group_boxes[group] = shape
            if not (core_box[0] <= shape[0] and core_box[1] <= shape[1]
                    and shape[2] <= core_box[2] and shape[3] <= core_box[3]):
                report.fail("bands", "%s lies outside the core" % name)
            band = "north" if centre(shape)[1] > centre_line else "south"
            if band != manifest[group][0]:
                report.fail("bands", "%s lies in the %s band, its group in the %s" % (name, band, manifest[group][0]))
            hits = [macro for macro, keep_out in keep_outs if overlaps(shape, keep_out)]
            over = [macro for macro, keep_out in fifos if overlaps(shape, keep_out)]
            if hits:
                report.fail("bands", "%s lies in the halo of %s" % (name, hits[0]))
            elif overlaps(shape, grown(row_box, margin)):
                report.fail("bands", "%s lies in a channel of the macro row" % name)
            if over:
                report.fail("bands", "%s lies over the FIFO macro %s or its halo" % (name, over[0]))
    return group_boxes


# 7 REACH
def check_reach(design, cells, spares, complete, group_boxes, reach, margin, report, spent=None):
    """Two complete groups within the reach, less the margin, of every register. With the groups
    that a fix spent, the registers that it leaves with fewer than two are reported, not failed."""
    units = design.units
    centres = [(group, centre(group_boxes[group])) for group in complete if group in group_boxes]
    if len(centres) < 2:
        report.fail("reach", "%d complete groups placed, and every register needs two" % len(centres))
        return
    registers = 0
    worst = {1: (0.0, None, None), 2: (0.0, None, None)}
    short = []
    after = 0.0
    for name, (master, status, origin, _) in design.components.items():
        if name in spares or not REGISTER.match(master):
            continue
        if origin is None:
            report.fail("reach", "register %s is not placed" % name)
            continue
        registers += 1
        x, y = centre(box(design, cells, name))
        distances = sorted((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres)
        for rank in (1, 2):
            distance = distances[rank - 1][0] / units
            if distance > worst[rank][0]:
                worst[rank] = (distance, name, distances[rank - 1][1])
        if spent:
            left = [(distance / units, group) for distance, group in distances if group not in spent][:2]
            if len(left) < 2 or left[1][0] > reach:
                short.append((left, name))
            after = max(after, left[1][0] if len(left) > 1 else float("inf"))
    if registers == 0:
        raise SpareError("no register found in the design")
    print("%d registers, %d groups complete before the fix" % (registers, len(centres)) if spent
          else "%d registers, %d complete groups" % (registers, len(centres)))
    limit = reach - margin
    for rank, label in ((1, "nearest"), (2, "second")):
        distance, name, group = worst[rank]
        print("FIGURE spare_%s_max_um %.2f" % (label, distance))
        if distance > limit:
            report.fail("reach", "register %s has its %s group %s at %.2f um, beyond %.1f um (reach %.1f um less %.1f um)" % (
                name, "nearest" if rank == 1 else "second-nearest", group, distance, limit, reach, margin))
    print("FIGURE spare_reach_left_um %.2f (reach %.1f um less the farthest second group, at least %.1f um)" % (
        reach - worst[2][0], reach, margin))

    if spent:
        print("FIGURE spare_second_max_after_fix_um %.2f" % after)
        print("FIGURE spare_short_registers %d (registers with fewer than two complete groups within %.1f um "
              "once %s is spent)" % (len(short), reach, " ".join(sorted(spent))))
        short.sort(key=lambda entry: -entry[0][1][0] if len(entry[0]) > 1 else -float("inf"))
        for left, name in short[:SHOWN // 2]:
            print("INFO: reach: %s has %s" % (name, ", ".join("%s at %.2f um" % (group, distance)
                                                             for distance, group in left) or "no complete group"))
        if len(short) > SHOWN // 2:
            print("INFO: reach: %d more" % (len(short) - SHOWN // 2))


# 8 FROZEN PLACEMENT
def microns(origin, units):
    if origin is None:
        return "no origin"
    return "(%.3f, %.3f)" % (origin[0] / units, origin[1] / units)


def check_frozen(design, frozen, report):
    kept = {name: value for name, value in frozen.components.items() if name.startswith("spare_")}
    now = {name: value for name, value in design.components.items() if name.startswith("spare_")}
    if not kept:
        report.fail("frozen", "the frozen design holds no spare")
    for name in sorted(kept):
        if name not in now:
            report.fail("frozen", "%s was removed" % name)
            continue
        master, _, origin, orientation = kept[name]
        new_master, _, new_origin, new_orientation = now[name]
        if new_master != master:
            report.fail("frozen", "%s is %s, was %s" % (name, new_master, master))
        if new_origin != origin or new_orientation != orientation:
            report.fail("frozen", "%s moved to %s %s from %s %s" % (
                name, microns(new_origin, design.units), new_orientation, microns(origin, frozen.units), orientation))
    for name in sorted(set(now) - set(kept)):
        report.fail("frozen", "%s was added" % name)


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a placed or routed DEF.")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--group", default="flow/spare_group.txt", help="cells and roles of one group")
    parser.add_argument("--manifest", required=True, help="groups placed by the flow")
    parser.add_argument("--reach", required=True, help="Tcl file that sets spare_reach_um")
    parser.add_argument("--banned", required=True, help="the kit update's banned cells")
    parser.add_argument("--config", nargs="+", default=["flow/config.mk"],
                        help="flow settings with the halo and core area, later files over earlier ones")
    parser.add_argument("--frozen", help="DEF whose spares must be kept as they are")
    parser.add_argument("--used", help="spares that a metal-only fix uses, one '<instance> <cell>' a line")
    parser.add_argument("--groups", type=int, help="number of groups that the manifest must hold")
    parser.add_argument("--margin", type=float, default=0.0, help="distance (um) that the reach keeps in hand")
    arguments = parser.parse_args()

    report = Report()
    try:
        roles = read_group(arguments.group)
        manifest = read_manifest(arguments.manifest)
        reach = read_reach(arguments.reach)
        banned = read_banned(arguments.banned)
        used = read_used(arguments.used) if arguments.used else {}
        if used and not arguments.frozen:
            raise SpareError("a used list needs the DEF before the fix as --frozen")
        halo, core = read_settings(arguments.config)
        cells = read_lefs(arguments.lef)
        for cell in roles.values():
            if cell not in cells:
                raise SpareError("no LEF view of %s" % cell)
        design = read_def(arguments.design)
        frozen = read_def(arguments.frozen) if arguments.frozen else None
        missing = sorted({master for master, *_ in design.components.values() if master not in cells})
        if missing:
            raise SpareError("no LEF view of %s" % " ".join(missing[:5]))

        if arguments.margin < 0:
            raise SpareError("the margin must not be negative")
        if arguments.groups is not None and len(manifest) != arguments.groups:
            report.fail("count", "the manifest holds %d groups, and the configuration %d" % (
                len(manifest), arguments.groups))
        members, complete = check_count(design, roles, manifest, report)
        spares = {name for names in members.values() for name in names.values()}
        spent = {SPARE.match(name).group(1) for name in used if name in spares}

        # The share is taken of the placed standard cells with the spares, and
        # the count is printed because it grows from placement to the ECO.
        found = sum(1 for name in design.components if name.startswith("spare_"))
        placed = sum(1 for name, (master, status, *_) in design.components.items()
                     if not name.startswith("spare_") and status != "UNPLACED"
                     and not cells[master]["block"] and not PHYSICAL.match(master))
        print("FIGURE spare_groups %d" % len([group for group in complete if group not in spent]))
        print("FIGURE spare_cells %d" % found)
        print("FIGURE placed_cells %d" % placed)
        print("FIGURE spare_share_pct %.2f (%d of %s placed standard cells with the spares, "
              "without macros, fill, tap and decap cells)" % (
                  100.0 * found / (found + placed) if found + placed else 0.0, found, format(found + placed, ",")))
        if used:
            print("FIGURE spare_used_cells %d" % len(used))
            print("FIGURE spare_spent_groups %d (%s)" % (len(spent), " ".join(sorted(spent)) or "none"))

        check_inputs(design, cells, roles, members, used, report)
        check_outputs(design, cells, members, used, report)
        if used:
            check_used(design, cells, roles, members, used, report)
        check_scan(design, cells, roles, members, used, report)
        check_cells(design, members, banned, report)
        group_boxes = check_bands(design, cells, manifest, members, halo, core, report)
        check_reach(design, cells, spares - set(used), complete, group_boxes, reach, arguments.margin, report,
                    spent if used else None)
        if frozen is not None:
            check_frozen(design, frozen, report)
    except (SpareError, OSError) as error:
        report.show()
        print("FAIL: %s" % error)
        print("spare cell check: FAIL")
        return 1

    report.show()
    if report.faults:
        print("spare cell check: FAIL in %s" % ", ".join(report.faults))
        return 1
    if used:
        print("spare cell check: PASS, %d used spares, %d of %d groups complete, reach %.1f um" % (
            len(used), len(complete) - len(spent), len(complete), reach))
    else:
        print("spare cell check: PASS, %d groups, reach %.1f um with %.1f um in hand" % (
            len(complete), reach, arguments.margin))
    return 0


if __name__ == "__main__":
    sys.exit(main())
