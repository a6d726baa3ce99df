#!/usr/bin/env python3
# ============================================================================
# channels.py : widths of the channels between neighbouring blocks
# ============================================================================

"""Widths of the channels between neighbouring instances of a block.

    channels.py --lef L ... --def top.def --block dcmp_lane --limit 12

Instances that share a row (overlap in y) are taken west to east, and each
gap between neighbours is one channel. The standard cells placed in a
channel are counted, for the record.
"""

import argparse
import sys

from layout_db import LayoutError, Layout, read_lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--limit", type=float, required=True, metavar="UM")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        layout = Layout(args.def_path, masters, sites)
        blocks = [component for component in layout.components if component.master.name == args.block]
        if len(blocks) < 2:
            raise LayoutError(f"{args.def_path} holds {len(blocks)} instances of {args.block}")
        boxes = sorted(((layout.box(block), block.name) for block in blocks), key=lambda item: item[0][0])
        cells = [layout.box(component) for component in layout.components
                 if component.master.kind == "cell" and component.x is not None]
    except (OSError, LayoutError, ValueError) as error:
        print(f"FAIL channels: cannot run, {error}")
        return 1

    failed = 0
    channels = 0
    for (west, west_name), (east, east_name) in zip(boxes, boxes[1:]):
        if west[3] <= east[1] or east[3] <= west[1]:
            continue
        channels += 1
        width = east[0] - west[2]
        bottom, top = max(west[1], east[1]), min(west[3], east[3])
        inside = sum(1 for box in cells
                     if box[0] >= west[2] and box[2] <= east[0] and box[1] < top and box[3] > bottom)
        ok = 0 <= width <= args.limit
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} channel {west_name} {east_name}: {width:.3f} um wide, "
              f"{top - bottom:.1f} um long, {inside} cells in it; at most {args.limit:g} um")
    if not channels:
        print(f"FAIL channels: no two instances of {args.block} share a row")
        return 1
    print(f"channels: {channels - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
