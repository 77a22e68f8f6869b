#!/usr/bin/env python3
# ===========================================================================
# xprop_unreset_ready.py : top netlist with an output flop never reset
# ===========================================================================

"""Writes a copy of the top netlist in which the flop behind one output
takes its own output as its next state, so no reset reaches it."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "sim"))

import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", default="host_req_ready")
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()

    text, modules = netlist.read(args.good)
    top = modules["pht_top"]
    drivers = top.drivers()

    # Back from the port through buffers and inverters to its flop
    net = args.port
    flop = None
    for _ in range(16):
        if net not in drivers:
            break
        instance, _ = drivers[net]
        if re.match(r"^(SDF|DFF)", instance.master):
            flop = instance
            break
        if not re.match(r"^(BUF|INV|HB)", instance.master):
            break
        net = instance.pins["A"]
    if flop is None:
        sys.exit(f"no flop found behind {args.port}")

    output = flop.pins.get("QN", flop.pins.get("Q"))
    text = netlist.connect(text, flop, "D", output)
    pathlib.Path(args.bad).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.bad).write_text(text)
    print(f"{args.port}: {flop.plain_name} D from its own output {output}")


if __name__ == "__main__":
    main()
