#!/usr/bin/env python3
# ===========================================================================
# nested_bars_off_bar.py : a marker list with two markers in the hub
# ===========================================================================

"""Copy the top's drc marker list and add one M4.W.3 and one M4.S.2 marker
at a place in the hub, far from any shard memory, which
check_nested_bars.py must both report."""

import sys

good, bad = sys.argv[1:3]
with open(good) as source, open(bad, "w") as target:
    target.write(source.read())
    target.write("M4.W.3 100.000 100.000 100.000 100.096\n")
    target.write("M4.S.2 100.500 100.000 100.500 100.024\n")
