# ===========================================================================
# netlist.py : reader for flat Verilog netlists of OpenROAD
# ===========================================================================

"""Modules, ports and instances of a netlist written by write_verilog."""

import re

MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", re.S | re.M)
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}

# Output pins of the ASAP7 cells and the fakeram macros
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end

    @property
    def plain_name(self):
        return self.name[1:] if self.name.startswith("\\") else self.name


class Module:
    def __init__(self, name, body, offset):
        self.name = name
        self.ports = {}
        self.instances = []
        for match in PORT.finditer(body):
            width = 1 if match.group(2) is None else abs(int(match.group(3)) - int(match.group(4))) + 1
            self.ports[match.group(5)] = (match.group(1), width)
        for match in INSTANCE.finditer(body):
            master, name, connections = match.groups()
            if master in KEYWORDS:
                continue
            self.instances.append(Instance(master, name.strip(), parse_pins(connections),
                                           offset + match.start(), offset + match.end()))

    def drivers(self, output_pins=OUTPUT_PINS):
        """Map of net to (instance, pin) for every single-net output pin."""
        table = {}
        for instance in self.instances:
            for pin, net in instance.pins.items():
                if pin in output_pins:
                    table[net] = (instance, pin)
        return table


def parse_pins(text):
    pins = {}
    index = 0
    while True:
        index = text.find(".", index)
        if index < 0:
            return pins
        match = re.match(r"\.(\w+)\s*\(", text[index:])
        if not match:
            index += 1
            continue
        pin = match.group(1)
        position = index + match.end()
        depth = 1
        start = position
        while depth > 0 and position < len(text):
            character = text[position]
            if character == "\\":
                # Escaped identifiers end at white space
                while position < len(text) and not text[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        pins[pin] = text[start:position - 1].strip()
        index = position


def read(path):
    text = open(path).read()
    modules = {}
    for match in MODULE.finditer(text):
        modules[match.group(1)] = Module(match.group(1), match.group(2), match.start(2))
    return text, modules


def connect(text, instance, pin, net):
    """Netlist text with one pin of an instance moved to another net."""
    body = text[instance.start:instance.end]
    pattern = re.compile(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(instance.pins[pin])))
    edited, count = pattern.subn(lambda match: f".{pin}({net})", body, count=1)
    if count != 1:
        raise ValueError(f"pin {pin} of {instance.name} not found")
    return text[:instance.start] + edited + text[instance.end:]
