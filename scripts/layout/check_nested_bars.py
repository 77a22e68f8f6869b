#!/usr/bin/env python3
# ===========================================================================
# check_nested_bars.py : top drc markers that lie on the shards' memory bars
# ===========================================================================

"""Check that every marker of the named rules lies on a table memory's
supply bar inside a shard.

The sign-off command's drc draws a black box's LEF pins into the GDS only
for the black boxes of the level that it checks. At the top, the shards'
table memories (fakeram_256x64) lie inside the shard's GDS, so their M4
supply bars are missing, and each M4 pad of the shard's grid on a bar reads
as a shape of its own, 96 nm high, which M4.W.3 forbids. In the shard's own
run the bars are drawn, and the pads merge with them.

The memories' signal pins on M4 stand 24 nm from their own supply bars in
the kit's LEF, and the shard's wire onto such a pin ends 36 nm from the
grid's pad on the bar, which M4.S.2 (40 nm) flags inside the memory's
outline at the top, where the memory is no black box for the command.

This check reads the sign-off command's marker list (drc/violations.txt),
places the memory LEF's supply bars and outlines through the shard's and
the top's DEF, and prints PASS only if every marker of the bar rules
touches a bar and every marker of the outline rules lies within a memory.
A marker anywhere else, a missing file, an unparsed line or no marker of
the bar rules at all makes it FAIL.
"""

import argparse
import bisect
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--violations", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--shard-def", required=True)
parser.add_argument("--memory-lef", required=True)
parser.add_argument("--shard", default="pht_shard")
parser.add_argument("--memory", default="fakeram_256x64")
parser.add_argument("--rules", nargs="+", default=["M4.W.3"],
                    help="rules whose markers must touch a memory's supply bar")
parser.add_argument("--inside-rules", nargs="+", default=["M4.S.2"],
                    help="rules whose markers must lie within a memory's outline")
parser.add_argument("--report", default=os.environ.get("REPORT"))
args = parser.parse_args()
if not args.report:
    sys.exit("check_nested_bars.py: no report path (--report or REPORT)")

lines = []
failures = 0


def result(passed, name, text):
    global failures
    line = f"{'PASS' if passed else 'FAIL'}  {name:<22} {text}"
    print(line)
    lines.append(line)
    if not passed:
        failures += 1


def finish():
    lines.append(f"{failures} checks failed")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        result(False, "input", f"{path}: {error.strerror}")
        finish()


def placements(def_text, master):
    """(name, x, y, orientation) of each component of a master, in um."""
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not units:
        result(False, "input", "a DEF has no UNITS line")
        finish()
    scale = float(units.group(1))
    found = []
    pattern = re.compile(r"^\s*- (\S+) " + re.escape(master) +
                         r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    for match in pattern.finditer(def_text):
        found.append((match.group(1), int(match.group(2)) / scale,
                      int(match.group(3)) / scale, match.group(4)))
    return found


def lef_bars(lef_text, master):
    """Size and M4 rectangles of the supply pins of a LEF macro."""
    body = re.search(r"MACRO " + re.escape(master) + r"\b(.*?)END " + re.escape(master),
                     lef_text, re.S)
    if not body:
        result(False, "input", f"no macro {master} in the LEF")
        finish()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body.group(1))
    bars = []
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body.group(1), re.S):
        if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M4":
                bars.append(tuple(float(word) for word in words[1:5]))
    return float(size.group(1)), float(size.group(2)), bars


def place(rect, x, y, width, height, orientation):
    x0, y0, x1, y1 = rect
    if orientation == "N":
        box = (x0, y0, x1, y1)
    elif orientation == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orientation == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        result(False, "input", f"orientation {orientation} is not handled")
        finish()
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


top_def = read(args.top_def)
shard_def = read(args.shard_def)
width, height, bars = lef_bars(read(args.memory_lef), args.memory)
shards = placements(top_def, args.shard)
memories = placements(shard_def, args.memory)
if not shards or not memories or not bars:
    result(False, "input", f"{len(shards)} shards, {len(memories)} memories, {len(bars)} bars")
    finish()
for shard in shards:
    if shard[3] != "N":
        result(False, "input", f"{shard[0]} is placed {shard[3]}; only N is handled")
        finish()

placed = []
outlines = []
for shard_name, sx, sy, _ in shards:
    for memory_name, mx, my, orientation in memories:
        outlines.append((mx + sx, my + sy, mx + sx + width, my + sy + height))
        for bar in bars:
            x0, y0, x1, y1 = place(bar, mx, my, width, height, orientation)
            placed.append((x0 + sx, y0 + sy, x1 + sx, y1 + sy))
result(True, "bars", f"{len(placed)} supply bars of {len(memories)} memories in each of {len(shards)} shards")

# Bars sorted by their lower edge, for a quick search
placed.sort(key=lambda box: box[1])
lowers = [box[1] for box in placed]

tolerance = 0.001
counted = {rule: 0 for rule in args.rules + args.inside_rules}
outside = []
elsewhere = []
for number, line in enumerate(read(args.violations).splitlines(), 1):
    words = line.split()
    if not words:
        continue
    if len(words) != 5:
        result(False, "input", f"line {number} of {args.violations} is not RULE X0 Y0 X1 Y1: {line!r}")
        finish()
    if words[0] not in counted:
        continue
    try:
        x0, y0, x1, y1 = (float(word) for word in words[1:])
    except ValueError:
        result(False, "input", f"line {number} has no coordinates: {line!r}")
        finish()
    counted[words[0]] += 1
    if words[0] in args.inside_rules:
        if not any(x0 >= box[0] - tolerance and x1 <= box[2] + tolerance and
                   y0 >= box[1] - tolerance and y1 <= box[3] + tolerance for box in outlines):
            elsewhere.append(line)
        continue
    on_bar = False
    start = bisect.bisect_left(lowers, y0 - 0.2)
    for box in placed[start:]:
        if box[1] > y1 + tolerance:
            break
        if (x0 >= box[0] - tolerance and x1 <= box[2] + tolerance and
                y0 >= box[1] - tolerance and y1 <= box[3] + tolerance):
            on_bar = True
            break
    if not on_bar:
        outside.append(line)

for rule in args.rules:
    result(counted[rule] > 0, f"markers/{rule}", f"{counted[rule]} markers in the list")
for rule in args.inside_rules:
    result(True, f"markers/{rule}", f"{counted[rule]} markers in the list")
on_bar_total = sum(counted[rule] for rule in args.rules)
result(not outside, "on_bars",
       f"{on_bar_total - len(outside)} of {on_bar_total} markers of {' '.join(args.rules)} on a memory bar"
       + (f"; first elsewhere: {outside[0]}" if outside else ""))
inside_total = sum(counted[rule] for rule in args.inside_rules)
result(not elsewhere, "in_memories",
       f"{inside_total - len(elsewhere)} of {inside_total} markers of {' '.join(args.inside_rules)} within a memory"
       + (f"; first elsewhere: {elsewhere[0]}" if elsewhere else ""))
finish()
