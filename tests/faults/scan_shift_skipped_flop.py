#!/usr/bin/env python3
# ===========================================================================
# scan_shift_skipped_flop.py : shard netlist with one chain flop bypassed
# ===========================================================================

"""Writes a copy of the shard netlist in which one flop of one scan chain is
bypassed, so that chain is one flop shorter than its report says."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "sim"))

import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the shard")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100, help="flop bypassed, counted from scan_in")
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()

    names = None
    for line in pathlib.Path(args.chains).read_text().splitlines()[1:]:
        fields = line.split()
        if fields and fields[0] == str(args.chain):
            names = [name.replace("\\[", "[").replace("\\]", "]") for name in fields[3:]]
    if names is None or args.position + 1 >= len(names):
        sys.exit(f"chain {args.chain} has no flop {args.position + 1}")

    text, modules = netlist.read(args.good)
    instances = {instance.plain_name: instance for instance in modules["pht_shard"].instances}
    skipped = instances[names[args.position]]
    following = instances[names[args.position + 1]]

    # The next flop takes its scan input from the bypassed flop's source
    text = netlist.connect(text, following, "SI", skipped.pins["SI"])
    pathlib.Path(args.bad).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.bad).write_text(text)
    print(f"chain {args.chain}: {skipped.plain_name} bypassed, {following.plain_name} SI from {skipped.pins['SI']}")


if __name__ == "__main__":
    main()
