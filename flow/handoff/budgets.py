#!/usr/bin/env python3
# ===========================================================================
# budgets.py : port budgets of one level from its signed-off constraints
# ===========================================================================

"""Write the port delays of every mode's resolved SDC as a CSV table.

Each row holds one range of port bits with equal figures, the modes that
share them, and the bounds that the sign-off configuration holds the SDC to.
"""

import argparse
import csv
import re
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="sign-off configuration")
parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
parser.add_argument("--csv", required=True)
args = parser.parse_args()

# ---------------------------------------------------------------------------
# Resolved constraints
# ---------------------------------------------------------------------------

clock_line = re.compile(r"^create_clock -name (\S+) -period (\S+)")
delay_line = re.compile(
    r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]+)\}\](.*)\[get_ports \{([^}]+)\}\]$")

periods = {}
delays = {}
for entry in args.sdc:
    mode, path = entry.split("=", 1)
    for line in Path(path).read_text().splitlines():
        if match := clock_line.match(line):
            periods[mode, match[1]] = float(match[2])
        elif match := delay_line.match(line):
            direction, value, clock, options, port = match.groups()
            sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
            figure = delays.setdefault((port, direction, clock, mode), {})
            for side in sides:
                pick = min if side == "min" else max
                figure[side] = pick(figure.get(side, float(value)), float(value))
            figure["reference"] = "mean arrival" if "-reference_pin" in options else "clock edge"

# ---------------------------------------------------------------------------
# Sign-off bounds
# ---------------------------------------------------------------------------

# Entries of an included file come first, and for each key the first entry
# that matches the port and the mode binds.
def port_entries(path):
    config = tomllib.loads(Path(path).read_text())
    entries = []
    if "include" in config:
        entries += port_entries(config["include"])
    return entries + config.get("timing", {}).get("port", [])


def matches(patterns, name):
    patterns = [patterns] if isinstance(patterns, str) else patterns
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name)
               for pattern in patterns)


entries = port_entries(args.config)


def bounds(port, direction, mode):
    key = f"{direction}_ns"
    for entry in entries:
        if key in entry and matches(entry["name"], port) and mode in entry.get("modes", [mode]):
            return tuple(f"{1000 * value:g}" for value in entry[key])
    return ("", "")

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------

# Modes with equal figures share a row, and so do neighbouring bits.
figures = {}
for (port, direction, clock, mode), figure in delays.items():
    key = (port, direction, clock, periods[mode, clock], figure.get("min", ""), figure.get("max", ""),
           figure["reference"], *bounds(port, direction, mode))
    figures.setdefault(key, []).append(mode)

mode_order = [entry.split("=", 1)[0] for entry in args.sdc]
bit_name = re.compile(r"^(.*)\[(\d+)\]$")
groups = {}
for (port, *rest), modes in figures.items():
    match = bit_name.match(port)
    base, bit = (match[1], int(match[2])) if match else (port, None)
    shared = (base, *rest, " ".join(sorted(modes, key=mode_order.index)))
    groups.setdefault(shared, []).append(bit)


def ranges(base, bits):
    if bits == [None]:
        return [base]
    bits = sorted(bits)
    spans = [[bits[0], bits[0]]]
    for bit in bits[1:]:
        if bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return [f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]" for low, high in spans]


def figure_text(value):
    return f"{value:g}" if value != "" else ""


rows = []
for (base, direction, clock, period, low, high, reference, bound_low, bound_high, modes), bits in groups.items():
    for ports in ranges(base, bits):
        rows.append([ports, direction, clock, f"{period:g}", figure_text(low), figure_text(high), reference,
                     modes, bound_low, bound_high])


def order(row):
    match = re.match(r"^(.*?)(?:\[(\d+)(?::(\d+))?\])?$", row[0])
    low = int(match[3] if match[3] else match[2] or 0)
    return (match[1], low, row[1], row[2], mode_order.index(row[7].split()[0]))


with open(args.csv, "w", newline="") as table:
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["ports", "direction", "clock", "period_ps", "min_ps", "max_ps", "reference",
                     "modes", "signoff_min_ps", "signoff_max_ps"])
    writer.writerows(sorted(rows, key=order))
