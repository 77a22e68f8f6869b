#!/usr/bin/env python3
# ===========================================================================
# check_gate_mbist.py : memory BIST of the assembled netlist
# ===========================================================================

"""Starts BIST over the ring on the assembled netlist, checks that every
macro runs March C- to the end within the limit and that the ring reports
each result, once clean and once with a stuck bit in one named macro."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import netlist
import simlib

TABLE_MEMORIES = 8
HUB_MEMORIES = 3
NODES = 5
READY_LIMIT = 300
PREFIX = "gate_mbist_tb.dut."
SUFFIX = ".u_march"

# Hub BIST_STATUS fail bits (interface specification, section 6.3)
HUB_BITS = {
    "u_free_frames.u_memory.u_macro": 0,
    "u_waiters.u_list_a.u_memory.u_macro": 1,
    "u_waiters.u_list_b.u_memory.u_macro": 2,
}


def status_bit(name):
    """Ring node and BIST_STATUS fail bit that report a macro."""
    match = re.fullmatch(r"u_shard(\d+)\.u_table_b(\d)w(\d)\.u_macro", name)
    if match:
        return int(match.group(1)) + 1, 4 * int(match.group(2)) + int(match.group(3))
    if name in HUB_BITS:
        return 0, HUB_BITS[name]
    return None


def macro_names(top_netlist, shard_netlist):
    _, top_modules = netlist.read(top_netlist)
    _, shard_modules = netlist.read(shard_netlist)
    shard_macros = [instance.plain_name for instance in shard_modules["pht_shard"].instances
                    if instance.master in simlib.MACRO_MODELS]
    names = []
    for instance in top_modules["pht_top"].instances:
        if instance.master in simlib.MACRO_MODELS:
            names.append(instance.plain_name)
        elif instance.master == "pht_shard":
            names += [f"{instance.plain_name}.{name}" for name in shard_macros]
    return sorted(names)


def read_run(log):
    run = {"ready": None, "node_id": {}, "start": {}, "hold": None, "march": {}, "done": {},
           "final": {}, "ready_after": None, "start_time": None, "ring": [], "faulty": [], "end": False}
    for line in log.splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "READY":
            run["ready"] = int(fields[1])
        elif key == "NODE_ID":
            run["node_id"][int(fields[1])] = fields[2]
        elif key == "START_TIME":
            run["start_time"] = float(fields[1])
        elif key == "START":
            run["start"][int(fields[1])] = fields[2]
        elif key == "HOLD":
            run["hold"] = int(fields[1], 16) if re.fullmatch(r"[0-9a-f]{4}", fields[1]) else 0
        elif key == "MARCH":
            name = fields[1]
            if name.startswith(PREFIX) and name.endswith(SUFFIX):
                name = name[len(PREFIX):-len(SUFFIX)]
            run["march"].setdefault(name, []).append(float(fields[2]))
        elif key == "DONE":
            run["done"][int(fields[1])] = (int(fields[2], 16), int(fields[3]))
        elif key == "FINAL":
            run["final"][int(fields[1])] = int(fields[2], 16) if re.fullmatch(r"[0-9a-f]{4}", fields[2]) else None
        elif key == "READY_AFTER":
            run["ready_after"] = int(fields[1])
        elif key.startswith("RING_"):
            run["ring"].append(line)
        elif key == "END":
            run["end"] = True
        elif "stuck at 1 in" in line:
            run["faulty"].append(line.split("stuck at 1 in")[1].strip())
    return run


def judge(report, label, run, macros, expected_bits, limit):
    """Checks one run. expected_bits maps node to its fail bits."""
    report.check(run["end"], f"{label}: the run reached its end")
    report.check(run["ready"] is not None and run["ready"] <= READY_LIMIT,
                 f"{label}: host_req_ready up {run['ready']} cycles after the resets, limit {READY_LIMIT}")
    ids = [run["node_id"].get(node) for node in range(NODES)]
    report.check(ids == ["0001"] + ["0002"] * (NODES - 1), f"{label}: NODE_ID of nodes 0 to 4 reads {ids}")
    report.check(not run["ring"], f"{label}: every ring command answered"
                 + (f" (not {run['ring'][0]})" if run["ring"] else ""))
    starts = [run["start"].get(node) for node in range(NODES)]
    report.check(starts == ["0001"] * NODES, f"{label}: BIST_CTRL writes accepted at nodes 0 to 4 ({starts})")
    report.check(run["hold"] is not None and run["hold"] & 0x2000 != 0,
                 f"{label}: test hold read at the hub before the shard starts")

    finish = {}
    for name in macros:
        times = run["march"].get(name, [])
        if len(times) == 1 and run["start_time"] is not None:
            finish[name] = round(times[0] - run["start_time"])
        else:
            report.fail(f"{label}: {name} ran March C- to the end {len(times)} times, once expected")
    late = [name for name, cycles in finish.items() if cycles > limit]
    for name in late:
        report.fail(f"{label}: {name} finished March C- {finish[name]} cycles after the first start, limit {limit}")
    if finish:
        report.check(len(finish) == len(macros) and not late,
                     f"{label}: {len(finish)} of {len(macros)} macros ran March C- to the end, "
                     f"{min(finish.values())} to {max(finish.values())} cycles after the first start, limit {limit}")
    strangers = sorted(set(run["march"]) - set(macros))
    report.check(not strangers, f"{label}: no March C- seen on other instances" + (f" ({strangers})" if strangers else ""))

    for node in range(NODES):
        done = run["done"].get(node)
        final = run["final"].get(node)
        want = expected_bits.get(node, 0)
        if done is None:
            report.fail(f"{label}: node {node} never read done")
            continue
        status, cycle = done
        report.check(status & 0xff == want and cycle <= limit + 200,
                     f"{label}: node {node} BIST_STATUS {status:04x} read {cycle} cycles after the first start, "
                     f"fail bits {status & 0xff:02x}, {want:02x} expected")
        report.check(final is not None and final & 0xc000 == 0x4000 and final & 0xff == want,
                     f"{label}: node {node} BIST_STATUS after the run {final if final is None else format(final, '04x')}, "
                     f"done with fail bits {want:02x} expected")
    report.check(run["ready_after"] is not None,
                 f"{label}: host_req_ready up again {run['ready_after']} cycles after every node read done")
    return finish


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--shard-netlist", required=True)
    parser.add_argument("--fault", required=True, help="text naming one macro instance")
    parser.add_argument("--limit", type=int, default=30000, help="cycles from the first start")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=600)
    parser.add_argument("--run-timeout", type=int, default=300)
    args = parser.parse_args()

    report = simlib.Report("check-gate-mbist", args.report)
    work = pathlib.Path(args.work)
    simlib.require(report, [args.top_netlist, args.shard_netlist, *simlib.macro_models()])
    report.note(f"netlists {args.top_netlist}, {args.shard_netlist}")

    # =======================================================================
    # Macros
    # =======================================================================

    macros = macro_names(args.top_netlist, args.shard_netlist)
    count = simlib.package_value("SHARD_COUNT") * TABLE_MEMORIES + HUB_MEMORIES
    report.check(len(macros) == count, f"{len(macros)} macros in the netlists, {count} expected")
    unmapped = [name for name in macros if status_bit(name) is None]
    report.check(not unmapped, "every macro has a BIST_STATUS fail bit" + (f" (not {unmapped})" if unmapped else ""))
    targets = [name for name in macros if args.fault in name]
    if len(targets) != 1:
        report.stop(f"fault text '{args.fault}' names {len(targets)} macros, one needed")
    fault_node, fault_bit = status_bit(targets[0])

    # =======================================================================
    # Runs
    # =======================================================================

    models = work / "cells.v"
    simlib.cell_models(report, [args.top_netlist, args.shard_netlist], models)
    binary = simlib.verilator_build(report, "gate_mbist_tb",
                                    [simlib.SIM_DIR / "gate_mbist_tb.sv", simlib.SIM_DIR / "march_monitor.sv",
                                     args.top_netlist, args.shard_netlist, *simlib.macro_models(), models],
                                    work, args.threads, args.build_timeout, {"CHAINS": simlib.chain_count()})

    log = simlib.run(report, "clean BIST run",
                     [binary, f"+limit={args.limit}", "+verilator+rand+reset+2", "+verilator+seed+1"], work / "clean.log", args.run_timeout)
    clean = read_run(log)
    report.check(not clean["faulty"], "clean run: no macro model reports an injected fault")
    clean_finish = judge(report, "clean run", clean, macros, {}, args.limit)

    log = simlib.run(report, f"BIST run with a fault in {targets[0]}",
                     [binary, f"+bist_fault={args.fault}", f"+limit={args.limit}", "+verilator+rand+reset+2",
                      "+verilator+seed+2"],
                     work / "fault.log", args.run_timeout)
    fault = read_run(log)
    injected = [name[len(PREFIX):] if name.startswith(PREFIX) else name for name in fault["faulty"]]
    report.check(injected == [targets[0]], f"fault run: stuck bit injected in {injected}, {targets[0]} alone expected")
    judge(report, "fault run", fault, macros, {fault_node: 1 << fault_bit}, args.limit)
    named = [name for name in macros
             if fault["final"].get(status_bit(name)[0], 0) is not None
             and fault["final"].get(status_bit(name)[0], 0) & (1 << status_bit(name)[1])]
    report.check(named == [targets[0]], f"fault run: the ring names {named} as failing, {targets[0]} expected")

    # =======================================================================
    # Summary
    # =======================================================================

    rows = []
    for name in macros:
        node, bit = status_bit(name)
        final_clean = clean["final"].get(node)
        final_fault = fault["final"].get(node)
        rows.append((name, node, bit, clean_finish.get(name, "none"),
                     "fail" if final_clean is None or final_clean & (1 << bit) else "pass",
                     "fail" if final_fault is None or final_fault & (1 << bit) else "pass"))
    report.table(f"Macros, March C- end in cycles after the first start (limit {args.limit})",
                 ["macro", "node", "bit", "cycles", "clean", "fault run"], rows)
    report.finish()


if __name__ == "__main__":
    main()
