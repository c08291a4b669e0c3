#!/usr/bin/env python3
# ============================================================================
# frame_def.py : base floorplan reduced to outline, macros, pins and grid
# ============================================================================

"""Writes the base revision's floorplan DEF without its standard cells and
signal nets, so that another netlist of the same top can be placed in it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--macro-prefix", default="RM_")
    args = parser.parse_args()

    text = open(args.source).read()

    # Components: only the macros, which keep their places
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    if not components:
        print(f"no COMPONENTS section in {args.source}")
        return 1
    kept = [statement for statement in re.findall(r"^\s*- .*?;\n", components.group(2), re.S | re.M)
            if statement.split()[2].startswith(args.macro_prefix)]
    if not kept:
        print(f"no macro in {args.source}")
        return 1
    text = text.replace(components.group(0),
                        f"COMPONENTS {len(kept)} ;\n{''.join(kept)}END COMPONENTS\n")

    # Signal nets go; the grid stays in SPECIALNETS
    nets = re.search(r"^NETS \d+ ;\n.*?^END NETS\n", text, re.S | re.M)
    if nets:
        text = text.replace(nets.group(0), "")

    open(args.target, "w").write(text)
    print(f"frame_def: {len(kept)} macros kept, standard cells and signal nets left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
