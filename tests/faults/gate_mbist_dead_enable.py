#!/usr/bin/env python3
# ===========================================================================
# gate_mbist_dead_enable.py : top netlist with one macro never enabled
# ===========================================================================

"""Writes a copy of the top netlist in which the chip enable of one macro is
tied low, so BIST can neither write nor read that macro."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "sim"))

import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instance", default="u_waiters.u_list_a.u_memory.u_macro")
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()

    text, modules = netlist.read(args.good)
    instances = {instance.plain_name: instance for instance in modules["pht_top"].instances}
    if args.instance not in instances:
        sys.exit(f"{args.instance} is not in {args.good}")
    macro = instances[args.instance]

    text = netlist.connect(text, macro, "ce_in", "1'b0")
    pathlib.Path(args.bad).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.bad).write_text(text)
    print(f"{args.instance}: ce_in tied low, was {macro.pins['ce_in']}")


if __name__ == "__main__":
    main()
