#!/usr/bin/env python3
# ============================================================================
# region_check.py : units' flops in their regions, cells in the columns
# ============================================================================

import argparse
import re
import sys

from layout_db import Layout, LayoutError, read_lefs

FLOP = re.compile(r"^(SDF|DFF|ICG)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")


def read_groups(path):
    """Region boxes and group members from the DEF's REGIONS and GROUPS."""
    text = open(path).read()
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if section:
        for name, body in re.findall(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", section.group(1)):
            numbers = [int(value) for value in re.findall(r"-?\d+", body)]
            regions[name] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
    groups = {}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or "REGION" not in words:
                raise LayoutError(f"{path}: unread group '{statement.strip()[:80]}'")
            region = words[words.index("REGION") + 1]
            members = [word.replace("\\", "") for word in words[2:words.index("+")]]
            groups[words[1]] = (region, members)
    return regions, groups


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser(description="flops of each unit in its region, cells in the columns")
    parser.add_argument("def_path")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True, metavar="GROUP",
                        help="groups whose flops must lie in their region")
    parser.add_argument("--share", type=float, required=True,
                        help="least share of a unit's flops inside its region, in percent")
    parser.add_argument("--bank", required=True, help="master of the banks whose row holds the columns")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        layout = Layout(args.def_path, masters, sites)
        regions, groups = read_groups(args.def_path)
    except (LayoutError, OSError) as error:
        print(f"FAIL region check: {error}")
        sys.exit(1)

    by_name = {component.name.replace("\\", ""): component for component in layout.components}
    failed = 0

    # Flops of each unit
    for unit in args.units:
        if unit not in groups or groups[unit][0] not in regions:
            print(f"FAIL region {unit}: no such group with a region in {args.def_path}")
            failed += 1
            continue
        region, members = groups[unit]
        boxes = [tuple(value / layout.dbu for value in box) for box in regions[region]]
        # A unit of logic alone, such as a pair's read select, is judged by all its cells
        flops = [by_name[name] for name in members if name in by_name and FLOP.match(by_name[name].master.name)]
        kind = "flops and clock gates"
        if not flops:
            flops = [by_name[name] for name in members if name in by_name]
            kind = "cells"
        missing = [name for name in members if name not in by_name]
        if missing:
            print(f"FAIL region {unit}: {len(missing)} members are not in the layout, such as {missing[0]}")
            failed += 1
            continue
        held = 0
        for flop in flops:
            box = layout.box(flop)
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            held += any(inside(region_box, middle) for region_box in boxes)
        share = 100.0 * held / len(flops) if flops else 0.0
        ok = bool(flops) and share >= args.share
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} region {unit}: {held} of {len(flops)} {kind} "
              f"inside ({share:.1f}%, at least {args.share:g}%)")

    # Columns between the bank pairs and at the row's ends
    banks = sorted((layout.box(component) for component in layout.components
                    if component.master.name == args.bank), key=lambda box: box[0])
    if len(banks) != 8:
        print(f"FAIL columns: {len(banks)} banks of {args.bank}, 8 expected")
        sys.exit(1)
    core = layout.core()
    edges = [core[0]] + [value for pair in range(4)
                         for value in (banks[2 * pair][0], banks[2 * pair + 1][2])] + [core[2]]
    south = min(box[1] for box in banks)
    north = max(box[3] for box in banks)
    # Global placement works on bins, so a cell's middle within 1 um of a
    # column's edge counts as outside it
    columns = [(edges[index] + 1.0, south + 1.0, edges[index + 1] - 1.0, north - 1.0)
               for index in range(0, len(edges), 2)]
    counts = [0] * len(columns)
    others = []
    for component in layout.components:
        if component.x is None or component.master.kind != "cell" or PORT_BUFFER.match(component.name):
            continue
        box = layout.box(component)
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for index, column in enumerate(columns):
            if inside(column, middle):
                counts[index] += 1
                others.append(component.name)
    ok = not others
    failed += not ok
    detail = ", ".join(f"{count}" for count in counts)
    example = f", such as {others[0]}" if others else ""
    print(f"{'PASS' if ok else 'FAIL'} columns: {len(others)} cells other than port buffers more than 1 um "
          f"inside the {len(columns)} columns ({detail}, west to east){example}")

    print(f"region check: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
