#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlists  # noqa: E402


class BannedError(Exception):
    pass


def read_banned(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    for name in names:
        if not re.match(r"^[A-Za-z0-9_]+$", name):
            raise BannedError("%s: cannot read the cell name '%s'" % (path, name))
    if not names:
        raise BannedError("%s lists no cell" % path)
    return set(names)


def def_instances(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if match is None:
        raise BannedError("%s has no COMPONENTS section" % path)
    declared = int(match.group(1))
    instances = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise BannedError("%s: cannot read the component '%s'" % (path, " ".join(words[:4])))
        instances.append((words[1], words[2]))
    if len(instances) != declared:
        raise BannedError("%s declares %d components and lists %d" % (path, declared, len(instances)))
    return instances


def main():
    parser = argparse.ArgumentParser(description="Count instances of banned cells in a DEF or netlist.")
    parser.add_argument("design", help="routed DEF or Verilog netlist")
    parser.add_argument("--banned", required=True, help="banned cell names, one a line")
    arguments = parser.parse_args()

    try:
        banned = read_banned(arguments.banned)
        if not os.path.isfile(arguments.design):
            raise BannedError("missing %s" % arguments.design)
        if arguments.design.endswith(".def"):
            instances = def_instances(arguments.design)
        else:
            instances = [(instance.name, instance.master)
                         for instance in netlists.read(arguments.design).instances]
        if not instances:
            raise BannedError("%s holds no instance" % arguments.design)
    except (BannedError, netlists.NetlistError, OSError) as error:
        print("FAIL %s" % error)
        print("banned cell check: FAIL")
        return 1

    found = collections.Counter(master for _, master in instances if master in banned)
    count = sum(found.values())
    print("%d instances read, %d banned cells listed" % (len(instances), len(banned)))
    for master, number in found.most_common():
        print("  %-26s %d" % (master, number))
    print("FIGURE banned_instances %d" % count)
    if count:
        print("FAIL %d instances of banned cells" % count)
        print("banned cell check: FAIL")
        return 1
    print("banned cell check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
