#!/usr/bin/env python3
# ============================================================================
# join_spef.py : top and block parasitics joined into one flat SPEF
# ============================================================================

"""Join the top's SPEF and a hardened block's SPEF at each of its instances.

A net that enters a block becomes one network from the top's driver to the
block's loads, or from the block's driver to the top's loads. The timer's
own read_spef -path keeps the block's part of a net apart when the driver is
in the top, so a flat session reads this file instead.

    join_spef.py --top top.spef --block u_lane0=lane.spef ... --out flat.spef
"""

import argparse
import sys

# Internal nodes of a block's net that joins a top net are renumbered above
# this, once for each instance, to stay clear of the top's own numbers.
NODE_STRIDE = 10_000_000


class SpefError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conns = []
        self.caps = []
        self.ress = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        key, colon, rest = token.partition(":")
        if key not in self.names:
            raise SpefError(f"{self.path}: name {key} is not in the name map")
        return self.names[key] + colon + rest

    def read(self):
        section = "header"
        net = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if section == "header":
                    if key == "*NAME_MAP":
                        section = "names"
                        continue
                    if key == "*PORTS":
                        section = "ports"
                        continue
                    if key == "*D_NET":
                        section = "nets"
                    else:
                        self.header.append(line.rstrip("\n"))
                        if key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
                            self.units[key] = " ".join(words[1:])
                        continue
                if section == "names":
                    if key == "*PORTS":
                        section = "ports"
                        continue
                    if key != "*D_NET":
                        self.names[key] = words[1]
                        continue
                    section = "nets"
                if section == "ports":
                    if key == "*D_NET":
                        section = "nets"
                    else:
                        self.ports.append([self.resolve(key)] + words[1:])
                        continue
                if key == "*D_NET":
                    net = Net(self.resolve(words[1]), float(words[2]))
                    part = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    part = key
                elif key == "*END":
                    self.nets.append(net)
                    net = None
                elif net is None:
                    raise SpefError(f"{self.path}:{number}: '{key}' outside a net")
                elif part == "*CONN":
                    net.conns.append([key, self.resolve(words[1])] + words[2:])
                elif part == "*CAP" and len(words) == 3:
                    net.caps.append((self.resolve(words[1]), None, words[2]))
                elif part == "*CAP" and len(words) == 4:
                    net.caps.append((self.resolve(words[1]), self.resolve(words[2]), words[3]))
                elif part == "*RES" and len(words) == 4:
                    net.ress.append((self.resolve(words[1]), self.resolve(words[2]), words[3]))
                else:
                    raise SpefError(f"{self.path}:{number}: unread line '{line.strip()}'")
        if net is not None:
            raise SpefError(f"{self.path}: net {net.name} has no *END")
        if self.units.get("*DIVIDER") != "/" or self.units.get("*DELIMITER") != ":":
            raise SpefError(f"{self.path}: divider and delimiter must be / and :")


# ============================================================================
# Names of a block's nodes at one instance
# ============================================================================

class Placement:
    """The block's nets at one instance, and the top nets that they join."""

    def __init__(self, instance, index, block):
        self.instance = instance
        self.offset = NODE_STRIDE * (index + 1)
        self.block = block
        self.net_names = {net.name for net in block.nets}
        self.port_net = {}
        for net in block.nets:
            ports = [conn[1] for conn in net.conns if conn[0] == "*P"]
            if len(ports) > 1:
                raise SpefError(f"{block.path}: net {net.name} reaches ports {ports}")
            for port in ports:
                self.port_net[port] = net
        self.port_index = {port: index for index, port in enumerate(sorted(self.port_net))}
        self.joined = {}

    def joint(self, port):
        net = self.joined[self.port_net[port].name]
        return f"{net}:{self.offset - 1 - self.port_index[port]}"

    def node(self, name):
        prefix, colon, suffix = name.rpartition(":")
        if not colon:
            net = self.port_net.get(name)
            if net is None:
                raise SpefError(f"{self.block.path}: node {name} is neither a port nor a net's")
            if net.name in self.joined:
                return self.joint(name)
            return f"{self.instance}/{net.name}:{self.offset - 1}"
        if prefix in self.net_names:
            if prefix in self.joined:
                return f"{self.joined[prefix]}:{self.offset + int(suffix)}"
            return f"{self.instance}/{name}"
        return f"{self.instance}/{name}"


# ============================================================================
# Joining
# ============================================================================

def write_net(out, name, total, conns, caps, ress):
    out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
    for conn in conns:
        out.write(" ".join(conn) + "\n")
    out.write("*CAP\n")
    for number, (first, second, value) in enumerate(caps, 1):
        out.write(f"{number} {first} {second} {value}\n" if second else f"{number} {first} {value}\n")
    out.write("*RES\n")
    for number, (first, second, value) in enumerate(ress, 1):
        out.write(f"{number} {first} {second} {value}\n")
    out.write("*END\n")


UNITS = {"*C_UNIT": {"PF": 1e-12, "FF": 1e-15}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}


def unit(spef, key):
    words = spef.units.get(key, "").split()
    if len(words) != 2 or words[1] not in UNITS[key]:
        raise SpefError(f"{spef.path}: {key} '{spef.units.get(key)}' is not read")
    return float(words[0]) * UNITS[key][words[1]]


def rescale(net, capacitance, resistance):
    """A block net's values in the top's units."""
    if capacitance == 1.0 and resistance == 1.0:
        return
    net.total *= capacitance
    net.caps = [(a, b, f"{float(v) * capacitance:.6g}") for a, b, v in net.caps]
    net.ress = [(a, b, f"{float(v) * resistance:.6g}") for a, b, v in net.ress]


def join(top, blocks, out_path):
    for block in {id(block): block for _, block in blocks}.values():
        capacitance = unit(block, "*C_UNIT") / unit(top, "*C_UNIT")
        resistance = unit(block, "*R_UNIT") / unit(top, "*R_UNIT")
        for net in block.nets:
            rescale(net, capacitance, resistance)
        block.units.update({key: top.units[key] for key in UNITS})

    placements = {instance: Placement(instance, index, block)
                  for index, (instance, block) in enumerate(blocks)}

    # A top pin on an instance's port joins the block's port net to that top net
    pins = {}
    for net in top.nets:
        for conn in net.conns:
            if conn[0] != "*I":
                continue
            instance, _, port = conn[1].rpartition(":")
            place = placements.get(instance)
            if place and port in place.port_net:
                block_net = place.port_net[port].name
                if block_net in place.joined:
                    raise SpefError(f"{instance}/{block_net} joins two top nets")
                place.joined[block_net] = net.name
                pins[conn[1]] = (place, port)

    def top_node(name):
        return pins[name][0].joint(pins[name][1]) if name in pins else name

    joined_nets = 0
    with open(out_path, "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for port in top.ports:
            out.write(" ".join(port) + "\n")

        for net in top.nets:
            conns = [conn for conn in net.conns if conn[1] not in pins]
            caps = [(top_node(a), top_node(b) if b else None, v) for a, b, v in net.caps]
            ress = [(top_node(a), top_node(b), v) for a, b, v in net.ress]
            total = net.total
            for conn in net.conns:
                if conn[1] not in pins:
                    continue
                place, port = pins[conn[1]]
                part = place.port_net[port]
                conns += [[kind, f"{place.instance}/{name}"] + rest
                          for kind, name, *rest in part.conns if kind != "*P"]
                caps += [(place.node(a), place.node(b) if b else None, v) for a, b, v in part.caps]
                ress += [(place.node(a), place.node(b), v) for a, b, v in part.ress]
                total += part.total
                joined_nets += 1
            write_net(out, net.name, total, conns, caps, ress)

        for instance, place in placements.items():
            for net in place.block.nets:
                if net.name in place.joined:
                    continue
                conns = [[kind, f"{instance}/{name}"] + rest
                         for kind, name, *rest in net.conns if kind != "*P"]
                caps = [(place.node(a), place.node(b) if b else None, v) for a, b, v in net.caps]
                ress = [(place.node(a), place.node(b), v) for a, b, v in net.ress]
                write_net(out, f"{instance}/{net.name}", net.total, conns, caps, ress)
    return joined_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top = Spef(args.top)
        cache = {}
        blocks = []
        for item in args.block:
            instance, _, path = item.partition("=")
            if not path:
                raise SpefError(f"--block {item}: give INSTANCE=SPEF")
            cache.setdefault(path, Spef(path))
            blocks.append((instance, cache[path]))
        joined = join(top, blocks, args.out)
    except (OSError, SpefError, ValueError) as error:
        print(f"join_spef: {error}", file=sys.stderr)
        return 1

    print(f"join_spef: {len(top.nets)} top nets, {len(blocks)} block instances, "
          f"{joined} block nets joined at ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
