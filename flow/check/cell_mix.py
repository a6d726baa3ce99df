#!/usr/bin/env python3
# ============================================================================
# cell_mix.py : hold-buffer area and SLVT share of each level
# ============================================================================

"""Hold-buffer area and super-low-threshold share from the layouts' DEF.

    cell_mix.py --lef L ... --level dcmp_lane=lane.def --level dcmp_top=top.def
                --hold dcmp_lane=8 --hold dcmp_top=10 --slvt 35

Standard cells leave out macros, hardened blocks, taps, fill and decap. The
whole design counts the top's own cells and each block instance's cells,
when the block's DEF is given as a level too.
"""

import argparse
import re
import sys

from layout_db import LayoutError, Layout, read_lefs

# Timing repair names each hold buffer it inserts hold<N>
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
SLVT_MASTER = re.compile(r"_ASAP7_75t_SL$")


def pairs(items, convert=str):
    found = {}
    for item in items:
        name, _, value = item.partition("=")
        if not value:
            raise LayoutError(f"'{item}' is not NAME=VALUE")
        found[name] = convert(value)
    return found


def count(layout):
    cells = [component for component in layout.components if component.master.kind == "cell"]
    hold = [component for component in cells if HOLD_NAME.match(component.name)]
    for component in hold:
        if not BUFFER_MASTER.match(component.master.name):
            raise LayoutError(f"{component.name} is named as a hold buffer but is a {component.master.name}")
    blocks = {}
    for component in layout.components:
        if component.master.kind == "block":
            blocks[component.master.name] = blocks.get(component.master.name, 0) + 1
    return {
        "cells": len(cells),
        "area": sum(component.master.area for component in cells),
        "hold": len(hold),
        "hold_area": sum(component.master.area for component in hold),
        "slvt": sum(1 for component in cells if SLVT_MASTER.search(component.master.name)),
        "blocks": blocks,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--hold", action="append", default=[], metavar="NAME=PERCENT")
    parser.add_argument("--slvt", type=float, required=True, metavar="PERCENT")
    args = parser.parse_args()

    verdicts = []

    def verdict(name, ok, detail):
        verdicts.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    try:
        masters, sites = read_lefs(args.lef)
        levels = {name: count(Layout(path, masters, sites))
                  for name, path in pairs(args.level).items()}
        hold_limits = pairs(args.hold, float)
        for name in hold_limits:
            if name not in levels:
                raise LayoutError(f"--hold names {name}, which is no level")
    except (OSError, LayoutError, ValueError) as error:
        print(f"FAIL cell mix: cannot run, {error}")
        return 1

    # Hold buffers
    for name, limit in hold_limits.items():
        level = levels[name]
        share = 100.0 * level["hold_area"] / level["area"] if level["area"] else 100.0
        verdict(f"hold_buffer_area {name}", level["cells"] > 0 and share < limit,
                f"{share:.2f}% ({level['hold']} hold buffers, {level['hold_area']:.1f} of "
                f"{level['area']:.1f} um2 of standard cells), under {limit:g}%")

    # Threshold mix, per level and across the hierarchy
    for name, level in levels.items():
        share = 100.0 * level["slvt"] / level["cells"] if level["cells"] else 100.0
        verdict(f"slvt_share {name}", level["cells"] > 0 and share <= args.slvt,
                f"{share:.2f}% ({level['slvt']} of {level['cells']} cells), at most {args.slvt:g}%")

    nested = [(outer, inner) for outer in levels for inner in levels
              if inner in levels[outer]["blocks"]]
    if nested:
        slvt = 0
        cells = 0
        parts = []
        for outer, inner in nested:
            copies = levels[outer]["blocks"][inner]
            cells += levels[outer]["cells"] + copies * levels[inner]["cells"]
            slvt += levels[outer]["slvt"] + copies * levels[inner]["slvt"]
            parts.append(f"{outer} and {copies} x {inner}")
        share = 100.0 * slvt / cells
        verdict("slvt_share design", share <= args.slvt,
                f"{share:.2f}% ({slvt} of {cells} cells in {', '.join(parts)}), at most {args.slvt:g}%")

    failed = verdicts.count(False)
    print(f"cell mix: {len(verdicts) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
