#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write the kit's standard-cell simulation models under the names of other threshold voltages.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--vt", nargs="+", default=["L", "SL"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The kit ships its models for the regular Vt only, and every Vt has the
    # same functions, so each copy differs only in the cell names.
    sources = sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*_RVT_*.v")))
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_", os.path.basename(path)).group(1) for path in sources}
    missing = {"AO", "OA", "INVBUF", "SIMPLE", "SEQ"} - groups
    if missing:
        sys.exit("cell models: no %s models in %s" % (", ".join(sorted(missing)), arguments.kit))

    os.makedirs(arguments.out, exist_ok=True)
    for vt in arguments.vt:
        path = os.path.join(arguments.out, "asap7_cells_%s.v" % vt)
        renamed = 0
        with open(path, "w") as output:
            for source in sources:
                with open(source) as handle:
                    text = handle.read()
                text, count = re.subn(r"(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_" + vt, text)
                renamed += count
                output.write(text)
                output.write("\n")
        if renamed == 0:
            sys.exit("cell models: no cell renamed for Vt %s" % vt)
        print("cell models: %s, %d names" % (path, renamed))


if __name__ == "__main__":
    main()
