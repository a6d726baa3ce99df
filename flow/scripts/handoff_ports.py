#!/usr/bin/env python3
# ============================================================================
# handoff_ports.py : handed-off port slacks against sign-off's reading
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}

# Sign-off's own figures print to 1 fs; the project's reading of its files
# must match them to within this
REPRODUCED_PS = 0.1

TOOL_LINE = re.compile(r"(/opt/|::env|\$env|\bsource\b|reference_pin|at_mean_arrival|clock_tree_built)")


def fail(message):
    print(f"FAIL {message}")
    return 1


def read_ports(path):
    ports = {}
    worst = {}
    if not path.is_file():
        sys.exit(f"handoff_ports: missing reading {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "port" and len(fields) == 5 and fields[2] in SIDES and fields[3] in ("0", "1"):
                value = None if fields[4] == "none" else float(fields[4]) * 1000.0
                ports[(fields[1], fields[2], fields[3] == "1")] = value
                continue
            if fields[0] == "worst" and len(fields) == 3 and fields[1] in SIDES:
                worst[fields[1]] = float(fields[2]) * 1000.0
                continue
        except ValueError:
            pass
        sys.exit(f"handoff_ports: {path}:{number}: unparsed line '{line}'")
    if not ports or set(worst) != set(SIDES):
        sys.exit(f"handoff_ports: {path} holds no ports or no worst slacks")
    return ports, worst


def read_signoff(path):
    """Worst slacks and port rows of sign-off's timing facts, in ps"""
    worst = {}
    outputs = {}
    inputs = {}
    if not path.is_file():
        sys.exit(f"handoff_ports: missing sign-off timing facts {path}")
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2]) * 1000.0
        elif fields[0] == "slack" and len(fields) == 7:
            side, _, is_port, slack, pin, start = fields[1:]
            slack = float(slack) * 1000.0
            if is_port == "1":
                outputs[(pin, side)] = slack
            else:
                key = (start, side)
                inputs[key] = min(slack, inputs.get(key, slack))
    if set(worst) != set(SIDES) or not outputs:
        sys.exit(f"handoff_ports: {path} holds no worst slacks or no port rows")
    return worst, outputs, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="the project's reading of sign-off's files")
    parser.add_argument("--handoff", type=Path, required=True, help="the reading of the handed-off files")
    parser.add_argument("--facts", type=Path, required=True, help="sign-off's timing facts of the mode and corner")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    signed, signed_worst = read_ports(args.signoff)
    alone, alone_worst = read_ports(args.handoff)
    facts_worst, facts_outputs, facts_inputs = read_signoff(args.facts)
    failed = 0

    # The stand-alone file names no tool, variable or sign-off procedure
    for number, line in enumerate(args.sdc.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        found = TOOL_LINE.search(line)
        if found:
            failed += fail(f"line {number} of the file holds '{found.group(0)}'")

    # The project's reading of sign-off's files against sign-off's own facts
    for side in SIDES:
        if abs(signed_worst[side] - facts_worst[side]) > REPRODUCED_PS:
            failed += fail(f"reading {SIDES[side]}: worst {signed_worst[side]:.3f} ps against sign-off's "
                           f"{facts_worst[side]:.3f} ps")
    for (port, side), slack in sorted(facts_outputs.items()):
        mine = signed.get((port, side, True))
        if mine is None or abs(mine - slack) > REPRODUCED_PS:
            failed += fail(f"reading {SIDES[side]} {port}: {mine} ps against sign-off's {slack:.3f} ps")
    for (start, side), slack in sorted(facts_inputs.items()):
        mine = signed.get((start, side, True))
        if mine is not None and mine > slack + REPRODUCED_PS:
            failed += fail(f"reading {SIDES[side]} {start}: {mine:.3f} ps above sign-off's path of "
                           f"{slack:.3f} ps from it")

    # Every port without the common-path credit, and with it the stand-alone
    # file only more pessimistic
    timed = 0
    worst_difference = {side: (0.0, "none") for side in SIDES}
    lost_credit = {side: (0.0, "none") for side in SIDES}
    for (port, side, crpr), slack in sorted(signed.items()):
        if (port, side, crpr) not in alone:
            failed += fail(f"{SIDES[side]} {port}: missing from the hand-off reading")
            continue
        other = alone[(port, side, crpr)]
        if slack is None or other is None:
            if slack != other:
                failed += fail(f"{SIDES[side]} {port}: slack {slack} signed off, {other} handed off")
            continue
        if crpr:
            if other > slack + args.tolerance:
                failed += fail(f"{SIDES[side]} {port}: {other:.3f} ps handed off above sign-off's {slack:.3f} ps "
                               f"with the credit")
            if slack - other > lost_credit[side][0]:
                lost_credit[side] = (slack - other, port)
            continue
        timed += 1
        difference = other - slack
        if abs(difference) > args.tolerance:
            failed += fail(f"{SIDES[side]} {port}: {slack:.3f} ps signed off, {other:.3f} ps handed off "
                           f"({difference:+.3f} ps)")
        if abs(difference) > abs(worst_difference[side][0]):
            worst_difference[side] = (difference, port)
    extra = set(alone) - set(signed)
    if extra:
        failed += fail(f"{len(extra)} port slacks only in the hand-off reading, such as {sorted(extra)[0]}")
    if not timed:
        failed += fail("no port is timed")

    # Worst slack of every endpoint on the handed-off files
    for side in SIDES:
        difference = alone_worst[side] - facts_worst[side]
        line = (f"worst {SIDES[side]} {alone_worst[side]:.2f} ps handed off, {facts_worst[side]:.2f} ps "
                f"at sign-off ({difference:+.2f} ps)")
        if abs(difference) > args.tolerance:
            failed += fail(line)
        else:
            print(f"note {line}")

    for side in SIDES:
        difference, port = worst_difference[side]
        print(f"note {SIDES[side]}: largest port difference without the credit {difference:+.3f} ps ({port})")
        credit, port = lost_credit[side]
        print(f"note {SIDES[side]}: common-path credit lost at most {credit:.2f} ps ({port})")

    if failed:
        print(f"FAIL {args.label}: {failed} faults")
        return 1
    print(f"PASS {args.label}: {timed} setup and hold slacks of the ports within {args.tolerance:g} ps of sign-off's "
          f"reading without the common-path credit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
