#!/usr/bin/env python3
# ===========================================================================
# prefix_vias.py : give a level's via cells names of its own
# ===========================================================================

"""Rename the via cells of a streamed level's GDS after the level.

KLayout names the cell of each via that a DEF defines VIA_<name>, and
pdngen names its vias after their shape (VIA45_1_2_58_58, for one), so a
shard and the top can each hold a different via of the same name. When the
top's stream reads the shard's GDS, KLayout merges cells of one name, and
each such via then carries both levels' shapes. In top run M, the shard's
M4 pad of 124 by 96 nm joined the top's of 104 by 24 nm in every supply
stack of the top: sign-off drc found 78,814 markers of M4 and M5 width,
spacing and bends, and lvs a short between VDD, VSS and two signal nets.
With the level's name in front of each via cell, no two levels share one.
"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="GDS to rename in place")
parser.add_argument("--level", required=True, help="the level's top cell")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.level)
if top is None:
    sys.exit(f"prefix_vias.py: no cell {args.level} in {args.gds}")

prefix = args.level + "_"
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
        renamed += 1
names = [cell.name for cell in layout.each_cell()]
if len(names) != len(set(names)):
    sys.exit("prefix_vias.py: two cells share a name after renaming")

layout.write(args.gds)
print(f"prefix_vias.py: {renamed} via cells of {args.level} renamed to {prefix}VIA_*")
