#!/usr/bin/env python3
# ===========================================================================
# memory_pins.py : draw memories' LEF pins into a GDS (trial)
# ===========================================================================

"""Draw each memory's LEF pins into its empty cell of a streamed GDS.

The kit's memories have no layout, so the stream leaves their cells empty.
This script fills each such cell with the port rectangles of the memory's
LEF, on each metal's drawing layer, with no obstruction and no device
layer. It is not part of the flow. It served the drc trial on shard run 11
and top run O (Whole sign-off runs, section 2.1.2), which showed that drawn
pins remove the top's M4.W.3 markers but make M4.S.2 markers between the
kit's own pins and supply bars, at both levels.

A cell that already holds shapes, a memory with no cell, an unknown layer
and an unparsed port line are errors. The GDS is rewritten in place.
"""

import argparse
import re
import sys

import klayout.db as db

# Drawing layers of the ASAP7 layer map (KLayout/asap7.lyp, "Mn drawing")
DRAWING = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60,
           "M7": 70, "M8": 80, "M9": 90}

RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def read_lef(path):
    """Return {macro: [(layer, x1, y1, x2, y2), ...]} of every pin's ports."""
    macros = {}
    macro = None
    in_pin = in_port = in_properties = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS":
                in_properties = True
            elif in_properties:
                in_properties = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
            elif key == "MACRO":
                macro = words[1]
                macros[macro] = []
            elif macro is None:
                continue
            elif key == "PIN":
                in_pin = True
            elif key == "PORT" and in_pin:
                in_port = True
            elif key == "LAYER" and in_port:
                layer = words[1].rstrip(";")
                if layer not in DRAWING:
                    sys.exit(f"{path}:{number}: layer {layer} has no drawing layer here")
            elif key == "RECT" and in_port:
                match = RECT.match(line)
                if not match or layer is None:
                    sys.exit(f"{path}:{number}: unparsed port line: {line.strip()}")
                macros[macro].append((layer,) + tuple(float(v) for v in match.groups()))
            elif key in ("POLYGON", "VIA") and in_port:
                sys.exit(f"{path}:{number}: {key} in a port is not handled")
            elif key == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                in_pin = in_port = False
            elif key == "END" and in_port and len(words) == 1:
                in_port = False
                layer = None
            elif key == "END" and in_pin and not in_port:
                in_pin = False
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    for lef in args.lef:
        for name, rects in read_lef(lef).items():
            if not rects:
                sys.exit(f"{lef}: macro {name} has no pin rectangle")
            cell = layout.cell(name)
            if cell is None:
                sys.exit(f"{args.gds}: no cell {name}")
            if not cell.is_empty():
                sys.exit(f"{args.gds}: cell {name} already holds shapes")
            for layer, x1, y1, x2, y2 in rects:
                index = layout.layer(DRAWING[layer], 0)
                cell.shapes(index).insert(db.Box(round(x1 / dbu), round(y1 / dbu),
                                                 round(x2 / dbu), round(y2 / dbu)))
            print(f"memory_pins: {name}: {len(rects)} pin rectangles drawn")
    layout.write(args.gds)


if __name__ == "__main__":
    main()
