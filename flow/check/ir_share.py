#!/usr/bin/env python3
# ============================================================================
# ir_share.py : static IR drop per rail against each level's share
# ============================================================================

"""Static drop of each supply net, from each level's sign-off report.

    ir_share.py --level dcmp_lane=report.json=1.0 --level dcmp_top=report.json=2.0
                --rail 3.0

Each level's drop on a net is held to that level's share. With both levels
given, the drops of a net add up along the hierarchy and are held to the
rail's limit.
"""

import argparse
import json
import re
import sys

DROP_TEXT = re.compile(r"^([0-9.eE+-]+) %")


class ReportError(Exception):
    pass


def drops(path, name):
    """Drop in percent of the supply for each net of one sign-off run."""
    with open(path) as stream:
        report = json.load(stream)
    if report.get("name") != name:
        raise ReportError(f"{path} is the run of {report.get('name')}, not of {name}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ReportError(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: {item['name']} reads '{item.get('text')}'")
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        raise ReportError(f"{path}: the ir check gives no drop per net ({check.get('status')})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None or abs(float(figure) - max(found.values())) > 1e-3:
        raise ReportError(f"{path}: ir_drop_pct {figure} is not the largest drop per net {found}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, metavar="NAME=JSON=PERCENT")
    parser.add_argument("--rail", type=float, required=True, metavar="PERCENT")
    args = parser.parse_args()

    verdicts = []

    def verdict(name, ok, detail):
        verdicts.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    try:
        levels = []
        for item in args.level:
            name, path, share = item.split("=")
            levels.append((name, float(share), drops(path, name)))
    except (OSError, ReportError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL ir share: cannot run, {error}")
        return 1

    for name, share, nets in levels:
        for net, drop in sorted(nets.items()):
            verdict(f"ir_drop {name} {net}", drop <= share, f"{drop:.3f}% of the supply, share {share:g}%")

    if len(levels) > 1:
        nets = set.union(*(set(found) for _, _, found in levels))
        for net in sorted(nets):
            missing = [name for name, _, found in levels if net not in found]
            total = sum(found.get(net, 0.0) for _, _, found in levels)
            parts = " + ".join(f"{found[net]:.3f}" for _, _, found in levels if net in found)
            verdict(f"ir_drop rail {net}", not missing and total <= args.rail,
                    f"{total:.3f}% ({parts}), at most {args.rail:g}%"
                    + (f"; no figure from {', '.join(missing)}" if missing else ""))

    failed = verdicts.count(False)
    print(f"ir share: {len(verdicts) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
