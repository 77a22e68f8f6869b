#!/usr/bin/env python3
# ===========================================================================
# check_xprop.py : unknown values on pht_top outputs after reset
# ===========================================================================

"""Runs a short four-state simulation of the assembled netlist from unknown
flop state and checks that no valid, ready or strobe output is unknown after
the reset, and that no data output is unknown while its valid is high."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import netlist
import simlib

CONTROL = ["host_req_ready", "host_rsp_valid", "mem_fetch_valid", "ring_out_valid"]
DATA = {"host_rsp_data": "host_rsp_valid", "mem_fetch_data": "mem_fetch_valid", "ring_out_data": "ring_out_valid"}
CONTROL_NAME = re.compile(r"(^|_)(valid|ready|strobe|stb|en|enable|pulse)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--shard-netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--build-timeout", type=int, default=300)
    parser.add_argument("--run-timeout", type=int, default=300)
    args = parser.parse_args()

    report = simlib.Report("check-xprop", args.report)
    work = pathlib.Path(args.work)
    simlib.require(report, [args.top_netlist, args.shard_netlist, *simlib.macro_models()])
    report.note(f"netlists {args.top_netlist}, {args.shard_netlist}")

    _, top_modules = netlist.read(args.top_netlist)
    _, shard_modules = netlist.read(args.shard_netlist)
    if "pht_top" not in top_modules or "pht_shard" not in shard_modules:
        report.stop("the netlists do not hold modules pht_top and pht_shard")
    top = top_modules["pht_top"]

    # Every single-bit output named as a valid, ready or strobe is watched
    controls = sorted(name for name, (direction, width) in top.ports.items()
                      if direction == "output" and width == 1 and CONTROL_NAME.search(name))
    report.check(controls == sorted(CONTROL), f"control outputs of pht_top {controls}, watched {sorted(CONTROL)}")

    # =======================================================================
    # Run
    # =======================================================================

    models = work / "cells.v"
    simlib.cell_models(report, [args.top_netlist, args.shard_netlist], models)
    binary = work / "xprop.vvp"
    sources = [simlib.SIM_DIR / "xprop_tb.sv", args.top_netlist, args.shard_netlist,
               *simlib.macro_models(), models]
    simlib.run(report, "Icarus compile",
               ["iverilog", "-g2012", "-s", "xprop_tb", f"-Pxprop_tb.CHAINS={simlib.chain_count()}", "-o", binary, *sources],
               work / "compile.log", args.build_timeout)
    log = simlib.run(report, "four-state run", ["vvp", "-n", binary], work / "run.log", args.run_timeout)

    values = {}
    unknown = {}
    for line in log.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "UNKNOWN":
            unknown[fields[1]] = (int(fields[2]), int(fields[3]))
        elif len(fields) >= 2 and fields[0] in ("READY", "REQUESTS", "RESPONSES", "FETCHES"):
            values[fields[0]] = int(fields[1])
        elif len(fields) == 3 and fields[0] == "CHECKED":
            values["CHECKED"] = (int(fields[1]), int(fields[2]))
        elif fields and fields[0] == "END":
            values["END"] = True
    if not values.get("END") or "CHECKED" not in values:
        report.stop("the four-state run did not reach its end")

    # =======================================================================
    # Results
    # =======================================================================

    first, last = values["CHECKED"]
    report.check(values.get("READY", 10 ** 9) <= 300,
                 f"host_req_ready up {values.get('READY')} cycles after the resets, limit 300")
    report.check(values.get("REQUESTS") == 7 and values.get("RESPONSES") == 7 and values.get("FETCHES") == 2,
                 f"traffic: {values.get('REQUESTS')} of 7 requests taken, {values.get('RESPONSES')} of 7 responses, "
                 f"{values.get('FETCHES')} of 2 fetches")
    rows = []
    for name in CONTROL:
        count, cycle = unknown.get(name, (None, None))
        report.check(count == 0, f"{name} known from reset cycle {first} to cycle {last}"
                     + ("" if count == 0 else f": unknown at {count} edges, first at cycle {cycle}"))
        rows.append((name, "control", "every edge", count, cycle if count else ""))
    for name, valid in DATA.items():
        count, cycle = unknown.get(name, (None, None))
        report.check(count == 0, f"{name} known while {valid} is high"
                     + ("" if count == 0 else f": unknown at {count} edges, first at cycle {cycle}"))
        rows.append((name, "data", f"{valid} high", count, cycle if count else ""))
    report.table("Outputs, unknown values seen (cycles of clk from the start of the reset)",
                 ["output", "kind", "checked", "unknown", "first"], rows)

    report.finish()


if __name__ == "__main__":
    main()
