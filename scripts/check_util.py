#!/usr/bin/env python3
# Standard-cell utilization of a block

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_read import PHYSICAL_ONLY, LayoutError, read_def, read_lefs

SWAPPED = {"E", "W", "FE", "FW"}


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area over the core less macros and their halos")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--halo", type=float, required=True, help="macro halo in um")
    parser.add_argument("--target", type=float, required=True, help="utilization in percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed difference in percent points")
    arguments = parser.parse_args()

    print(f"utilization: reading {arguments.layout} with {len(arguments.lef)} LEFs")
    try:
        masters = read_lefs(arguments.lef)
        layout = read_def(arguments.layout)
    except LayoutError as error:
        print(f"utilization: FAIL, {error}")
        return 2
    units = layout.units

    # Core from the rows
    if not layout.rows:
        print("utilization: FAIL, no rows in the layout")
        return 2
    core = [None, None, None, None]
    for site_name, x, y, count_x, count_y, step_x, step_y in layout.rows:
        site = masters.get(site_name)
        if site is None or site.width is None:
            print(f"utilization: FAIL, site {site_name} is in no LEF")
            return 2
        site_width, site_height = site.width, site.height
        right = x + max(count_x - 1, 0) * step_x + round(site_width * units)
        top = y + max(count_y - 1, 0) * step_y + round(site_height * units)
        core = [x if core[0] is None else min(core[0], x), y if core[1] is None else min(core[1], y),
                right if core[2] is None else max(core[2], right), top if core[3] is None else max(core[3], top)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Cells and macros
    halo = round(arguments.halo * units)
    cell_area = 0.0
    cells = 0
    physical = 0
    boxes = []
    missing = set()
    unplaced = 0
    for component in layout.components:
        master = masters.get(component.master)
        if master is None or master.width is None:
            missing.add(component.master)
            continue
        if PHYSICAL_ONLY.match(component.master) or (master.kind or "").startswith(("CORE WELLTAP", "CORE SPACER")):
            physical += 1
            continue
        if master.kind and master.kind.startswith("BLOCK"):
            if component.x is None:
                unplaced += 1
                continue
            width, height = master.width, master.height
            if component.orientation in SWAPPED:
                width, height = height, width
            box = (component.x - halo, component.y - halo,
                   component.x + round(width * units) + halo, component.y + round(height * units) + halo)
            boxes.append((max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])))
            continue
        cells += 1
        cell_area += master.width * master.height
    if missing:
        print(f"utilization: FAIL, {len(missing)} masters not in the LEFs, such as {sorted(missing)[:5]}")
        return 2
    if unplaced:
        print(f"utilization: FAIL, {unplaced} macros are not placed")
        return 2

    blocked = union_area(boxes) / units ** 2
    free = core_area / units ** 2 - blocked
    utilization = 100.0 * cell_area / free
    print(f"utilization: core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um from "
          f"{len(layout.rows)} rows, {len(boxes)} macros with {arguments.halo:g} um halos block {blocked:.1f} um2")
    print(f"utilization: {cells} standard cells of {cell_area:.1f} um2, {physical} tap, fill and decap cells left out")
    print("utilization: not checked: the halo width, which is taken as given, and cells outside the core")
    difference = utilization - arguments.target
    verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
    print(f"utilization: {verdict}, {utilization:.2f}% of {free:.1f} um2, target {arguments.target:g}% "
          f"within {arguments.tolerance:g}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
