#!/usr/bin/env python3
# ===========================================================================
# flat_timing_heavy_wires.py : SPEF with every wire ten times heavier
# ===========================================================================

import sys

SCALE = 10.0

source_path, target_path = sys.argv[1], sys.argv[2]
section = None
with open(source_path) as source, open(target_path, "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0] in ("*CAP", "*RES", "*CONN", "*END"):
            section = fields[0]
        elif fields and fields[0] == "*D_NET":
            fields[2] = f"{float(fields[2]) * SCALE:.6g}"
            line = " ".join(fields) + "\n"
        elif section in ("*CAP", "*RES") and fields and fields[0].isdigit():
            fields[-1] = f"{float(fields[-1]) * SCALE:.6g}"
            line = " ".join(fields) + "\n"
        target.write(line)
