#!/usr/bin/env python3
# ===========================================================================
# maps_wrong_tables.py : interface specification with wrong map rows
# ===========================================================================

"""Writes a copy of the interface specification with one wrong row or more
in each map table, each kept to the width of the row it replaces."""

import argparse
import pathlib
import re
import sys


def edit(text, pattern, replace, what):
    """One row whose start matches pattern, changed by replace."""
    found = [match for match in re.finditer(pattern, text, re.M)]
    if len(found) != 1:
        sys.exit(f"{what}: {len(found)} rows match '{pattern}', one expected")
    match = found[0]
    row = text[match.start():text.index("\n", match.start())]
    changed = replace(row)
    if changed == row or len(changed) != len(row):
        sys.exit(f"{what}: the row '{row}' could not be changed in place")
    return text[:match.start()] + changed + text[match.start() + len(row):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("interface")
    parser.add_argument("out")
    args = parser.parse_args()

    text = pathlib.Path(args.interface).read_text()

    # Node order: shards 1 and 2 swapped
    text = edit(text, r"^2 +shard 1 +``u_shard1/", lambda row: row.replace("1", "2"), "node order")
    text = edit(text, r"^3 +shard 2 +``u_shard2/", lambda row: row.replace("2", "1"), "node order")

    # Registers: the hub's epoch as zero after the resets
    text = edit(text, r"^hub +0x04 +EPOCH +R +0x0001", lambda row: row.replace("0x0001", "0x0000"), "registers")

    # BIST map: shard 3's bank 0 word 1 on the bit of word 2
    text = edit(text, r"^``u_shard3/u_table_b0w1\.u_macro`` .* 1$", lambda row: row[:-1] + "2", "BIST map")

    # Scan map: chain 5 a flop short, the hub's ring_clk chain on the core clock
    text = edit(text, r"^5 +``scan_in\[5\]`` +``scan_out\[5\]`` +\d+ ",
                lambda row: re.sub(r"(``scan_out\[5\]`` +)(\d+)",
                                   lambda count: count.group(1) + str(int(count.group(2)) - 1), row),
                "scan map")
    text = edit(text, r"^(\d+) +``scan_in\[\1\]`` .*``ring_clk`` +hub",
                lambda row: row.replace("``ring_clk``", "``clk``     "), "scan map")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
