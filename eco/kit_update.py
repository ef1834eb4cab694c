#!/usr/bin/env python3
import argparse
import glob
import gzip
import itertools
import os
import re
import sys

# KIT UPDATE
# Cells below this drive are banned among inverters and buffers; every adder is.
LEAST_DRIVE = 2.0
VTS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# Unit capacitance factor by metal layer.
CAP_FACTOR = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", re.M)
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"\s*;", re.M)
DRIVE = re.compile(r"x(\d*)(?:p(\d+))?[a-z]*$")


class KitError(Exception):
    pass


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position
    raise KitError("unbalanced braces after offset %d" % start)


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in CELL.finditer(text):
        body = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
        pins = {}
        for pin in PIN.finditer(body):
            pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
            direction = DIRECTION.search(pin_body)
            function = FUNCTION.search(pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[match.group(1)] = pins
    if not cells:
        raise KitError("%s holds no cell" % path)
    return cells


def evaluate(function, values):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", expression)
    if re.search(r"[^\w\s()~&|^]", expression):
        raise KitError("cannot read the function '%s'" % function)
    return eval(expression, {"__builtins__": {}}, dict(values)) & 1


def truth_table(function, inputs):
    return tuple(evaluate(function, zip(inputs, bits))
                 for bits in itertools.product((0, 1), repeat=len(inputs)))


def classify(pins):
    inputs = sorted(name for name, (direction, _) in pins.items() if direction == "input")
    outputs = [(name, function) for name, (direction, function) in pins.items()
               if direction == "output"]
    if not outputs or any(function is None for _, function in outputs):
        return None
    # Registers and latches name their internal state in the function.
    if any(set(re.findall(r"[A-Za-z_]\w*", function)) - set(inputs) for _, function in outputs):
        return None
    tables = [truth_table(function, inputs) for _, function in outputs]
    if len(inputs) == 1 and len(outputs) == 1:
        return {(1, 0): "inverter", (0, 1): "buffer"}.get(tables[0])
    if len(outputs) == 2 and len(inputs) in (2, 3):
        combinations = list(itertools.product((0, 1), repeat=len(inputs)))
        parity = tuple(sum(bits) & 1 for bits in combinations)
        carry = tuple(int(sum(bits) >= 2) for bits in combinations)
        forms = {parity, tuple(1 - bit for bit in parity), carry, tuple(1 - bit for bit in carry)}
        if set(tables) <= forms and len(set(tables)) == 2:
            return "full_adder" if len(inputs) == 3 else "half_adder"
    return None


def drive(name):
    base = name.split("_ASAP7")[0]
    match = DRIVE.search(base)
    if match is None:
        return None
    whole = int(match.group(1) or 0)
    fraction = float("0." + match.group(2)) if match.group(2) else 0.0
    return whole + fraction


def derive_cells(lib_dir, corner):
    kinds = {}
    for vt, suffix in VTS.items():
        paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_%s_%s_nldm_*.lib*" % (vt, corner))))
        if not paths:
            raise KitError("no %s Liberty at %s in %s" % (vt, corner, lib_dir))
        for path in paths:
            for name, pins in read_cells(path).items():
                if not name.endswith("_ASAP7_75t_" + suffix):
                    raise KitError("%s in %s is not a %s cell" % (name, path, vt))
                kind = classify(pins)
                if kind:
                    kinds[name] = (kind, suffix, drive(name), sorted(pins))
    return kinds


def banned_and_swaps(kinds):
    banned = {}
    for name, (kind, suffix, strength, pins) in kinds.items():
        if kind in ("full_adder", "half_adder"):
            banned[name] = kind
        elif strength is None:
            raise KitError("cannot read the drive of %s" % name)
        elif strength < LEAST_DRIVE:
            banned[name] = kind
    if not any(kind == "inverter" for kind in banned.values()):
        raise KitError("no inverter is banned: the Liberty files were not read as expected")

    swaps = {}
    for name, kind in sorted(banned.items()):
        _, suffix, _, pins = kinds[name]
        allowed = [(strength, other) for other, (other_kind, other_suffix, strength, other_pins) in kinds.items()
                   if other not in banned and other_kind == kind and other_suffix == suffix
                   and other_pins == pins]
        swaps[name] = min(allowed)[1] if allowed else None
    return banned, swaps


def scale_rules(source, target):
    metal = None
    table = None
    scaled = 0
    out = []
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["Metal"] and len(words) >= 3:
                metal = int(words[1])
                table = words[2]
            elif words[:1] == ["END"]:
                pass
            elif (table in ("OVER", "UNDER", "DIAGUNDER") and metal in CAP_FACTOR
                  and len(words) == 4 and re.match(r"^[0-9.eE+-]+$", words[0])):
                factor = CAP_FACTOR[metal]
                coupling = float(words[1]) * factor
                fringe = float(words[2]) * factor
                line = "%s %.6g %.6g %s\n" % (words[0], coupling, fringe, words[3])
                scaled += 1
            out.append(line)
    if scaled == 0:
        raise KitError("%s: no capacitance table was found" % source)
    with open(target, "w") as handle:
        handle.writelines(out)
    return scaled


def scale_layer_rc(source, target):
    out = []
    scaled = 0
    with open(source) as handle:
        for line in handle:
            match = re.match(r"^(set_layer_rc\s+-layer\s+M(\d+)\s+.*-capacitance\s+)(\S+)(.*)$", line)
            wire = re.match(r"^(set_wire_rc\s+.*-capacitance\s+)(\S+)(.*)$", line)
            if match and int(match.group(2)) in CAP_FACTOR:
                value = float(match.group(3)) * CAP_FACTOR[int(match.group(2))]
                line = "%s%.6g%s\n" % (match.group(1), value, match.group(4))
                scaled += 1
            elif wire:
                # One value for all layers: take the larger factor.
                value = float(wire.group(2)) * max(CAP_FACTOR.values())
                line = "%s%.6g%s\n" % (wire.group(1), value, wire.group(3))
                scaled += 1
            out.append(line)
    if scaled < len(CAP_FACTOR):
        raise KitError("%s: only %d capacitance values were found" % (source, scaled))
    with open(target, "w") as handle:
        handle.writelines(out)
    return scaled


def main():
    parser = argparse.ArgumentParser(description="Banned cells and scaled wire capacitance of the kit update.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if os.path.realpath(arguments.out) == os.path.realpath(arguments.platform):
            raise KitError("the output folder must not be the platform's own")
        os.makedirs(arguments.out, exist_ok=True)
        kinds = derive_cells(os.path.join(arguments.platform, "lib", "NLDM"), arguments.corner)
        banned, swaps = banned_and_swaps(kinds)

        with open(os.path.join(arguments.out, "banned_cells.txt"), "w") as handle:
            for name in sorted(banned):
                handle.write(name + "\n")
        with open(os.path.join(arguments.out, "swaps.tcl"), "w") as handle:
            handle.write("array set eco_swap {\n")
            for name in sorted(swaps):
                handle.write("  %s %s\n" % (name, swaps[name] or "{}"))
            handle.write("}\n")

        rules = scale_rules(os.path.join(arguments.platform, "rcx_patterns.rules"),
                            os.path.join(arguments.out, "rcx_patterns.rules"))
        layers = scale_layer_rc(os.path.join(arguments.platform, "setRC.tcl"),
                                os.path.join(arguments.out, "setRC.tcl"))
    except (KitError, OSError) as error:
        print("FAIL %s" % error)
        return 1

    for name in sorted(banned):
        print("banned %-26s %-10s -> %s" % (name, banned[name], swaps[name] or "no allowed cell"))
    print("%d banned cells; %d rule rows and %d layer values scaled" % (len(banned), rules, layers))
    return 0


if __name__ == "__main__":
    sys.exit(main())
