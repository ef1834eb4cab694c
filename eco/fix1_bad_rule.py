#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

RULE_OPEN = 1 << 30


def read_rules(path):
    header = []
    rules = []
    with open(path) as handle:
        for line in handle.read().splitlines():
            if line.startswith("//"):
                header.append(line)
            elif line.strip():
                rules.append(int(line, 16))
    return header, rules


def fields(rule):
    return rule >> 24 & 0xF, rule >> 20 & 0xF, rule & 0xFFFF


def pack(rule, low, high, mask):
    return rule & ~0x0FFFFFFF | low << 24 | high << 20 | mask


# BAD RULES
# "first": every record by rule keeps only its first setting, so a burst
# that switched to a later one fails. "reversed": the settings of each burst
# are numbered backwards, so a burst that switched appears to go back to an
# earlier setting, which only the order check sees.
def first_only(rules, bursts):
    changed = 0
    for index, rule in enumerate(rules):
        if rule & RULE_OPEN:
            low, high, mask = fields(rule)
            rules[index] = pack(rule, low, low, mask & 1 << low)
            changed += high != low
    return changed


def reversed_order(rules, bursts):
    changed = 0
    for first, count in bursts:
        span = [rules[first + k] for k in range(count) if rules[first + k] & RULE_OPEN]
        if not span:
            continue
        top = max(fields(rule)[1] for rule in span)
        for k in range(count):
            rule = rules[first + k]
            if not rule & RULE_OPEN:
                continue
            low, high, mask = fields(rule)
            turned = sum(1 << (top - s) for s in range(low, high + 1) if mask >> s & 1)
            rules[first + k] = pack(rule, top - high, top - low, turned)
            changed += high != low
    return changed


MODES = {"first": first_only, "reversed": reversed_order}


def read_bursts(path):
    bursts = []
    with open(path) as handle:
        for line in handle.read().splitlines():
            if line.startswith("//") or not line.strip():
                continue
            entry = int(line, 16)
            bursts.append((entry >> 24 & 0xFFFFFF, entry >> 12 & 0xFFF))
    return bursts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="case folder with a rule.hex")
    parser.add_argument("--out", required=True, help="folder to write one case a mode into")
    arguments = parser.parse_args()

    rule_path = os.path.join(arguments.case, "rule.hex")
    if not os.path.isfile(rule_path):
        print("FAIL: %s missing" % rule_path)
        sys.exit(1)
    name = os.path.basename(os.path.normpath(arguments.case))
    failed = False
    for mode, function in MODES.items():
        header, rules = read_rules(rule_path)
        changed = function(rules, read_bursts(os.path.join(arguments.case, "bursts.hex")))
        target = os.path.join(arguments.out, "%s_%s" % (name, mode))
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(arguments.case, target)
        with open(os.path.join(target, "rule.hex"), "w") as handle:
            for line in header:
                handle.write(line + "\n")
            for rule in rules:
                handle.write("%08x\n" % rule)
        print("%s: %d records by rule changed" % (target, changed))
        if changed == 0:
            print("FAIL: %s changes nothing" % mode)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
