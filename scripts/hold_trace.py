#!/usr/bin/env python3
"""Table of hold buffers by the endpoint that each protects."""
import argparse
import collections
import csv
import re
import statistics
import sys

CLASSES = ["scan", "register", "port", "sram", "other"]
END_LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


class TraceError(Exception):
    pass


def read_tsv(path, columns):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise TraceError(f"{path}: no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise TraceError(f"{path}: missing columns {missing}")
    return rows


def read_ends(path):
    """Hold slack by endpoint from report_checks -format end (ps)."""
    slack = {}
    groups = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or set(line.strip()) == {"-"}:
                continue
            if line.startswith("min_delay/hold group"):
                groups += 1
                continue
            if line.lstrip().startswith(("Required", "Endpoint")):
                continue
            match = END_LINE.match(line)
            if not match:
                raise TraceError(f"{path}:{number}: unparsed line: {line}")
            name = match.group(1).replace("\\", "")
            value = float(match.group(4))
            slack[name] = min(value, slack.get(name, value))
    if groups == 0 or not slack:
        raise TraceError(f"{path}: no hold group")
    return slack


def trace(folder):
    buffers = read_tsv(f"{folder}/buffers.tsv", ["buffer", "master", "endpoint", "class"])
    hops = read_tsv(f"{folder}/hops.tsv", ["capture", "launch", "kind", "holds", "launch_arrival",
                                           "capture_arrival", "launch_leaf", "capture_leaf"])
    before = read_ends(f"{folder}/ends_before.txt")
    after = read_ends(f"{folder}/ends_after.txt")

    classes = collections.defaultdict(set)
    endpoints = collections.defaultdict(set)
    for row in buffers:
        if row["class"] not in CLASSES:
            raise TraceError(f"{folder}/buffers.tsv: unknown class {row['class']}")
        classes[row["buffer"]].add(row["class"])
        if row["endpoint"] != "-":
            endpoints[row["class"]].add(row["endpoint"].replace("\\", ""))
    count = collections.Counter()
    for names in classes.values():
        count[next(iter(names)) if len(names) == 1 else "other"] += 1

    chained = [hop for hop in hops if hop["kind"] in ("flop", "port")]
    flop_hops = [hop for hop in hops if hop["kind"] == "flop"]
    buffered = [hop for hop in flop_hops if int(hop["holds"]) > 0]
    same_leaf = [hop for hop in flop_hops if hop["launch_leaf"] == hop["capture_leaf"]]

    def skew(hop):
        return float(hop["capture_arrival"]) - float(hop["launch_arrival"])

    within = []
    between = []
    for hop in flop_hops:
        pin = hop["capture"].replace("\\", "") + "/SI"
        if pin not in before:
            raise TraceError(f"{folder}/ends_before.txt: no slack for the scan hop into {pin}")
        (within if hop["launch_leaf"] == hop["capture_leaf"] else between).append(before[pin])

    result = {
        "buffers": len(classes),
        "classes": count,
        "scan_flops": len(chained),
        "per_scan_flop": len(classes) / len(chained) if chained else float("nan"),
        "hops": len(flop_hops),
        "same_leaf": len(same_leaf),
        "buffered_hops": len(buffered),
        "buffered_same_leaf": sum(1 for hop in buffered if hop["launch_leaf"] == hop["capture_leaf"]),
        "scan_holds": sum(int(hop["holds"]) for hop in flop_hops),
        "skew_buffered": [skew(hop) for hop in buffered],
        "skew_clean": [skew(hop) for hop in flop_hops if int(hop["holds"]) == 0 and hop["launch_leaf"] != hop["capture_leaf"]],
        "slack_before": {},
        "worst_after": min(after.values()),
        "within": within,
        "between": between,
    }
    for name in CLASSES:
        values = [before[pin] for pin in endpoints[name] if pin in before]
        result["slack_before"][name] = values
    return result


def figure(values, kind):
    if not values:
        return "-"
    if kind == "min":
        return f"{min(values):+.1f}"
    if kind == "median":
        return f"{statistics.median(values):+.1f}"
    return f"{max(values):+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", action="append", required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_intermixed_args()
    if len(args.name) != len(args.folders):
        parser.error("give one --name for each folder")
    try:
        results = [trace(folder) for folder in args.folders]
    except (OSError, TraceError, ValueError, KeyError) as error:
        print(f"hold trace: {error}", file=sys.stderr)
        return 1

    rows = [("Hold buffers", [str(r["buffers"]) for r in results])]
    for name in CLASSES:
        rows.append((f"  {name}", [str(r["classes"][name]) for r in results]))
    rows.append(("Scan flops", [str(r["scan_flops"]) for r in results]))
    rows.append(("Hold buffers per scan flop", [f"{r['per_scan_flop']:.3f}" for r in results]))
    for name in CLASSES:
        rows.append((f"Slack before repair, {name}: min / median (ps)",
                     [f"{figure(r['slack_before'][name], 'min')} / {figure(r['slack_before'][name], 'median')}"
                      for r in results]))
    rows.append(("Scan hops between flops", [str(r["hops"]) for r in results]))
    rows.append(("  on one clock leaf", [str(r["same_leaf"]) for r in results]))
    rows.append(("  with hold buffers", [str(r["buffered_hops"]) for r in results]))
    rows.append(("  with hold buffers, on one leaf", [str(r["buffered_same_leaf"]) for r in results]))
    rows.append(("  hold buffers on them", [str(r["scan_holds"]) for r in results]))
    rows.append(("Buffered hops, capture less launch arrival: min / median / max (ps)",
                 [f"{figure(r['skew_buffered'], 'min')} / {figure(r['skew_buffered'], 'median')} / "
                  f"{figure(r['skew_buffered'], 'max')}" for r in results]))
    rows.append(("Unbuffered hops between leaves, same: min / median / max (ps)",
                 [f"{figure(r['skew_clean'], 'min')} / {figure(r['skew_clean'], 'median')} / "
                  f"{figure(r['skew_clean'], 'max')}" for r in results]))
    rows.append(("Hops on one leaf, slack before repair: min / median (ps)",
                 [f"{figure(r['within'], 'min')} / {figure(r['within'], 'median')}" for r in results]))
    rows.append(("Hops between leaves, slack before repair: min / median (ps)",
                 [f"{figure(r['between'], 'min')} / {figure(r['between'], 'median')}" for r in results]))
    rows.append(("Hops between leaves under 5 ps before repair",
                 [str(sum(1 for v in r['between'] if v < 5.0)) for r in results]))
    rows.append(("Worst hold slack as built (ps)", [f"{r['worst_after']:+.1f}" for r in results]))

    width = max(len(label) for label, _ in rows)
    columns = [max(len(name), *(len(values[i]) for _, values in rows)) for i, name in enumerate(args.name)]
    print(" ".join(["=" * width] + ["=" * c for c in columns]))
    print(" ".join([f"{'Figure':<{width}}"] + [f"{name:<{c}}" for name, c in zip(args.name, columns)]))
    print(" ".join(["=" * width] + ["=" * c for c in columns]))
    for label, values in rows:
        print(" ".join([f"{label:<{width}}"] + [f"{v:<{c}}" for v, c in zip(values, columns)]))
    print(" ".join(["=" * width] + ["=" * c for c in columns]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
