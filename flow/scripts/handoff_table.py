#!/usr/bin/env python3
# ============================================================================
# handoff_table.py : top's model against flat timing, by port
# ============================================================================

import argparse
import sys
from pathlib import Path

INTERFACES = ("fin_", "cmd_", "hst_", "ahb_", "scan_", "rst_")
SIDES = ("late", "early")
KIND = {"setup": "input setup", "hold": "input hold", "output": "output delay", "through": "port to port",
        "-": "-"}


def read_figures(path):
    figures = {}
    if not path.is_file():
        sys.exit(f"handoff_table: missing figures file {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 8 or fields[2] not in SIDES or fields[3] not in ("timed", "none", "bound") \
                or fields[7] not in KIND:
            sys.exit(f"handoff_table: {path}:{number}: unparsed line '{line}'")
        name, direction, side, state, figure, clock, bank, kind = fields
        figures[(name, side)] = {
            "direction": direction,
            "state": state,
            "figure": float(figure) if state == "timed" else None,
            "clock": clock,
            "bank": bank == "1",
            "kind": kind,
        }
    if not figures:
        sys.exit(f"handoff_table: no port in {path}")
    for name, side in figures:
        for other in SIDES:
            if (name, other) not in figures:
                sys.exit(f"handoff_table: {path}: port {name} has no {other} figure")
    return figures


def cell(entry):
    if entry is None:
        return "missing"
    if entry["state"] == "timed":
        return f"{entry['figure']:.1f}"
    return "no path" if entry["state"] == "none" else "bound only"


def interface(port):
    return next((prefix for prefix in INTERFACES if port.startswith(prefix)), "other")


def print_table(header, rows):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
    print(rule)
    print()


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
    spread = {}
    one_sided = []
    beyond = []
    estimates = 0
    for mode in args.modes:
        for corner in args.corners:
            model = read_figures(args.figures / f"model_{mode}_{corner}.txt")
            flat = read_figures(args.figures / f"flat_{mode}_{corner}.txt")
            if set(model) != set(flat):
                sys.exit(f"handoff_table: {mode} {corner}: the two views have other ports")
            ports = sorted({name for name, _ in flat})
            for port in args.ports:
                if port not in ports:
                    sys.exit(f"handoff_table: port {port} is not a port of the top")
            for side in SIDES:
                differences = spread.setdefault((side, mode, corner), [])
                for port in ports:
                    ours, theirs = model[(port, side)], flat[(port, side)]
                    both = ours["state"] == "timed" and theirs["state"] == "timed"
                    kind = theirs["kind"] if theirs["kind"] != "-" else ours["kind"]
                    difference = None
                    if both and ours["kind"] == theirs["kind"]:
                        difference = ours["figure"] - theirs["figure"]
                    elif ours["state"] != theirs["state"] or ours["kind"] != theirs["kind"]:
                        one_sided.append((port, mode, corner, side, f"{ours['state']} {ours['kind']}",
                                          f"{theirs['state']} {theirs['kind']}"))
                    if port in args.ports:
                        rows.append((port, mode, corner, side, KIND[kind], cell(ours), cell(theirs),
                                     "-" if difference is None else f"{difference:+.1f}",
                                     "yes" if theirs["bank"] else "no"))
                    if difference is None:
                        continue
                    differences.append(difference)
                    if abs(difference) > args.limit:
                        beyond.append((port, mode, corner, side, difference))
                    if theirs["bank"]:
                        estimates += 1
                    key = (side, interface(port), kind)
                    if key not in worst or abs(difference) > abs(worst[key][0]):
                        worst[key] = (difference, port, mode, corner, theirs["bank"])

    order = {side: index for index, side in enumerate(SIDES)}
    print_table(("Port", "Mode", "Corner", "Side", "Figure", "Model, ps", "Flat, ps", "Model - flat",
                 "Bank in stage"),
                sorted(rows, key=lambda row: (row[1], args.corners.index(row[2]), row[0], order[row[3]])))

    summary = []
    for (side, mode, corner), differences in spread.items():
        summary.append((side, mode, corner, len(differences),
                        f"{min(differences):+.2f}" if differences else "-",
                        f"{max(differences):+.2f}" if differences else "-"))
    print_table(("Side", "Mode", "Corner", "Figures", "Least model - flat, ps", "Greatest model - flat, ps"),
                summary)

    summary = [(side, prefix.rstrip("_"), KIND[kind], f"{value[0]:+.1f}", value[1], value[2], value[3],
                "yes" if value[4] else "no")
               for (side, prefix, kind), value in sorted(worst.items(), key=lambda item: (order[item[0][0]],
                                                                                          item[0][1:]))]
    print_table(("Side", "Interface", "Figure", "Worst model - flat, ps", "Port", "Mode", "Corner",
                 "Bank in stage"), summary)

    print(f"figures compared whose stage meets a bank (estimates): {estimates}")
    print(f"ports timed in one view only or by another kind of path: {len(one_sided)}")
    for port, mode, corner, side, model_state, flat_state in one_sided:
        print(f"  {port} {mode} {corner} {side}: model {model_state}, flat {flat_state}")
    for port, mode, corner, side, difference in beyond:
        print(f"FAIL {port} {mode} {corner} {side}: model {difference:+.2f} ps from flat, beyond {args.limit:g} ps")

    status = 0
    counts = {}
    for side in SIDES:
        differences = [value for key, values in spread.items() if key[0] == side for value in values]
        counts[side] = len(differences)
        if not differences:
            print(f"FAIL no {side} figure compared")
            status = 1
            continue
        print(f"{side}: {len(differences)} figures, model - flat from {min(differences):+.2f} "
              f"to {max(differences):+.2f} ps")
    compared = sum(counts.values())
    if beyond:
        print(f"FAIL {len(beyond)} of {compared} figures beyond {args.limit:g} ps")
        status = 1
    if status:
        return status
    print(f"PASS {compared} figures within {args.limit:g} ps of flat timing "
          f"({counts['late']} late, {counts['early']} early)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
