#!/usr/bin/env python3
# ============================================================================
# handoff_table.py : top's model against flat timing, by port
# ============================================================================

import argparse
import sys
from pathlib import Path

INTERFACES = ("fin_", "cmd_", "hst_", "ahb_", "scan_", "rst_")
KIND = {"setup": "input setup", "output": "output delay", "through": "port to port", "-": "-"}


def read_figures(path):
    figures = {}
    if not path.is_file():
        sys.exit(f"handoff_table: missing figures file {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 7 or fields[2] not in ("timed", "none", "bound") or fields[6] not in KIND:
            sys.exit(f"handoff_table: {path}:{number}: unparsed line '{line}'")
        name, direction, state, figure, clock, bank, kind = fields
        figures[name] = {
            "direction": direction,
            "state": state,
            "figure": float(figure) if state == "timed" else None,
            "clock": clock,
            "bank": bank == "1",
            "kind": kind,
        }
    if not figures:
        sys.exit(f"handoff_table: no port in {path}")
    return figures


def cell(entry):
    if entry is None:
        return "missing"
    if entry["state"] == "timed":
        return f"{entry['figure']:.1f}"
    return "no path" if entry["state"] == "none" else "bound only"


def interface(port):
    return next((prefix for prefix in INTERFACES if port.startswith(prefix)), "other")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="ps, model against flat")
    args = parser.parse_args()

    rows = []
    worst = {}
    one_sided = []
    beyond = []
    compared = 0
    estimates = 0
    for mode in args.modes:
        for corner in args.corners:
            model = read_figures(args.figures / f"model_{mode}_{corner}.txt")
            flat = read_figures(args.figures / f"flat_{mode}_{corner}.txt")
            if set(model) != set(flat):
                sys.exit(f"handoff_table: {mode} {corner}: the two views have other ports")
            for port in args.ports:
                if port not in flat:
                    sys.exit(f"handoff_table: port {port} is not a port of the top")
            for port in sorted(flat):
                both = model[port]["state"] == "timed" and flat[port]["state"] == "timed"
                kind = flat[port]["kind"] if flat[port]["kind"] != "-" else model[port]["kind"]
                difference = None
                if both and model[port]["kind"] == flat[port]["kind"]:
                    difference = model[port]["figure"] - flat[port]["figure"]
                elif model[port]["state"] != flat[port]["state"] or model[port]["kind"] != flat[port]["kind"]:
                    one_sided.append((port, mode, corner, f"{model[port]['state']} {model[port]['kind']}",
                                      f"{flat[port]['state']} {flat[port]['kind']}"))
                if port in args.ports:
                    rows.append((port, mode, corner, KIND[kind], cell(model[port]), cell(flat[port]),
                                 "-" if difference is None else f"{difference:+.1f}",
                                 "yes" if flat[port]["bank"] else "no"))
                if difference is None:
                    continue
                compared += 1
                if abs(difference) > args.limit:
                    beyond.append((port, mode, corner, difference))
                if flat[port]["bank"]:
                    estimates += 1
                key = (interface(port), kind)
                if key not in worst or abs(difference) > abs(worst[key][0]):
                    worst[key] = (difference, port, mode, corner, flat[port]["bank"])

    header = ("Port", "Mode", "Corner", "Figure", "Model, ps", "Flat, ps", "Model - flat", "Bank in stage")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
    print(rule)
    print()

    header = ("Interface", "Figure", "Worst model - flat, ps", "Port", "Mode", "Corner", "Bank in stage")
    summary = [(prefix.rstrip("_"), KIND[kind], f"{value[0]:+.1f}", value[1], value[2], value[3],
                "yes" if value[4] else "no")
               for (prefix, kind), value in sorted(worst.items())]
    widths = [max(len(str(row[index])) for row in summary + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in summary:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
    print(rule)
    print()
    print(f"figures compared whose stage meets a bank (estimates): {estimates}")
    print(f"ports timed in one view only or by another kind of path: {len(one_sided)}")
    for port, mode, corner, model_state, flat_state in one_sided:
        print(f"  {port} {mode} {corner}: model {model_state}, flat {flat_state}")
    for port, mode, corner, difference in beyond:
        print(f"FAIL {port} {mode} {corner}: model {difference:+.2f} ps from flat, beyond {args.limit:g} ps")
    if not compared:
        print("FAIL no figure compared")
        return 1
    if beyond:
        print(f"FAIL {len(beyond)} of {compared} figures beyond {args.limit:g} ps")
        return 1
    print(f"PASS {compared} figures within {args.limit:g} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
