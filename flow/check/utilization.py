#!/usr/bin/env python3
# ============================================================================
# utilization.py : lane utilization at RTL freeze and as routed
# ============================================================================

"""Cells, taps and macros over the core, as sign-off counts them.

    utilization.py --lef L ... --freeze 2_scan.def --target 54 --tolerance 1
                   [--routed final.def --report report.json]

The freeze figure is the synthesized netlist with its scan flops in the
floorplan, before placement adds buffers. The routed figure is held to the
sign-off run's own utilisation_pct, so that both count alike.
"""

import argparse
import json
import sys

from layout_db import LayoutError, Layout, area, read_lefs

# Sign-off rounds its figures; a wider difference means another layout
AGREEMENT_PCT = 0.05


def utilization(layout):
    used = {"cell": 0.0, "tap": 0.0, "block": 0.0, "fill": 0.0}
    for component in layout.components:
        used[component.master.kind] += component.master.area
    core = area(layout.core())
    share = 100.0 * (used["cell"] + used["tap"] + used["block"]) / core
    detail = (f"cells {used['cell']:.1f}, taps {used['tap']:.1f} and macros {used['block']:.1f} um2 "
              f"over a core of {core:.1f} um2")
    return share, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--freeze", required=True, metavar="DEF")
    parser.add_argument("--target", type=float, required=True, metavar="PERCENT")
    parser.add_argument("--tolerance", type=float, required=True, metavar="POINTS")
    parser.add_argument("--routed", metavar="DEF")
    parser.add_argument("--report", metavar="JSON")
    args = parser.parse_args()

    verdicts = []
    try:
        masters, sites = read_lefs(args.lef)
        freeze, freeze_detail = utilization(Layout(args.freeze, masters, sites))
        ok = abs(freeze - args.target) <= args.tolerance
        verdicts.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} utilization at freeze: {freeze:.2f}% ({freeze_detail}), "
              f"target {args.target:g}% within {args.tolerance:g} points")

        if args.routed:
            if not args.report:
                raise LayoutError("--routed needs the sign-off --report of that layout")
            routed, routed_detail = utilization(Layout(args.routed, masters, sites))
            with open(args.report) as stream:
                figures = json.load(stream)["figures"]
            if "utilisation_pct" not in figures:
                raise LayoutError(f"{args.report} has no utilisation_pct")
            signoff = float(figures["utilisation_pct"])
            ok = abs(routed - signoff) <= AGREEMENT_PCT
            verdicts.append(ok)
            print(f"{'PASS' if ok else 'FAIL'} utilization routed: {routed:.2f}% ({routed_detail}), "
                  f"sign-off's figure {signoff:.2f}%, "
                  f"{routed - freeze:+.2f} points since freeze")
    except (OSError, LayoutError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL utilization: cannot run, {error}")
        return 1

    failed = verdicts.count(False)
    print(f"utilization: {len(verdicts) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
