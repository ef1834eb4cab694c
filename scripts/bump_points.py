#!/usr/bin/env python3
import argparse

# The hub chip's regular bump array, as it lands on the slot of the bank
COLUMN_PITCH = 25.0        # VSS and VDD columns in turn
FIRST_COLUMN = 13.08       # a VSS column, from the die's west edge
ROW_PITCH = 50.0           # two rows, centred on the die's height
PAD = 16.0
STRAP_OFFSET = 3.0         # the two M9 straps under a pad, either side of its centre
FEED_OFFSET = 8.0          # feed points above and below the row on each strap


def main():
    parser = argparse.ArgumentParser(description="Feed points of the static drop where the chip's bumps land.")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    arguments = parser.parse_args()
    width, height = arguments.die

    rows = [round(height / 2 - ROW_PITCH / 2, 2), round(height / 2 + ROW_PITCH / 2, 2)]
    if rows[0] - PAD / 2 < 0 or rows[1] + PAD / 2 > height:
        raise SystemExit("the bump rows do not fit a die %.2f um high" % height)
    sources = {"VDD": [], "VSS": []}
    column = 0
    while FIRST_COLUMN + column * COLUMN_PITCH + PAD / 2 <= width:
        x = FIRST_COLUMN + column * COLUMN_PITCH
        net = "VSS" if column % 2 == 0 else "VDD"
        for strap in (x - STRAP_OFFSET, x + STRAP_OFFSET):
            for row in rows:
                for y in (row - FEED_OFFSET, row, row + FEED_OFFSET):
                    sources[net].append('["M9", %.2f, %.2f]' % (strap, y))
        column += 1

    print("# Written by scripts/bump_points.py --die %.2f %.2f: %d bump columns, rows at y = %.2f and %.2f um."
          % (width, height, column, rows[0], rows[1]))
    for net in ("VDD", "VSS"):
        print("sources.%s = [" % net)
        points = sources[net]
        for first in range(0, len(points), 6):
            print("  " + ", ".join(points[first:first + 6]) + ",")
        print("]")


if __name__ == "__main__":
    main()
