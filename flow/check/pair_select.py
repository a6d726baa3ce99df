#!/usr/bin/env python3
# ============================================================================
# pair_select.py : bank pairs' read selects in a netlist or DEF
# ============================================================================

"""Read selects of the bank pairs, traced in a flat netlist or a DEF.

    pair_select.py --lef L ... (--netlist top.v | --def top.def)

The read data of bank k is followed through buffers and inverters to the
first logic cells, which must lie in the pair select u_pair<k/2> beside the
bank. No cell of a pair select may have a bank of another pair in its
combinational fan-in.
"""

import argparse
import re
import sys
from collections import defaultdict

from layout_db import LayoutError, read_lefs

BANK_NAME = re.compile(r"^(.*?)u_bank(\d+)$")
BANKS = 8
SHOWN = 5


# ============================================================================
# Pins of the masters
# ============================================================================

def read_pins(paths):
    """Signal pins of each LEF macro by bus name: direction and clock use."""
    pins = defaultdict(dict)
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif words[0] == "PIN" and master is not None:
                    pin = {"name": words[1].split("[")[0], "direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1:
                    if pin["use"] not in ("POWER", "GROUND"):
                        pins[master][pin["name"]] = (pin["direction"], pin["use"] == "CLOCK")
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


# ============================================================================
# Connections
# ============================================================================

class Design:
    def __init__(self):
        self.masters = {}
        self.loads = defaultdict(list)
        self.drives = defaultdict(list)

    def connect(self, instance, net, direction):
        if direction == "INPUT":
            self.loads[net].append(instance)
        elif direction == "OUTPUT":
            self.drives[instance].append(net)
        elif direction == "INOUT":
            self.loads[net].append(instance)
            self.drives[instance].append(net)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, pins):
    with open(path) as stream:
        tokens = TOKEN.findall(COMMENT.sub(" ", stream.read()))
    modules = sum(1 for token in tokens if token == "module")
    if modules != 1:
        raise LayoutError(f"{path}: {modules} modules, where a flat netlist has one")

    design = Design()
    ranges = {}
    aliases = {}
    at = 0

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    def bits(start, stop):
        """Net bits of the expression tokens[start:stop], most significant first."""
        found = []
        at = start
        while at < stop:
            token = tokens[at]
            if token in "{},":
                at += 1
            elif "'" in token:
                width = int(token.split("'")[0])
                found.extend([None] * width)
                at += 1
            elif at + 1 < stop and tokens[at + 1] == "[":
                close = tokens.index("]", at)
                inside = tokens[at + 2:close]
                name = plain(token)
                if ":" in inside:
                    high, low = int(inside[0]), int(inside[2])
                    step = -1 if high >= low else 1
                    found.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                else:
                    found.append(f"{name}[{inside[0]}]")
                at = close + 1
            else:
                name = plain(token)
                if name in ranges:
                    high, low = ranges[name]
                    step = -1 if high >= low else 1
                    found.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                else:
                    found.append(name)
                at += 1
        return found

    while at < len(tokens):
        token = tokens[at]
        if token in ("module", "endmodule"):
            at = statement_end(at) + 1 if token == "module" else at + 1
            continue
        end = statement_end(at)
        if token in ("input", "output", "inout", "wire"):
            words = tokens[at + 1:end]
            if words and words[0] == "[":
                high, low = int(words[1]), int(words[3])
                for name in words[5:]:
                    if name != ",":
                        ranges[plain(name)] = (high, low)
        elif token == "assign":
            equal = tokens.index("=", at)
            for left, right in zip(bits(at + 1, equal), bits(equal + 1, end)):
                if right is not None:
                    aliases[left] = right
        else:
            master, instance = token, plain(tokens[at + 1])
            design.masters[instance] = master
            at += 3
            while at < end - 1:
                if tokens[at] != ".":
                    at += 1
                    continue
                pin = tokens[at + 1]
                depth, close = 0, at + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                    if depth == 0:
                        break
                    close += 1
                direction = pins.get(master, {}).get(pin, (None, False))[0]
                for net in bits(at + 3, close):
                    if net is not None:
                        design.connect(instance, net, direction)
                at = close + 1
        at = end + 1

    # Nets joined by assignments are one net
    def root(net):
        while net in aliases:
            net = aliases[net]
        return net

    if aliases:
        loads = defaultdict(list)
        for net, instances in design.loads.items():
            loads[root(net)].extend(instances)
        design.loads = loads
        design.drives = {instance: [root(net) for net in nets] for instance, nets in design.drives.items()}
    return design


def read_def(path, pins):
    design = Design()
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.replace("\\", "").split()
            statement = ""
            if words[0] != "-":
                continue
            if section == "components":
                design.masters[words[1]] = words[2]
                continue
            net = words[1]
            at = 2
            while at < len(words) and words[at] == "(":
                instance, pin = words[at + 1], words[at + 2]
                if instance != "PIN":
                    master = design.masters.get(instance)
                    direction = pins.get(master, {}).get(pin.split("[")[0], (None, False))[0]
                    design.connect(instance, net, direction)
                at += 4
    if not design.masters:
        raise LayoutError(f"{path}: no COMPONENTS")
    return design


# ============================================================================
# Trace
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_path")
    parser.add_argument("--bank", default="fakeram7_256x256", help="master of the banks")
    args = parser.parse_args()

    try:
        kinds, _ = read_lefs(args.lef)
        pins = read_pins(args.lef)
        design = read_netlist(args.netlist, pins) if args.netlist else read_def(args.def_path, pins)
        unknown = sorted({master for master in design.masters.values() if master not in kinds})
        if unknown:
            raise LayoutError(f"masters in no LEF: {' '.join(unknown[:SHOWN])}")
    except (OSError, LayoutError, ValueError, IndexError) as error:
        print(f"FAIL pair select: cannot run, {error}")
        return 1

    banks = {}
    prefixes = set()
    for instance, master in design.masters.items():
        found = BANK_NAME.match(instance)
        if master == args.bank and found:
            banks[int(found.group(2))] = instance
            prefixes.add(found.group(1))
    if sorted(banks) != list(range(BANKS)) or len(prefixes) != 1:
        print(f"FAIL pair select: banks u_bank0 to u_bank{BANKS - 1} of {args.bank} not found "
              f"under one path ({len(banks)} found)")
        return 1
    prefix = prefixes.pop()
    pairs = [f"{prefix}u_pair{pair}" for pair in range(BANKS // 2)]

    def pair_of(instance):
        for pair, name in enumerate(pairs):
            if instance.startswith(name + ".") or instance.startswith(name + "/"):
                return pair
        return None

    # Macros and cells with a clock pin end a path; single-input cells pass
    def stops(instance):
        master = design.masters[instance]
        return kinds[master].kind != "cell" or any(clock for _, clock in pins[master].values())

    def passes(instance):
        directions = [direction for direction, _ in pins[design.masters[instance]].values()]
        return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1

    # First logic cells behind each bank, and every cell in its fan-out
    first = defaultdict(set)
    cone = defaultdict(set)
    through = set()
    for bank, instance in banks.items():
        frontier = list(design.drives.get(instance, []))
        seen = set(frontier)
        while frontier:
            for load in design.loads.get(frontier.pop(), []):
                if stops(load):
                    continue
                if not passes(load):
                    first[bank].add(load)
                    continue
                through.add(load)
                for net in design.drives.get(load, []):
                    if net not in seen:
                        seen.add(net)
                        frontier.append(net)

        frontier = list(design.drives.get(instance, []))
        seen = set(frontier)
        while frontier:
            for load in design.loads.get(frontier.pop(), []):
                if stops(load) or bank in cone[load]:
                    continue
                cone[load].add(bank)
                for net in design.drives.get(load, []):
                    if net not in seen:
                        seen.add(net)
                        frontier.append(net)

    failed = 0

    def verdict(ok, text):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {text}")

    # Cells of each pair select
    members = defaultdict(list)
    for instance in design.masters:
        pair = pair_of(instance)
        if pair is not None:
            members[pair].append(instance)
    for pair, name in enumerate(pairs):
        selects = sum(1 for instance in members[pair]
                      if instance in first[2 * pair] | first[2 * pair + 1])
        verdict(bool(members[pair]),
                f"pair {pair} ({name}): {len(members[pair])} cells, {selects} of them reading "
                f"the banks {2 * pair} and {2 * pair + 1}")

    # First logic cells behind each bank
    for bank in sorted(banks):
        outside = sorted(cell for cell in first[bank] if pair_of(cell) != bank // 2)
        shown = " ".join(outside[:SHOWN]) + (" .." if len(outside) > SHOWN else "")
        verdict(not outside and bool(first[bank]),
                f"bank {bank} ({banks[bank]}): {len(first[bank])} first cells, "
                f"{len(outside)} of them outside {pairs[bank // 2]}" + (f": {shown}" if outside else ""))

    # Fan-in of the pair selects
    for pair, name in enumerate(pairs):
        mixed = sorted(cell for cell in members[pair] if cone[cell] - {2 * pair, 2 * pair + 1})
        shown = " ".join(mixed[:SHOWN]) + (" .." if len(mixed) > SHOWN else "")
        verdict(not mixed, f"pair {pair}: {len(mixed)} cells driven by a bank of another pair"
                + (f": {shown}" if mixed else ""))

    joining = defaultdict(set)
    for bank, cells in first.items():
        for cell in cells:
            joining[cell].add(bank // 2)
    print(f"first cells that read banks of two or more pairs: "
          f"{sum(1 for pairs_read in joining.values() if len(pairs_read) > 1)}")
    print(f"buffers and inverters passed on the banks' read data: {len(through)}")
    passed = 2 * len(pairs) + len(banks) - failed
    print(f"pair select: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
