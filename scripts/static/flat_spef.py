#!/usr/bin/env python3
# ===========================================================================
# flat_spef.py : joins level parasitics across block boundaries
# ===========================================================================
"""Writes the nets that cross a hardened block's boundary as single flat nets.

OpenSTA annotates a flat net from the network of its highest segment, so a
net read from the top's SPEF loses the block's side of the wire, and the
block's own driver when the driver sits inside the block. This file joins
each top-level net with the port nets of the blocks that it reaches. It is
read after the level files, and replaces their networks for those nets.
Coupling capacitance is grounded, as OpenSTA does by default.
"""

import argparse
import gzip
import re
import sys

UNIT_SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6,
              "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

# Node ids of each block segment are moved by this much to stay unique
SEGMENT_STRIDE = 10_000_000


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conns = []
        self.caps = []
        self.resistors = []


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_spef(path, keep):
    """Header, and the nets for which keep(net) is true, with names expanded."""
    header = {"divider": "/", "delimiter": ":", "c_scale": None, "r_scale": None, "lines": []}
    name_map = {}
    nets = {}
    section = "header"
    net = None

    def expand(token):
        if token.startswith("*"):
            head, sep, tail = token.partition(header["delimiter"])
            if head[1:].isdigit():
                if head not in name_map:
                    raise SpefError(f"{path}: {head} is not in the name map")
                return name_map[head] + sep + tail
        return token

    with open_text(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.split("//")[0].strip()
            if not line:
                continue
            fields = line.split()
            keyword = fields[0]
            where = f"{path}:{number}"

            if section in ("header", "name_map", "ports") and keyword == "*D_NET":
                section = "net"
            if section == "header":
                header["lines"].append(line)
                if keyword == "*DIVIDER":
                    header["divider"] = fields[1]
                elif keyword == "*DELIMITER":
                    header["delimiter"] = fields[1]
                elif keyword in ("*C_UNIT", "*R_UNIT"):
                    scale = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
                    header["c_scale" if keyword == "*C_UNIT" else "r_scale"] = scale
                elif keyword == "*NAME_MAP":
                    section = "name_map"
                    header["lines"].pop()
                elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                    header["lines"].pop()
                continue
            if section == "name_map":
                if keyword.startswith("*") and keyword[1:].isdigit():
                    name_map[keyword] = fields[1]
                    continue
                if keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                    continue
                raise SpefError(f"{where}: unexpected line in the name map: {line}")
            if section == "ports":
                continue

            # Nets
            if keyword == "*D_NET":
                net = Net(expand(fields[1]), float(fields[2]))
                subsection = None
            elif net is None:
                raise SpefError(f"{where}: line outside a net: {line}")
            elif keyword in ("*CONN", "*CAP", "*RES"):
                subsection = keyword
            elif keyword == "*END":
                if keep(net):
                    nets[net.name] = net
                net = None
            elif keyword in ("*P", "*I"):
                if subsection != "*CONN":
                    raise SpefError(f"{where}: connection outside *CONN: {line}")
                net.conns.append((keyword, expand(fields[1]), fields[2], fields[3:]))
            elif keyword.isdigit() and subsection == "*CAP" and len(fields) in (3, 4):
                nodes = [expand(field) for field in fields[1:-1]]
                net.caps.append((nodes, float(fields[-1])))
            elif keyword.isdigit() and subsection == "*RES" and len(fields) == 4:
                net.resistors.append((expand(fields[1]), expand(fields[2]), float(fields[3])))
            else:
                raise SpefError(f"{where}: line not understood: {line}")

    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")
    if header["c_scale"] is None or header["r_scale"] is None:
        raise SpefError(f"{path}: no *C_UNIT or *R_UNIT")
    return header, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top-level SPEF")
    parser.add_argument("--netlist", required=True, help="top-level Verilog netlist")
    parser.add_argument("--block-module", required=True, help="module of the hardened block")
    parser.add_argument("--block-spef", required=True, help="SPEF of the hardened block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Instances of the block in the top's netlist
    instance_pattern = re.compile(r"^\s*" + re.escape(args.block_module) + r"\s+(\\\S+|[\w$]+)\s*\(", re.M)
    with open(args.netlist) as netlist:
        instances = instance_pattern.findall(netlist.read())
    if not instances:
        raise SpefError(f"{args.netlist} has no instance of {args.block_module}")
    blocks = {instance.lstrip("\\") for instance in instances}

    # Top nets that reach a block pin
    def reaches_block(net):
        return any(kind == "*I" and name.split(":")[0] in blocks for kind, name, _, _ in net.conns)

    top_header, top_nets = read_spef(args.top, reaches_block)
    delimiter = top_header["delimiter"]
    divider = top_header["divider"]

    # Port nets of the block, by port, shared by every instance
    header, nets = read_spef(args.block_spef, lambda net: any(kind == "*P" for kind, _, _, _ in net.conns))
    if header["delimiter"] != delimiter:
        raise SpefError(f"{args.block_spef}: delimiter {header['delimiter']} differs from the top's {delimiter}")
    port_nets = {}
    for net in nets.values():
        ports = [name for kind, name, _, _ in net.conns if kind == "*P"]
        if len(ports) > 1:
            raise SpefError(f"{args.block_spef}: net {net.name} joins ports {ports}, which is not supported")
        port_nets[ports[0]] = net

    c_scale = header["c_scale"] / top_header["c_scale"]
    r_scale = header["r_scale"] / top_header["r_scale"]
    output = open(args.out, "w")
    for line in top_header["lines"]:
        output.write(line + "\n")
    output.write("\n")

    joined = 0
    open_ports = []
    for net in top_nets.values():
        prefix = net.name + delimiter
        terminals = {name for _, name, _, _ in net.conns}
        conns = []
        caps = []
        for nodes, value in net.caps:
            own = [node for node in nodes if node.startswith(prefix) or node in terminals]
            if not own:
                raise SpefError(f"{net.name}: capacitor on foreign nodes {nodes}")
            caps.append(([own[0]], value))
        resistors = list(net.resistors)
        total = net.total
        segment = 0
        for kind, name, direction, rest in net.conns:
            instance, _, port = name.partition(delimiter)
            if kind == "*P" or instance not in blocks:
                conns.append((kind, name, direction, rest))
                continue
            junction = f"{prefix}{SEGMENT_STRIDE * (2 * segment + 1)}"
            segment += 1
            # The block pin becomes an inner node of the joined net
            caps = [([junction if node == name else node for node in nodes], value) for nodes, value in caps]
            resistors = [(junction if a == name else a, junction if b == name else b, value)
                         for a, b, value in resistors]
            inner = port_nets.get(port)
            if inner is None:
                open_ports.append(name)
                continue
            offset = SEGMENT_STRIDE * 2 * segment
            inner_prefix = inner.name + delimiter
            pins = {pin for conn_kind, pin, _, _ in inner.conns if conn_kind == "*I"}

            def rename(node):
                if node == port:
                    return junction
                if node.startswith(inner_prefix):
                    index = node[len(inner_prefix):]
                    if not index.isdigit():
                        raise SpefError(f"{inner.name}: node {node} has no numeric index")
                    return f"{prefix}{offset + int(index)}"
                if node in pins:
                    return instance + divider + node
                return None

            for conn_kind, pin, conn_direction, conn_rest in inner.conns:
                if conn_kind == "*I":
                    conns.append(("*I", instance + divider + pin, conn_direction, conn_rest))
            for nodes, value in inner.caps:
                own = [rename(node) for node in nodes]
                own = [node for node in own if node is not None]
                if not own:
                    raise SpefError(f"{inner.name}: capacitor on foreign nodes {nodes}")
                caps.append(([own[0]], value * c_scale))
            for a, b, value in inner.resistors:
                ends = (rename(a), rename(b))
                if None in ends:
                    raise SpefError(f"{inner.name}: resistor between {a} and {b} leaves the net")
                resistors.append((*ends, value * r_scale))
            total += inner.total * c_scale
        joined += 1

        output.write(f"*D_NET {net.name} {total:.6g}\n*CONN\n")
        for kind, name, direction, rest in conns:
            output.write(" ".join([kind, name, direction] + rest) + "\n")
        output.write("*CAP\n")
        for index, (nodes, value) in enumerate(caps, 1):
            output.write(f"{index} {' '.join(nodes)} {value:.6g}\n")
        output.write("*RES\n")
        for index, (a, b, value) in enumerate(resistors, 1):
            output.write(f"{index} {a} {b} {value:.6g}\n")
        output.write("*END\n\n")
    output.close()

    print(f"joined {joined} nets across {' '.join(sorted(blocks))}, {len(open_ports)} block pins without a port net")
    for name in open_ports[:20]:
        print(f"  no port net inside the block for {name}")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"flat_spef.py: {error}", file=sys.stderr)
        sys.exit(2)
