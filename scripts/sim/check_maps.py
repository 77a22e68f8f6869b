#!/usr/bin/env python3
# ===========================================================================
# check_maps.py : ring, register, BIST and scan maps against the netlists
# ===========================================================================

"""Compares the map tables of the interface specification with the routed
netlists of pht_top and pht_shard."""

import argparse
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import netlist
import simlib

# Titles and headings of the tables, by section title without its number
NODE_ORDER = ("Node order", ["Hop", "Node", "Instance"])
REGISTERS = ("Registers of each node", ["Node", "Address", "Name", "Access", "Reset", "Contents"])
MEMORIES = ("Memories under test", ["Instance", "Memory", "Macro", "Node", "Fail bit"])
CHAINS = ("Chains", ["Chain", "Scan input", "Scan output", "Flops", "Clock", "Partition"])

PREFIX = "gate_mbist_tb.dut."
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF)")
DONE = 0x4000
RUNNING = 0x8000
FAIL_FIELD = 0xff


# ===========================================================================
# Tables of the document
# ===========================================================================

RULE = re.compile(r"^=+( +=+)*\s*$")
UNDERLINE = re.compile(r"^([=\-.~^])\1+\s*$")


def cell_text(text):
    return " ".join(text.replace("``", "").replace("\\-", "-").split())


def simple_table(lines, start):
    """Header and rows of the simple table whose top rule is lines[start]."""
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[start])]
    rules = [start]
    index = start + 1
    while index < len(lines) and len(rules) < 3:
        if RULE.match(lines[index]):
            rules.append(index)
        index += 1
    if len(rules) < 3:
        return None

    def cells(line):
        found = []
        for number, (left, _) in enumerate(columns):
            end = len(line) if number == len(columns) - 1 else columns[number + 1][0]
            found.append(line[left:end])
        return found

    head = [cell_text(cell) for cell in cells(lines[rules[0] + 1])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        parts = cells(line)
        if parts[0].strip() or not rows:
            rows.append(parts)
        else:
            rows[-1] = [f"{old} {new}" for old, new in zip(rows[-1], parts)]
    return head, [[cell_text(cell) for cell in row] for row in rows]


def read_tables(report, path):
    """Header and rows of the first simple table of every section, by title
    without its number."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        report.stop(f"interface: {path} cannot be read: {error}")
    tables = {}
    title = None
    for index, line in enumerate(lines):
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and not RULE.match(line) and UNDERLINE.match(following) \
                and len(following.rstrip()) >= len(line.rstrip()):
            title = re.sub(r"^[\d.]+\s+", "", line.strip())
        elif RULE.match(line) and title is not None and title not in tables \
                and (index == 0 or not lines[index - 1].strip()):
            parsed = simple_table(lines, index)
            if parsed is None:
                report.stop(f"interface: the table under '{title}' in {path} has no closing rule")
            tables[title] = parsed
    return tables


def table(report, tables, path, wanted):
    title, heading = wanted
    if title not in tables:
        report.stop(f"interface: no table under a section titled '{title}' in {path}")
    head, rows = tables[title]
    if head != heading:
        report.stop(f"interface: table '{title}' has the columns {head}, {heading} expected")
    report.check(len(rows) > 0, f"interface: table '{title}' read, {len(rows)} rows")
    return rows


def number(report, text, what):
    try:
        return int(text, 0)
    except ValueError:
        report.stop(f"interface: {what} '{text}' is not a number")


# ===========================================================================
# Netlist tracing
# ===========================================================================

def cell_inputs(instance):
    return [net for pin, net in instance.pins.items() if pin not in netlist.OUTPUT_PINS]


def source(drivers, net):
    """Net and driver behind a net's repeaters."""
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None or not REPEATER.match(driver[0].master):
            return net, driver
        net = cell_inputs(driver[0])[0]
    return net, None


def node_name(instance):
    """Ring node that holds a valid register, from the register's name."""
    name = instance.plain_name
    return name.split(".ring_out_valid")[0] if FLOP.match(instance.master) and ".ring_out_valid" in name else None


def ring_order(top, shard):
    """Ring nodes from ring_in to ring_out, traced back from ring_out through
    the valid nets: each step passes repeaters to a shard's ring_out_valid pin
    or to the hub node's valid register, whose input must come from the port."""
    _, register = source(shard.drivers(), "ring_out_valid")
    shard_node = node_name(register[0]) if register else None
    if shard_node is None:
        return [], "pht_shard's ring_out_valid comes from no node register"

    drivers = top.drivers()
    for instance in top.instances:
        if instance.master == "pht_shard" and "ring_out_valid" in instance.pins:
            drivers[instance.pins["ring_out_valid"]] = (instance, "ring_out_valid")

    order = []
    net = "ring_out_valid"
    while len(order) <= 8:
        net, driver = source(drivers, net)
        if driver is None:
            return order[::-1], f"the valid net {net} has no driver"
        instance, _ = driver
        if instance.master == "pht_shard":
            order.append(f"{instance.plain_name}/{shard_node}")
            net = instance.pins.get("ring_in_valid", "")
            continue
        if node_name(instance) is None:
            return order[::-1], f"the valid net {net} is driven by {instance.plain_name} ({instance.master})"
        order.append(node_name(instance))

        # The hub node's register takes the port through a few gates
        frontier = [instance.pins.get("D", "")]
        seen = set()
        for _ in range(6):
            if "ring_in_valid" in frontier:
                return order[::-1], ""
            following = []
            for each in frontier:
                gate = drivers.get(each)
                if each in seen or gate is None or FLOP.match(gate[0].master):
                    continue
                seen.add(each)
                following += cell_inputs(gate[0])
            frontier = following
        return order[::-1], f"{order[-1]} is not fed from ring_in_valid"
    return order[::-1], "the ring has more nodes than expected"


def macros(top, shard):
    """Every memory macro as instance path and master, shards included."""
    shard_macros = [(instance.plain_name, instance.master) for instance in shard.instances
                    if instance.master in simlib.MACRO_MODELS]
    found = {}
    for instance in top.instances:
        if instance.master in simlib.MACRO_MODELS:
            found[instance.plain_name] = instance.master
        elif instance.master == "pht_shard":
            for name, master in shard_macros:
                found[f"{instance.plain_name}/{name}"] = master
    return found


def read_trace(report, path):
    """Chains traced by scan_chains.tcl, by scan input port."""
    lines = pathlib.Path(path).read_text().splitlines() if pathlib.Path(path).is_file() else []
    if len(lines) < 2 or not re.fullmatch(r"end\t\d+", lines[-1]):
        report.stop(f"scan map: the chain trace {path} is missing or ends early")
    traced = {}
    for line in lines[1:-1]:
        fields = line.split("\t")
        if len(fields) != 6 or not fields[3].isdigit():
            report.stop(f"scan map: trace line not understood: {line[:60]}")
        traced[fields[1]] = {"scan_out": fields[2], "flops": int(fields[3]), "clock": fields[4],
                             "partition": fields[5]}
    if len(traced) != int(lines[-1].split("\t")[1]):
        report.stop(f"scan map: the chain trace {path} counts {lines[-1].split()[1]} chains and holds {len(traced)}")
    return traced


# ===========================================================================
# Simulation
# ===========================================================================

def reuse_or_build(report, top, sources, work, threads, timeout, parameters):
    """Builds the testbench unless the binary is newer than every source and
    was built from the same list of sources and parameters."""
    binary = pathlib.Path(work) / "obj" / f"V{top}"
    stamp = pathlib.Path(work) / "sources.txt"
    listing = "\n".join([*(str(pathlib.Path(source).resolve()) for source in sources),
                         *(f"{name}={value}" for name, value in parameters.items())]) + "\n"
    if (binary.is_file() and stamp.is_file() and stamp.read_text() == listing
            and all(binary.stat().st_mtime > pathlib.Path(source).stat().st_mtime for source in sources)):
        report.note(f"{binary} is newer than its sources and was reused")
        return binary
    stamp.unlink(missing_ok=True)
    binary = simlib.verilator_build(report, top, sources, work, threads, timeout, parameters)
    stamp.write_text(listing)
    return binary


def cell_models(report, netlists, work):
    """Cell models, rewritten only when they change, so that a build can be reused."""
    # The models' banner names their file, so the new ones take the same name
    models = pathlib.Path(work) / "cells.v"
    fresh = pathlib.Path(work) / "new" / "cells.v"
    simlib.cell_models(report, netlists, fresh)
    if models.is_file() and models.read_bytes() == fresh.read_bytes():
        fresh.unlink()
    else:
        fresh.replace(models)
    return models


def run_all(report, jobs, threads, timeout):
    """Runs (label, command, log) jobs, at most threads at once. Returns the
    exit status (None after a time-out) and the output of each."""
    pending = list(jobs)
    running = []
    results = {}
    started = time.time()
    while pending or running:
        while pending and len(running) < threads:
            label, command, log = pending.pop(0)
            log = pathlib.Path(log)
            log.parent.mkdir(parents=True, exist_ok=True)
            output = open(log, "w")
            output.write(" ".join(str(part) for part in command) + "\n")
            output.flush()
            try:
                process = subprocess.Popen([str(part) for part in command], stdout=output,
                                           stderr=subprocess.STDOUT, start_new_session=True)
            except OSError as error:
                output.close()
                results[label] = (None, f"could not start: {error}")
                continue
            running.append((label, process, output, log, time.time()))
        time.sleep(0.2)
        for entry in list(running):
            label, process, output, log, begun = entry
            status = process.poll()
            if status is None and time.time() - begun < timeout:
                continue
            if status is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            output.close()
            running.remove(entry)
            results[label] = (status, log.read_text(errors="replace"))
    report.note(f"{len(results)} BIST runs: {time.time() - started:.0f} s")
    return results


def read_registers(log):
    sweeps = {}
    writes = {}
    stale = None
    starts = {}
    done = {}
    final = {}
    for line in log.splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == "REG":
            sweeps.setdefault(fields[1], {})[(int(fields[2]), int(fields[3], 16))] = fields[4]
        elif len(fields) == 4 and fields[0] == "WRITE":
            writes[(int(fields[1]), int(fields[2], 16))] = fields[3]
        elif len(fields) == 2 and fields[0] == "STALE_FILLS":
            stale = int(fields[1])
        elif len(fields) >= 3 and fields[0] == "START":
            starts[int(fields[1])] = fields[2]
        elif len(fields) == 4 and fields[0] == "DONE":
            done[int(fields[1])] = fields[2]
        elif len(fields) == 3 and fields[0] == "FINAL":
            final[int(fields[1])] = int(fields[2], 16) if re.fullmatch(r"[0-9a-f]{4}", fields[2]) else None
    return sweeps, writes, stale, starts, done, final


def injected(log):
    names = []
    for line in log.splitlines():
        if "stuck at 1 in" in line:
            name = line.split("stuck at 1 in")[1].strip().replace("\\", "")
            names.append(name[len(PREFIX):] if name.startswith(PREFIX) else name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", required=True, help="interface specification (RST)")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--shard-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--shard-chains", required=True)
    parser.add_argument("--limit", type=int, default=30000, help="BIST cycles from the first start")
    parser.add_argument("--work", required=True, help="builds, shared between runs of the check")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--run-timeout", type=int, default=300)
    parser.add_argument("--trace-timeout", type=int, default=900)
    args = parser.parse_args()

    report = simlib.Report("check-maps", args.report)
    work = pathlib.Path(args.work)
    logs = pathlib.Path(args.logs)
    simlib.require(report, [args.interface, args.top_netlist, args.shard_netlist, args.top_chains,
                            args.shard_chains, *simlib.macro_models()])
    report.note(f"tables of {args.interface}; netlists {args.top_netlist}, {args.shard_netlist}")

    # =======================================================================
    # Tables
    # =======================================================================

    tables = read_tables(report, args.interface)
    order_rows = table(report, tables, args.interface, NODE_ORDER)
    register_rows = table(report, tables, args.interface, REGISTERS)
    memory_rows = table(report, tables, args.interface, MEMORIES)
    chain_rows = table(report, tables, args.interface, CHAINS)

    hops = {}
    instances = {}
    for hop, node, instance in order_rows:
        hops[node] = number(report, hop, "hop")
        instances[node] = instance
    report.check(sorted(hops.values()) == list(range(len(order_rows))) and len(hops) == len(order_rows),
                 f"ring: hops {sorted(hops.values())} of {len(order_rows)} distinct nodes")
    node_at = {hop: node for node, hop in hops.items()}

    # =======================================================================
    # Ring order in the top netlist
    # =======================================================================

    _, top_modules = netlist.read(args.top_netlist)
    _, shard_modules = netlist.read(args.shard_netlist)
    if "pht_top" not in top_modules or "pht_shard" not in shard_modules:
        report.stop("the netlists do not hold modules pht_top and pht_shard")
    top = top_modules["pht_top"]
    shard = shard_modules["pht_shard"]

    order, problem = ring_order(top, shard)
    report.check(not problem and len(order) == len(order_rows),
                 f"ring: ring_in_valid to ring_out_valid passes {' '.join(order) or 'nothing'}"
                 + (f" ({problem})" if problem else ""))
    for hop in sorted(node_at):
        node = node_at[hop]
        wired = order[hop] if hop < len(order) else "none"
        report.check(wired == instances[node],
                     f"ring: hop {hop} is {node} ({instances[node]}) in the table, {wired} in the netlist")

    # =======================================================================
    # Scan chains traced in the netlists
    # =======================================================================

    trace = logs / "chains.tsv"
    trace.parent.mkdir(parents=True, exist_ok=True)
    trace.unlink(missing_ok=True)
    environment = dict(os.environ, SHARD_NETLIST=args.shard_netlist, TOP_NETLIST=args.top_netlist,
                       SHARD_CHAINS=args.shard_chains, TOP_CHAINS=args.top_chains, CHAIN_TRACE=str(trace),
                       REPORT=str(logs / "scan_chains.rpt"))
    started = time.time()
    with open(logs / "scan_chains.log", "w") as output:
        # The session's own verdicts compare the chain lists and are judged by
        # check-scan-chains. Only the trace it leaves is read here.
        try:
            subprocess.run(["sta", "-no_splash", "-threads", str(args.threads), "-exit",
                            str(simlib.ROOT / "scripts" / "static" / "scan_chains.tcl")],
                           stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=args.trace_timeout)
        except subprocess.TimeoutExpired:
            report.stop(f"scan map: the chain trace timed out after {args.trace_timeout} s")
        except OSError as error:
            report.stop(f"scan map: the chain trace could not start: {error}")
    report.note(f"chain trace: {time.time() - started:.0f} s")
    traced = read_trace(report, trace)

    listed_ports = set()
    for chain, scan_in, scan_out, flops, clock, partition in chain_rows:
        listed_ports.add(scan_in)
        found = traced.get(scan_in)
        if found is None:
            report.fail(f"scan map: chain {chain} starts at {scan_in}, which the netlist does not have")
            continue
        partition_name = "hub" if partition == "hub" else "u_" + partition.replace(" ", "")
        table_view = (scan_out, number(report, flops, "flop count"), clock, partition_name)
        netlist_view = (found["scan_out"], found["flops"], found["clock"], found["partition"])
        report.check(scan_in == f"scan_in[{chain}]" and table_view == netlist_view,
                     f"scan map: chain {chain} from {scan_in} to {scan_out}, {flops} flops on {clock} in {partition}; "
                     f"the netlist has {netlist_view[1]} flops to {netlist_view[0]} on {netlist_view[2]} "
                     f"in {netlist_view[3]}")
    unlisted = sorted(set(traced) - listed_ports, key=lambda port: int(re.sub(r"\D", "", port) or 0))
    report.check(not unlisted and len(listed_ports) == len(chain_rows),
                 f"scan map: {len(chain_rows)} chains in the table, {len(traced)} in the netlist"
                 + (f", not in the table: {' '.join(unlisted)}" if unlisted else ""))

    # =======================================================================
    # Memories in the netlists
    # =======================================================================

    found_macros = macros(top, shard)
    listed_macros = {}
    bits_seen = {}
    for instance, memory, macro, node, bit in memory_rows:
        listed_macros[instance] = (macro, node, number(report, bit, "fail bit"))
        bits_seen.setdefault((node, bit), []).append(instance)
        if node not in hops:
            report.fail(f"BIST map: {instance} is reported by {node}, which is not on the ring")
    report.check(set(listed_macros) == set(found_macros) and len(listed_macros) == len(memory_rows),
                 f"BIST map: {len(memory_rows)} memories in the table, {len(found_macros)} in the netlists"
                 + (f", not in the table: {sorted(set(found_macros) - set(listed_macros))}"
                    if set(found_macros) - set(listed_macros) else "")
                 + (f", not in the netlists: {sorted(set(listed_macros) - set(found_macros))}"
                    if set(listed_macros) - set(found_macros) else ""))
    shared = {key: names for key, names in bits_seen.items() if len(names) > 1}
    report.check(not shared, "BIST map: every node and fail bit names one memory"
                 + (f" (not {shared})" if shared else ""))
    wrong_masters = [f"{name} is {found_macros[name]}" for name, (macro, _, _) in listed_macros.items()
                     if name in found_macros and found_macros[name] != macro]
    report.check(not wrong_masters, "BIST map: every memory is the macro the table gives"
                 + (f" (not {wrong_masters})" if wrong_masters else ""))

    # =======================================================================
    # Gate-level runs
    # =======================================================================

    netlists = [args.top_netlist, args.shard_netlist]
    models = cell_models(report, netlists, work)
    binary = reuse_or_build(report, "gate_mbist_tb",
                            [simlib.SIM_DIR / "gate_mbist_tb.sv", simlib.SIM_DIR / "march_monitor.sv",
                             *netlists, *simlib.macro_models(), models],
                            work, args.threads, args.build_timeout, {"CHAINS": simlib.chain_count()})
    common = [f"+limit={args.limit}", "+verilator+rand+reset+2"]
    jobs = [("clean", [binary, "+registers", *common, "+verilator+seed+1"], logs / "clean.log")]
    for index, instance in enumerate(sorted(listed_macros)):
        if instance in found_macros:
            jobs.append((instance, [binary, f"+bist_fault={instance.replace('/', '.')}", *common,
                                    f"+verilator+seed+{index + 2}"],
                         logs / f"fault_{instance.replace('/', '.')}.log"))
    results = run_all(report, jobs, args.threads, args.run_timeout)

    # =======================================================================
    # Registers of each node
    # =======================================================================

    status, log = results["clean"]
    if status != 0 or "END" not in log.split():
        report.stop(f"registers: the clean run ended with {status} before its end (log {logs / 'clean.log'})")
    sweeps, writes, stale, starts, done, final = read_registers(log)
    report.check(set(sweeps) == {"RESET", "DROPS", "WRITTEN"} and stale is not None,
                 f"registers: sweeps {sorted(sweeps)} read after {stale} stale fills")
    report.check("RING_" not in log, "registers: every ring command of the clean run answered")
    swept = sorted({address for _, address in sweeps.get("RESET", {})})
    node_count = len(order_rows)

    def kind_hops(kind):
        return [hop for hop, node in node_at.items() if node == kind or node.startswith(kind + " ")]

    listed_addresses = {}
    for kind, address_text, name, access, reset_text, _ in register_rows:
        address = number(report, address_text, "address")
        reset = number(report, reset_text, "reset value")
        at = kind_hops(kind)
        if not at:
            report.fail(f"registers: {kind} {name} belongs to no node of the ring")
            continue
        if address not in swept:
            report.fail(f"registers: {kind} {name} ({address_text}) is not read by the testbench's sweep")
            continue
        for hop in at:
            listed_addresses.setdefault(hop, set()).add(address)

        def values(sweep):
            return [sweeps.get(sweep, {}).get((hop, address)) for hop in at]

        after_reset = values("RESET")
        report.check(all(value is not None and int(value, 16) == reset for value in after_reset),
                     f"registers: {kind} {name} ({address_text}) reads {' '.join(map(str, after_reset))} after the "
                     f"resets at hops {' '.join(map(str, at))}, {reset_text} in the table")
        replies = [writes.get((hop, address)) for hop in at]
        if access == "R":
            report.check(values("WRITTEN") == values("DROPS") and all(reply == "0001" for reply in replies),
                         f"registers: {kind} {name} is read-only, a write accepted ({' '.join(map(str, replies))}) "
                         f"left {' '.join(map(str, values('DROPS')))} as {' '.join(map(str, values('WRITTEN')))}")
        elif access == "R/W" and name == "FILL_DROPS":
            report.check(all(value is not None and int(value, 16) == stale for value in values("DROPS"))
                         and all(value is not None and int(value, 16) == 0 for value in values("WRITTEN"))
                         and all(reply == "0001" for reply in replies),
                         f"registers: {kind} {name} counts {stale} stale fills as "
                         f"{' '.join(map(str, values('DROPS')))}, and a write clears it to "
                         f"{' '.join(map(str, values('WRITTEN')))}")
        elif access == "W" and name == "BIST_CTRL":
            started_at = [starts.get(hop) for hop in at]
            finished = [hop in done for hop in at]
            report.check(all(value == "0001" for value in started_at) and all(finished),
                         f"registers: {kind} {name} write of 1 accepted ({' '.join(map(str, started_at))}) "
                         f"and BIST done at hops {' '.join(str(hop) for hop, seen in zip(at, finished) if seen)}")
        else:
            report.fail(f"registers: {kind} {name} has access {access}, for which the check has no test")

    for hop in range(node_count):
        others = [address for address in swept if address not in listed_addresses.get(hop, set())]
        readings = [(address, sweep, sweeps.get(sweep, {}).get((hop, address)))
                    for address in others for sweep in ("RESET", "DROPS", "WRITTEN")]
        nonzero = [f"{address:02x} {sweep} {value}" for address, sweep, value in readings if value != "0000"]
        report.check(not nonzero, f"registers: hop {hop} reads 0 at the unlisted addresses "
                     f"{' '.join(f'{address:02x}' for address in others)}"
                     + (f" (not {nonzero})" if nonzero else ""))

    # =======================================================================
    # BIST map
    # =======================================================================

    clean_fails = {hop: final.get(hop) for hop in range(node_count)}
    report.check(all(value is not None and value & (DONE | RUNNING) == DONE and value & FAIL_FIELD == 0
                     for value in clean_fails.values()),
                 f"BIST map: the clean run ends done with no fail bit at every node "
                 f"({' '.join('none' if value is None else format(value, '04x') for value in clean_fails.values())})")

    rows = []
    for instance in sorted(listed_macros):
        macro, node, bit = listed_macros[instance]
        if instance not in found_macros or node not in hops:
            continue
        status, log = results[instance]
        _, _, _, _, _, fault_final = read_registers(log)
        names = injected(log)
        seen = {hop: fault_final.get(hop) for hop in range(node_count)}
        expected = {hop: (1 << bit if hop == hops[node] else 0) for hop in range(node_count)}
        good = (status == 0 and names == [instance.replace("/", ".")]
                and all(value is not None and value & (DONE | RUNNING) == DONE
                        and value & FAIL_FIELD == expected[hop] for hop, value in seen.items()))
        reads = " ".join(f"{hop}:{'none' if value is None else format(value & FAIL_FIELD, '02x')}"
                         for hop, value in seen.items())
        report.check(good, f"BIST map: a fault in {instance} reads fail bits {reads} by hop; the table gives "
                     f"{node} (hop {hops[node]}) bit {bit}"
                     + ("" if status == 0 else f", run ended with {status}")
                     + ("" if names == [instance.replace('/', '.')] else f", fault injected in {names}"))
        failing = [hop for hop, value in seen.items() if value is not None and value & FAIL_FIELD]
        rows.append((instance, macro, node, hops[node], bit,
                     " ".join(f"{hop}:{seen[hop] & FAIL_FIELD:02x}" for hop in failing) or "none"))

    report.table("Memories, table against the fault runs", ["instance", "macro", "node", "hop", "bit", "read"], rows)
    report.finish()


if __name__ == "__main__":
    main()
