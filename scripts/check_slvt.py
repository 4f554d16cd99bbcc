#!/usr/bin/env python3
# SLVT share per level

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_read import PHYSICAL_ONLY, STANDARD_CELL, LayoutError, read_def


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of each level")
    parser.add_argument("--limit", type=float, default=32.0, help="highest share in percent")
    parser.add_argument("layouts", nargs="+", metavar="LEVEL=DEF")
    arguments = parser.parse_args()

    failures = 0
    for item in arguments.layouts:
        level, _, path = item.partition("=")
        print(f"slvt: {level}: reading {path}")
        try:
            layout = read_def(path)
        except LayoutError as error:
            print(f"slvt: {level}: FAIL, {error}")
            failures += 1
            continue

        # Count by the flavour suffix of the master name
        flavors = {}
        physical = 0
        blocks = {}
        for component in layout.components:
            if PHYSICAL_ONLY.match(component.master):
                physical += 1
            elif STANDARD_CELL.match(component.master):
                flavor = component.master.rsplit("_", 1)[1]
                flavors[flavor] = flavors.get(flavor, 0) + 1
            else:
                blocks[component.master] = blocks.get(component.master, 0) + 1
        cells = sum(flavors.values())
        slvt = flavors.get("SL", 0)
        print(f"slvt: {level}: {cells} standard cells by flavour "
              + ", ".join(f"{flavor} {count}" for flavor, count in sorted(flavors.items())))
        print(f"slvt: {level}: not counted: {physical} tap, fill and decap cells, "
              + (", ".join(f"{count} {name}" for name, count in sorted(blocks.items())) or "no blocks"))
        if cells == 0:
            print(f"slvt: {level}: FAIL, no standard cells found")
            failures += 1
            continue
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        print(f"slvt: {level}: {verdict}, {slvt} SLVT of {cells} cells, {share:.1f}% (limit {arguments.limit:g}%)")
        if verdict == "FAIL":
            failures += 1

    print("slvt: not checked: cells that only a netlist holds, such as buffers added after the layout given")
    if failures:
        print(f"slvt: FAIL, {failures} of {len(arguments.layouts)} levels failed or could not be read")
        return 1
    print(f"slvt: PASS, {len(arguments.layouts)} levels within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
