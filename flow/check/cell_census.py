#!/usr/bin/env python3
# ============================================================================
# cell_census.py : placed cells of one level by kind and stage
# ============================================================================

"""Cells of one level by kind, and the stage that added each.

    cell_census.py --lef L ... --netlist synth.v --stage 3_place=place.def ...

A cell is new at a stage when its name is absent from the stage before; the
first stage is compared with the synthesized netlist. Macros, hardened
blocks, taps and fill (decap included) are counted apart from the cells.
"""

import argparse
import re
import sys
from collections import Counter

from layout_db import LayoutError, Layout, read_lefs

# Names that the layout tools give to the cells that they insert
KIND_NAMES = [
    ("hold buffer", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clk_core_|cts)")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("repair buffer", re.compile(r"^(rebuffer|split|load_slew|max_length|wire|fanout)\d+$")),
    ("repair logic", re.compile(r"^(remap|clone|gate_clone)\d+")),
]
TIE_MASTER = re.compile(r"^TIE")
NETLIST_CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")


def kind_of(component):
    if TIE_MASTER.match(component.master.name):
        return "tie cell"
    for kind, pattern in KIND_NAMES:
        if pattern.match(component.name):
            return kind
    return "synthesized"


def netlist_names(path, masters):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            found = NETLIST_CELL.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = masters.get(found.group(1))
            if master is not None and master.kind == "cell":
                names.add(found.group(2).replace("\\", ""))
    if not names:
        raise LayoutError(f"{path}: no standard cells found")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", action="append", required=True, help="NAME=DEF, in flow order")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        previous = netlist_names(args.netlist, masters)
        synthesized = len(previous)
        columns = []
        for item in args.stage:
            name, _, path = item.partition("=")
            if not path:
                raise LayoutError(f"'{item}' is not NAME=DEF")
            layout = Layout(path, masters, sites)
            cells = {component.name.replace("\\", ""): component for component in layout.components
                     if component.master.kind == "cell"}
            others = Counter(component.master.kind for component in layout.components
                             if component.master.kind != "cell")
            added = Counter(kind_of(cells[cell]) for cell in cells.keys() - previous)
            removed = len(previous - cells.keys())
            total = Counter(kind_of(component) for component in cells.values())
            columns.append((name, len(cells), added, removed, total, others))
            previous = set(cells)
    except (LayoutError, OSError) as error:
        print(f"FAIL cell census: {error}")
        return 1

    kinds = ["synthesized"] + [kind for kind, _ in KIND_NAMES] + ["tie cell"]
    print(f"synthesized netlist: {synthesized} cells")
    print()
    print("cells added at each stage")
    print(f"{'kind':<16}" + "".join(f"{name:>12}" for name, *_ in columns))
    for kind in kinds:
        print(f"{kind:<16}" + "".join(f"{added[kind]:>12}" for _, _, added, *_ in columns))
    print(f"{'removed':<16}" + "".join(f"{removed:>12}" for _, _, _, removed, *_ in columns))
    print(f"{'cells':<16}" + "".join(f"{count:>12}" for _, count, *_ in columns))
    print()
    name, count, _, _, total, others = columns[-1]
    print(f"cells of {name} by kind")
    for kind in kinds:
        print(f"{kind:<16}{total[kind]:>8}  {100.0 * total[kind] / count:5.1f}%")
    print(f"{'cells':<16}{count:>8}")
    for kind in sorted(others):
        print(f"{kind:<16}{others[kind]:>8}  (not counted)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
