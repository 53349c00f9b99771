#!/usr/bin/env python3
# =============================================================================
# stitch.py : one flat SPEF from the top's and its partitions' SPEF
# =============================================================================

# The timer reads a partition's SPEF at its instance path, but it does not
# join a top net to the partition net behind the pin. The loads inside then
# see none of the top's wire, so the nets are joined here: each partition
# port node becomes the top's node at that instance pin.

import argparse
import re
import sys

def plain(name):
    return name.replace("\\", "")


# The top is flat, so a slash in one of its names is part of the name. Some
# writers leave it bare, which the reader would take as a hierarchy divider.
def flat(name):
    return re.sub(r"(?<!\\)/", r"\\/", name)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.ports = []
        self.nets = []
        self.names = {}
        self.cap_unit = 1e-15
        self.res_unit = 1.0
        self.read()

    def resolve(self, word):
        # *12 or *12:3 or *12:A from a name map
        if word.startswith("*") and self.names:
            head, colon, tail = word[1:].partition(":")
            if head.isdigit() and head in self.names:
                return self.names[head] + colon + tail
        return word

    def read(self):
        section = "header"
        net = None
        with open(self.path) as spef:
            for line in spef:
                words = line.split()
                if not words or line.startswith("//"):
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                    continue
                if key == "*PORTS":
                    section = "ports"
                    continue
                if key == "*D_NET":
                    if net is not None:
                        sys.exit(f"stitch: {self.path}: net {net['name']} has no *END")
                    section = "net"
                    net = {"name": self.resolve(words[1]), "conn": [], "cap": [], "res": []}
                    continue
                if section == "header":
                    if key == "*C_UNIT":
                        self.cap_unit = float(words[1]) * {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}[words[2].upper()]
                    elif key == "*R_UNIT":
                        self.res_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}[words[2].upper()]
                    self.header.append(line)
                elif section == "names":
                    self.names[key[1:]] = words[1]
                elif section == "ports":
                    self.ports.append(" ".join([self.resolve(key)] + words[1:]) + "\n")
                elif section == "net":
                    if key in ("*CONN", "*CAP", "*RES"):
                        part = key[1:].lower()
                    elif key == "*END":
                        self.nets.append(net)
                        net = None
                        section = "between"
                    elif key in ("*I", "*P"):
                        net["conn"].append([key, self.resolve(words[1])] + words[2:])
                    elif key.startswith("*"):
                        continue
                    elif part == "cap" and len(words) in (3, 4):
                        nodes = [self.resolve(word) for word in words[1:-1]]
                        net["cap"].append((nodes, float(words[-1]) * self.cap_unit))
                    elif part == "res" and len(words) == 4:
                        nodes = [self.resolve(word) for word in words[1:3]]
                        net["res"].append((nodes, float(words[3]) * self.res_unit))
                    else:
                        sys.exit(f"stitch: {self.path}: line not read in net {net['name']}: {line.strip()}")
        if net is not None:
            sys.exit(f"stitch: {self.path}: net {net['name']} has no *END")
        if not self.nets:
            sys.exit(f"stitch: {self.path}: no nets")


def own_names(name, instances, caps, ress):
    """Names the nodes that a joined net takes from a partition after the net.

    The timer keeps a capacitor only on a node of the net being read. A joined
    net's nodes inside a partition are named after the partition's own net
    (u_lookup/clk:58), so their coupling capacitors were dropped (6 fF of
    22 fF on the lookup's clock net). Every such node on the net's resistors
    becomes a subnode of the top net. Coupling capacitors of other nets name
    them as their far node, which the timer does not look up.
    """
    names = {}
    for nodes, value in ress:
        for node in nodes:
            head, colon, tail = node.rpartition(":")
            if colon and head != name and node not in names and (tail.isdigit() or head in instances):
                names[node] = f"{name}:{9000000 + len(names)}"
    if not names:
        return caps, ress
    caps = [([names.get(node, node) for node in nodes], value) for nodes, value in caps]
    ress = [([names.get(node, node) for node in nodes], value) for nodes, value in ress]
    return caps, ress


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("partitions", nargs="*", help="INSTANCE=SPEF")
    args = parser.parse_args()

    top = Spef(args.top)
    top.ports = [flat(line) for line in top.ports]
    for net in top.nets:
        net["name"] = flat(net["name"])
        for conn in net["conn"]:
            conn[1] = flat(conn[1])
        net["cap"] = [([flat(node) for node in nodes], value) for nodes, value in net["cap"]]
        net["res"] = [([flat(node) for node in nodes], value) for nodes, value in net["res"]]

    # The top's nets by the partition pins they reach.
    at_pin = {}
    for index, net in enumerate(top.nets):
        for conn in net["conn"]:
            if conn[0] == "*I":
                at_pin[plain(conn[1])] = index

    merged = {}
    inner = []
    joined = 0
    instances = {item.split("=", 1)[0] for item in args.partitions}
    for item in args.partitions:
        instance, path = item.split("=", 1)
        part = Spef(path)
        boundary = {plain(line.split()[0]) for line in part.ports}

        # A node without a delimiter is a port of the partition, and a
        # coupling capacitor can name the port of another net than its own.
        # So every port in the partition's list becomes a pin of the instance.
        def rename(node):
            if plain(node) in boundary:
                return f"{instance}:{node}"
            if not re.search(r"(?<!\\):", node):
                sys.exit(f"stitch: {path}: node {node} is no port of {instance}, nor a pin or net node")
            return f"{instance}/{node}"

        for net in part.nets:
            ports = {plain(conn[1]) for conn in net["conn"] if conn[0] == "*P"}
            conns = [["*I", f"{instance}/{conn[1]}"] + conn[2:] for conn in net["conn"] if conn[0] == "*I"]
            caps = [([rename(node) for node in nodes], value) for nodes, value in net["cap"]]
            ress = [([rename(node) for node in nodes], value) for nodes, value in net["res"]]
            targets = sorted({at_pin[f"{instance}:{port}"] for port in ports if f"{instance}:{port}" in at_pin})
            if len(targets) > 1:
                sys.exit(f"stitch: {instance}/{net['name']} joins {len(targets)} top nets, which is not handled")
            if targets:
                entry = merged.setdefault(targets[0], {"conn": [], "cap": [], "res": [], "pins": set()})
                entry["conn"] += conns
                entry["cap"] += caps
                entry["res"] += ress
                entry["pins"] |= {f"{instance}:{port}" for port in ports}
                joined += 1
            else:
                # A pin the top leaves open keeps its node as an inner one.
                inner.append({"name": f"{instance}/{net['name']}", "conn": conns, "cap": caps, "res": ress})

    # -------------------------------------------------------------------------
    # Flat SPEF, in fF and kOhm, without a name map
    # -------------------------------------------------------------------------

    with open(args.output, "w") as out:
        for line in top.header:
            words = line.split()
            if words[0] == "*C_UNIT":
                line = "*C_UNIT 1 FF\n"
            elif words[0] == "*R_UNIT":
                line = "*R_UNIT 1 KOHM\n"
            out.write(line)
        if top.ports:
            out.write("\n*PORTS\n")
            out.writelines(top.ports)

        def write(name, conns, caps, ress):
            total = sum(value for nodes, value in caps) / 1e-15
            out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for conn in conns:
                out.write(" ".join(conn) + "\n")
            out.write("*CAP\n")
            for number, (nodes, value) in enumerate(caps, 1):
                out.write(f"{number} {' '.join(nodes)} {value / 1e-15:.6g}\n")
            out.write("*RES\n")
            for number, (nodes, value) in enumerate(ress, 1):
                out.write(f"{number} {' '.join(nodes)} {value / 1e3:.6g}\n")
            out.write("*END\n")

        for index, net in enumerate(top.nets):
            name = net["name"]
            extra = merged.get(index)
            conns = net["conn"]
            caps = net["cap"]
            ress = net["res"]
            if extra:
                conns = [conn for conn in conns if plain(conn[1]) not in extra["pins"]] + extra["conn"]
                caps, ress = own_names(name, instances, caps + extra["cap"], ress + extra["res"])
            write(name, conns, caps, ress)
        for net in inner:
            write(net["name"], net["conn"], net["cap"], net["res"])

    print(f"stitch: {len(top.nets)} top nets, {joined} partition nets joined at their pins, "
          f"{len(inner)} inner nets, written to {args.output}")


if __name__ == "__main__":
    main()
