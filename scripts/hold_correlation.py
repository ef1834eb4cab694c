#!/usr/bin/env python3
"""The flow's hold estimate against sign-off's, endpoint by endpoint."""
import argparse
import re
import statistics
import sys

END_LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
CLASSES = ["in_data port registers", "scan SI", "register D", "macro pins", "output ports", "other"]


class CorrelationError(Exception):
    pass


def read_estimate(path):
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            text = line.strip()
            if not text or set(text) == {"-"} or text.startswith(("Required", "Endpoint")) or \
                    line.startswith(("min_delay/hold group", "max_delay/setup group")):
                continue
            match = END_LINE.match(line)
            if not match:
                raise CorrelationError(f"{path}:{number}: unparsed line: {line}")
            name = match.group(1).replace("\\", "")
            value = float(match.group(4))
            slack[name] = min(value, slack.get(name, value))
    if not slack:
        raise CorrelationError(f"{path}: no endpoints")
    return slack


def read_signoff(path):
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[1] != "min" or \
                    fields[2] not in ("hold", "output hold"):
                continue
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                raise CorrelationError(f"{path}:{number}: unparsed slack: {line.strip()}")
            name = fields[5].replace("\\", "")
            slack[name] = min(value, slack.get(name, value))
    if not slack:
        raise CorrelationError(f"{path}: no hold slack rows")
    return slack


def endpoint_class(name):
    if "/" not in name:
        return "output ports"
    if re.search(r"in_data_q\[\d+\]\$_DFF_P_/D$", name):
        return "in_data port registers"
    if name.endswith("/SI"):
        return "scan SI"
    if name.endswith("/D"):
        return "register D"
    if "u_macro/" in name:
        return "macro pins"
    return "other"


def block(title, rows):
    lines = [title, "", "=" * 24 + " " + "=" * 7 + " " + "=" * 8 + " " + "=" * 8 + " " + "=" * 8]
    lines.append(f"{'Class':<24} {'Count':>7} {'Mean':>8} {'Least':>8} {'Most':>8}")
    lines.append(lines[2])
    for name in CLASSES:
        values = rows.get(name, [])
        if not values:
            continue
        lines.append(f"{name:<24} {len(values):>7} {statistics.mean(values):>+8.2f} {min(values):>+8.2f} "
                     f"{max(values):>+8.2f}")
    lines.append(lines[2])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--name", action="append", required=True)
    parser.add_argument("--binding", type=float, action="append")
    parser.add_argument("estimates", nargs="+")
    args = parser.parse_intermixed_args()
    if len(args.name) != len(args.estimates):
        parser.error("give one --name for each estimate")
    bounds = args.binding or [10.0, 20.0]
    try:
        signoff = read_signoff(args.signoff)
        for name, path in zip(args.name, args.estimates):
            estimate = read_estimate(path)
            missing = sorted(set(estimate) ^ set(signoff))
            if missing:
                raise CorrelationError(f"{path}: {len(missing)} endpoints in one file only, such as {missing[0]}")
            every = {}
            binding = {bound: {} for bound in bounds}
            for pin, value in estimate.items():
                difference = value - signoff[pin]
                every.setdefault(endpoint_class(pin), []).append(difference)
                for bound in bounds:
                    if value < bound:
                        binding[bound].setdefault(endpoint_class(pin), []).append(difference)
            print(block(f"{name}: estimate less sign-off, every endpoint (ps)", every))
            print()
            for bound in bounds:
                print(block(f"{name}: estimate less sign-off, endpoints under {bound:g} ps (ps)", binding[bound]))
                print()
    except (OSError, CorrelationError) as error:
        print(f"hold correlation: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
