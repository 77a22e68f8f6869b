#!/usr/bin/env python3
# ===========================================================================
# check_scan_shift.py : scan shift through every chain of pht_top
# ===========================================================================

"""Shifts random streams through every scan chain of the assembled netlist and
checks each chain's length, inversion and clock against the chain reports."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import netlist
import simlib

MARGIN = 64


def read_chains(report, path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 3:
            continue
        if not fields[0].isdigit() or not fields[2].isdigit():
            report.stop(f"{path}: cannot read '{line[:60]}'")
        names = [name.replace("\\[", "[").replace("\\]", "]") for name in fields[3:]]
        chains[int(fields[0])] = (fields[1], int(fields[2]), names)
    return chains


def read_shift(report, log, chains):
    outputs = {}
    inputs = {0: 0}
    for line in log.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT":
            edge = int(fields[1])
            if len(fields[2]) != chains or len(fields[3]) != chains:
                report.stop(f"shift line of {len(fields[2])} bits, {chains} expected")
            outputs[edge] = fields[2][::-1]
            inputs[edge] = fields[3][::-1]
    if "SHIFT END" not in log or not outputs:
        report.stop("the shift run did not finish")
    return outputs, inputs


def chain_streams(outputs, inputs, chain, last):
    """Bit e of the first number is scan_out after e edges, bit e of the
    second is the scan_in taken at edge e + 1."""
    seen = 0
    shifted = 0
    unknown = False
    for edge in range(last + 1):
        if edge in outputs:
            value = outputs[edge][chain]
            unknown = unknown or value not in "01"
            seen |= (value == "1") << edge
        value = inputs[edge][chain] if edge > 0 else "0"
        shifted |= (value == "1") << edge
    return seen, shifted, unknown


def delays(seen, shifted, last):
    """Every delay d and inversion for which scan_out after e edges equals
    the scan_in of edge e - d, for every e from d to last."""
    found = []
    for delay in range(1, last - MARGIN + 1):
        count = last - delay + 1
        mask = (1 << count) - 1
        late = (seen >> delay) & mask
        early = shifted & mask
        if late == early:
            found.append((delay, 0))
        elif late == early ^ mask:
            found.append((delay, 1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--shard-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--shard-chains", required=True)
    parser.add_argument("--limit", type=int, default=500, help="longest chain allowed")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=600)
    parser.add_argument("--run-timeout", type=int, default=120)
    args = parser.parse_args()

    report = simlib.Report("check-scan-shift", args.report)
    work = pathlib.Path(args.work)
    sources = [args.top_netlist, args.shard_netlist, args.top_chains, args.shard_chains]
    simlib.require(report, sources + simlib.macro_models())
    report.note(f"netlists {args.top_netlist}, {args.shard_netlist}")

    shard_chain_count = simlib.package_value("SHARD_SCAN_CHAINS")
    hub_chain_count = simlib.package_value("HUB_SCAN_CHAINS")
    shard_count = simlib.package_value("SHARD_COUNT")
    hub_base = shard_count * shard_chain_count
    chain_count = hub_base + hub_chain_count

    # =======================================================================
    # Chain reports against the netlists
    # =======================================================================

    shard_chains = read_chains(report, args.shard_chains)
    top_chains = read_chains(report, args.top_chains)
    report.check(sorted(shard_chains) == list(range(shard_chain_count)),
                 f"{args.shard_chains} holds chains 0 to {shard_chain_count - 1}")
    report.check(sorted(top_chains) == list(range(hub_base, chain_count)),
                 f"{args.top_chains} holds chains {hub_base} to {chain_count - 1}")

    expected = {}
    for port in range(chain_count):
        if port < hub_base:
            source = shard_chains.get(port % shard_chain_count)
            owner = f"u_shard{port // shard_chain_count} chain {port % shard_chain_count}"
        else:
            source = top_chains.get(port)
            owner = f"hub chain {port}"
        if source is not None:
            expected[port] = (owner, source[0], source[1])

    longest = max(length for _, _, length in expected.values()) if expected else 0
    report.check(longest <= args.limit, f"longest chain in the reports {longest} flops, limit {args.limit}")

    _, top_modules = netlist.read(args.top_netlist)
    _, shard_modules = netlist.read(args.shard_netlist)
    if "pht_top" not in top_modules or "pht_shard" not in shard_modules:
        report.stop("the netlists do not hold modules pht_top and pht_shard")
    report.check(top_modules["pht_top"].ports.get("scan_in", (None, 0))[1] == chain_count,
                 f"pht_top has {chain_count} scan inputs")
    for label, module, chains in (("shard", shard_modules["pht_shard"], shard_chains),
                                  ("top", top_modules["pht_top"], top_chains)):
        flops = {instance.plain_name for instance in module.instances if instance.master.startswith("SDF")}
        listed = [name for _, _, names in chains.values() for name in names]
        counts = collections.Counter(listed)
        report.check(len(listed) == len(flops) and set(listed) == flops and max(counts.values(), default=1) == 1,
                     f"{label} netlist: {len(flops)} scan flops, {len(listed)} in the chain report, "
                     f"{len(set(listed) - flops)} not in the netlist, {len(flops - set(listed))} in no chain")
        shorts = [chain for chain, (_, length, names) in chains.items() if length != len(names)]
        report.check(not shorts, f"{label} chain report: flop count equals the names listed"
                     + (f" (not chains {shorts})" if shorts else ""))

    # =======================================================================
    # Shift runs
    # =======================================================================

    cycles = args.limit + 200
    models = work / "cells.v"
    simlib.cell_models(report, [args.top_netlist, args.shard_netlist], models)
    binary = simlib.verilator_build(report, "scan_shift_tb",
                                    [simlib.SIM_DIR / "scan_shift_tb.sv", args.top_netlist, args.shard_netlist,
                                     *simlib.macro_models(), models],
                                    work, args.threads, args.build_timeout, {"CHAINS": chain_count})

    runs = {}
    for index, clocks in enumerate(("both", "clk", "ring_clk")):
        log = simlib.run(report, f"shift on {clocks}",
                         [binary, f"+clocks={clocks}", f"+cycles={cycles}", f"+seed={index + 1}",
                          "+verilator+rand+reset+2", f"+verilator+seed+{index + 1}"],
                         work / f"shift_{clocks}.log", args.run_timeout)
        runs[clocks] = read_shift(report, log, chain_count)

    # =======================================================================
    # Chains
    # =======================================================================

    rows = []
    for port in range(chain_count):
        if port not in expected:
            report.fail(f"scan_out[{port}]: no chain in the reports")
            continue
        owner, clock, length = expected[port]

        outputs, inputs = runs["both"]
        last = max(outputs)
        seen, shifted, unknown = chain_streams(outputs, inputs, port, last)
        found = delays(seen, shifted, last)
        measured = " or ".join(f"{'inverted ' if inverted else ''}after {delay} edges"
                               for delay, inverted in found) or "never"
        inversion = length % 2
        report.check(not unknown and found == [(length, inversion)],
                     f"scan_out[{port}], {owner} on {clock}: {length} flops in the report, "
                     f"pattern out {measured}")

        # A chain shifts on its own clock only
        own_run, other_run = ("clk", "ring_clk") if clock == "clk" else ("ring_clk", "clk")
        outputs, inputs = runs[own_run]
        seen, shifted, unknown = chain_streams(outputs, inputs, port, last)
        own = delays(seen, shifted, last)
        outputs, _ = runs[other_run]
        held = len({outputs[edge][port] for edge in outputs}) == 1
        report.check(own == [(length, inversion)] and held,
                     f"scan_out[{port}] shifts on {clock} alone and holds with {other_run} alone")
        rows.append((port, owner, clock, length, found[0][0] if len(found) == 1 else measured,
                     "yes" if found and found[0][1] else "no"))

    report.table("Chains seen at the ports", ["port", "chain", "clock", "report", "seen", "inverted"], rows)
    lengths = collections.Counter(clock for _, _, clock, _, _, _ in rows)
    report.note(f"{len(rows)} chains checked: {lengths.get('clk', 0)} on clk, {lengths.get('ring_clk', 0)} on ring_clk, "
                f"{sum(row[3] for row in rows)} flops")
    report.finish()


if __name__ == "__main__":
    main()
