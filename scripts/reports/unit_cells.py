# ===========================================================================
# unit_cells.py : cells of both levels by RTL unit and class
# ===========================================================================

import argparse
import collections
import os
import re
import sys

import odb

LEVELS = ("pht_shard", "pht_top")
SHARD_MASTER = "pht_shard"

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^BUF")
MACRO = re.compile(r"^(fakeram|pht_shard$)")
INSTANCE_LINE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
MODULE_LINE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PREFIX = re.compile(r"[A-Za-z]+(?:_[A-Za-z]+)*")

# Added cells by name prefix, first match wins. Tie cells are known by
# their master, because repair_tie_fanout names each one after its load.
ADDED_CLASSES = (
    ("hold buffers", re.compile(r"^hold\d")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clk_|delaybuf|clock_sink_buffer)|_macro_clock$")),
    ("scan", re.compile(r"^(scan_in_buffer|scan_out_buffer|scan_en_tree)")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("resizer buffers", re.compile(r"^(place|wire|rebuffer|split|clone|max_length|load_slew|slew_buffer)")),
)

CLASS_ORDER = (
    "synthesised, named by unit",
    "synthesised, unattributed",
    "tie cells",
    "port buffers",
    "resizer buffers",
    "scan",
    "clock tree",
    "hold buffers",
    "other",
)
PHYSICAL_ORDER = ("taps", "edge taps", "fillers")


def plain(name):
    return name.replace("\\", "")


def family(master):
    return re.sub(r"x\d.*$", "", master)


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

def read_netlist(path):
    modules = collections.OrderedDict()
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE_LINE.match(line)
            if match:
                current = plain(match.group(1))
                modules[current] = []
                continue
            match = INSTANCE_LINE.match(line)
            if match and current is not None:
                modules[current].append((plain(match.group(1)), plain(match.group(2))))
    return modules


def unit_counts(modules, top):
    """Library cells under each instance of the top, with the top's own"""
    units = collections.OrderedDict()
    macros = collections.Counter()

    def expand(module, unit):
        for master, name in modules[module]:
            if master in modules:
                expand(master, unit)
            elif MACRO.match(master):
                macros[master] += 1
            else:
                units[unit][master] += 1

    units[""] = collections.Counter()
    for master, name in modules[top]:
        if master in modules:
            units[name] = collections.Counter()
            expand(master, name)
        elif MACRO.match(master):
            macros[master] += 1
        else:
            units[""][master] += 1
    module_of = {name: master.split("$")[0] for master, name in modules[top] if master in modules}
    return units, module_of, macros


# The top's own cells get "", and cells that synthesis left unnamed
# (_<number>_) get None.
def unit_of(name, unit_names):
    for unit in unit_names:
        if name.startswith(unit + "."):
            return unit
    return None if name.startswith("_") else ""


# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------

def classify(name, master, master_type, synthesised):
    if master_type == "CORE_SPACER" or master.startswith("FILLER"):
        return "physical", "fillers"
    if master_type == "CORE_WELLTAP" or master.startswith("TAPCELL"):
        return "physical", "edge taps" if name.startswith("PHY_EDGE_ROW") else "taps"
    if name in synthesised:
        return "synthesised", None
    if master_type in ("CORE_TIELOW", "CORE_TIEHIGH") or master.startswith("TIE"):
        return "added", "tie cells"
    for label, pattern in ADDED_CLASSES:
        if pattern.search(name):
            return "added", label
    return "added", "other"


def prefix_of(name, label):
    if label == "tie cells":
        return "(tie, named after its load)"
    if name.endswith("_macro_clock"):
        return "*_u_macro_clock"
    match = PREFIX.match(name)
    return match.group(0) if match else "(unnamed)"


# Hold buffers by the pins that their chain drives: scan inputs alone, or
# anything else (data pins, memory and shard pins, or a mix)
def hold_targets(block):
    targets = collections.Counter()
    for instance in block.getInsts():
        name = instance.getName()
        if not name.startswith("hold"):
            continue
        driver = None
        for iterm in instance.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                for other in iterm.getNet().getITerms():
                    if other.isOutputSignal():
                        driver = other.getInst().getName()
        if driver is not None and driver.startswith("hold"):
            continue

        chain = 0
        pins = set()
        pending = [instance]
        while pending:
            buffer = pending.pop()
            chain += 1
            for iterm in buffer.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                net = iterm.getNet()
                if net.getBTerms():
                    pins.add("port")
                for load in net.getITerms():
                    if load.isOutputSignal():
                        continue
                    if load.getInst().getName().startswith("hold"):
                        pending.append(load.getInst())
                    else:
                        pins.add(load.getMTerm().getName())
        targets["scan inputs" if pins == {"SI"} else "other pins"] += chain
    return targets


def read_database(path, synthesised, unit_names):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    stage = {
        "classes": collections.Counter(),
        "physical": collections.Counter(),
        "macros": collections.Counter(),
        "units": collections.Counter(),
        "prefixes": collections.Counter(),
        "flops": collections.Counter(),
        "present": set(),
        "area": 0.0,
    }
    for instance in block.getInsts():
        master = instance.getMaster()
        master_name = master.getName()
        name = plain(instance.getName())
        if master.isBlock():
            stage["macros"][master_name] += 1
            continue
        kind, label = classify(name, master_name, master.getType(), synthesised)
        if kind == "physical":
            stage["physical"][label] += 1
            continue
        stage["area"] += master.getWidth() * master.getHeight() / micron / micron
        if SEQUENTIAL.match(master_name):
            stage["flops"][family(master_name)] += 1
        if kind == "synthesised":
            stage["present"].add(name)
            unit = unit_of(name, unit_names)
            if unit is None:
                stage["classes"]["synthesised, unattributed"] += 1
            else:
                stage["classes"]["synthesised, named by unit"] += 1
                stage["units"][unit] += 1
            continue
        stage["classes"][label] += 1
        stage["prefixes"][(prefix_of(name, label), label)] += 1
    stage["hold"] = hold_targets(block)
    odb.dbDatabase.destroy(database)
    return stage


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# A negative width aligns the column left
def table(lines, header, rows, widths):
    def format_row(cells):
        text = []
        for cell, width in zip(cells, widths):
            text.append(str(cell).ljust(-width) if width < 0 else str(cell).rjust(width))
        return "  ".join(text).rstrip()

    lines.append(format_row(header))
    lines.append("  ".join("-" * abs(width) for width in widths))
    for row in rows:
        lines.append(format_row(row))
    lines.append("")


def number(value):
    return f"{value:,}" if isinstance(value, int) else value


def level_report(level, run, paths, lines):
    modules = read_netlist(paths["hierarchical"])
    units, module_of, hierarchical_macros = unit_counts(modules, level)
    unit_names = sorted((unit for unit in units if unit), key=len, reverse=True)

    flat = read_netlist(paths["synth"])[level]
    synthesised = {name for master, name in flat if not MACRO.match(master)}
    flat_units = collections.Counter()
    flat_flops = collections.Counter()
    flat_total = 0
    for master, name in flat:
        if MACRO.match(master):
            continue
        flat_total += 1
        unit = unit_of(name, unit_names)
        flat_units[unit] += 1
        if SEQUENTIAL.match(master):
            flat_flops[unit] += 1
    flat_masters = {name: master for master, name in flat}

    stages = collections.OrderedDict()
    for stage in ("placed", "routed"):
        stages[stage] = read_database(paths[stage], synthesised, unit_names)

    title = f"{level} ({run})" if run else level
    lines.append(title)
    lines.append("=" * len(title))
    lines.append("")
    for key in ("hierarchical", "synth", "placed", "routed"):
        lines.append(f"{key:13s} {paths[key]}")
    lines.append("")

    # Units
    rows = []
    totals = collections.Counter()
    for unit, counts in units.items():
        cells = sum(counts.values())
        flops = sum(count for master, count in counts.items() if SEQUENTIAL.match(master))
        gates = sum(count for master, count in counts.items() if CLOCK_GATE.match(master))
        buffers = sum(count for master, count in counts.items() if BUFFER.match(master))
        label = unit if unit else f"{level}, own logic"
        module = module_of.get(unit, level)
        placed = stages["placed"]["units"][unit]
        routed = stages["routed"]["units"][unit]
        rows.append((label, module, number(cells), number(flops), number(gates), number(buffers),
                     number(flat_units[unit]), number(flat_flops[unit]), number(placed), number(routed)))
        totals.update(cells=cells, flops=flops, gates=gates, buffers=buffers, flat=flat_units[unit],
                      flat_flops=flat_flops[unit], placed=placed, routed=routed)
    unattributed = flat_units[None]
    rows.append(("unattributed", "", "", "", "", "", number(unattributed), number(flat_flops[None]),
                 number(stages["placed"]["classes"]["synthesised, unattributed"]),
                 number(stages["routed"]["classes"]["synthesised, unattributed"])))
    rows.append(("total", "", number(totals["cells"]), number(totals["flops"]), number(totals["gates"]),
                 number(totals["buffers"]),
                 number(totals["flat"] + unattributed), number(totals["flat_flops"] + flat_flops[None]),
                 number(totals["placed"] + stages["placed"]["classes"]["synthesised, unattributed"]),
                 number(totals["routed"] + stages["routed"]["classes"]["synthesised, unattributed"])))
    lines.append("Synthesised cells by unit. The hierarchical columns count every cell of the unit.")
    lines.append("The flat netlist and the databases name flops and clock gates only, so their")
    lines.append("columns hold the named cells, and the rest is unattributed.")
    lines.append("")
    table(lines, ("unit", "module", "hier cells", "hier flops", "hier gates", "hier buffers",
                  "synth.v named", "synth.v flops", "placed named", "routed named"),
          rows, (-24, -22, 10, 10, 10, 12, 13, 13, 12, 12))

    difference = totals["cells"] - flat_total
    lines.append(f"hierarchical {totals['cells']:,} against flat {flat_total:,} standard cells: "
                 f"{difference:+,} ({100.0 * difference / flat_total:+.1f}%)")
    macro_text = ", ".join(f"{count} {master}" for master, count in sorted(hierarchical_macros.items()))
    lines.append(f"macros, not counted: {macro_text}")
    lines.append("")

    # Classes
    rows = []
    for label in CLASS_ORDER:
        synth_value = ""
        if label == "synthesised, named by unit":
            synth_value = number(totals["flat"])
        elif label == "synthesised, unattributed":
            synth_value = number(unattributed)
        rows.append((label, synth_value) + tuple(number(stage["classes"][label]) for stage in stages.values()))
    rows.append(("standard cells", number(flat_total))
                + tuple(number(sum(stage["classes"].values())) for stage in stages.values()))
    rows.append(("standard cell area (um2)", "")
                + tuple(f"{stage['area']:,.1f}" for stage in stages.values()))
    for label in PHYSICAL_ORDER:
        rows.append((label, "") + tuple(number(stage["physical"][label]) for stage in stages.values()))
    rows.append(("macros", number(sum(hierarchical_macros.values())))
                + tuple(number(sum(stage["macros"].values())) for stage in stages.values()))
    lines.append("Instances by class")
    lines.append("")
    table(lines, ("class", "synth.v", "placed", "routed"), rows, (-28, 9, 9, 9))

    # Flops
    rows = []
    flop_families = sorted(set().union(*(stage["flops"] for stage in stages.values())))
    for name in flop_families:
        rows.append((name,) + tuple(number(stage["flops"][name]) for stage in stages.values()))
    lines.append("Flops by master family (SDF is the scan flop, DFF is left out of the chains)")
    lines.append("")
    table(lines, ("family", "placed", "routed"), rows, (-28, 9, 9))

    # Hold buffers
    rows = [(target,) + tuple(number(stage["hold"][target]) for stage in stages.values())
            for target in ("scan inputs", "other pins")]
    lines.append("Hold buffers by the pins that their chain drives")
    lines.append("")
    table(lines, ("pins", "placed", "routed"), rows, (-28, 9, 9))

    # Kept and removed
    rows = []
    for stage_name, stage in stages.items():
        kept_buffers = sum(1 for name in stage["present"] if BUFFER.match(flat_masters[name]))
        removed = collections.Counter(family(flat_masters[name]) for name in synthesised - stage["present"])
        text = ", ".join(f"{count} {name}" for name, count in removed.most_common())
        rows.append((stage_name, number(len(stage["present"])), number(kept_buffers),
                     number(sum(removed.values())), text))
    lines.append("synth.v cells in each database, by their synth.v master")
    lines.append("")
    table(lines, ("stage", "kept", "kept buffers", "removed", "removed masters"), rows, (-8, 7, 12, 7, -40))

    # Prefixes
    keys = sorted(set().union(*(stage["prefixes"] for stage in stages.values())), key=lambda key: (key[1], key[0]))
    rows = [(prefix, label) + tuple(number(stage["prefixes"][(prefix, label)]) for stage in stages.values())
            for prefix, label in keys]
    lines.append("Added cells by name prefix")
    lines.append("")
    table(lines, ("prefix", "class", "placed", "routed"), rows, (-30, -18, 9, 9))

    return {
        "stages": stages,
        "shards": stages["routed"]["macros"][SHARD_MASTER],
    }


def engine_report(results, lines):
    shard = results["pht_shard"]
    top = results["pht_top"]
    count = top["shards"]
    rows = []
    for label in CLASS_ORDER + ("standard cells",):
        row = [label]
        for stage in ("placed", "routed"):
            if label == "standard cells":
                top_value = sum(top["stages"][stage]["classes"].values())
                shard_value = sum(shard["stages"][stage]["classes"].values())
            else:
                top_value = top["stages"][stage]["classes"][label]
                shard_value = shard["stages"][stage]["classes"][label]
            row += [number(top_value), number(shard_value), number(top_value + count * shard_value)]
        rows.append(tuple(row))
    row = ["standard cell area (um2)"]
    for stage in ("placed", "routed"):
        top_area = top["stages"][stage]["area"]
        shard_area = shard["stages"][stage]["area"]
        row += [f"{top_area:,.0f}", f"{shard_area:,.0f}", f"{top_area + count * shard_area:,.0f}"]
    rows.append(tuple(row))
    title = f"Engine, the top with {count} shards"
    lines.append(title)
    lines.append("=" * len(title))
    lines.append("")
    table(lines, ("class", "top placed", "shard placed", "engine placed",
                  "top routed", "shard routed", "engine routed"),
          rows, (-28, 11, 12, 13, 11, 12, 13))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="folder of the flow's databases, read only")
parser.add_argument("--hierarchical", required=True, help="folder of the hierarchical synthesis runs")
parser.add_argument("--report", required=True)
parser.add_argument("--shard-run", default="", help="run label of the shard, for the titles")
parser.add_argument("--top-run", default="", help="run label of the top, for the titles")
args = parser.parse_args()

runs = {"pht_shard": args.shard_run, "pht_top": args.top_run}
lines = []
results = {}
for level in LEVELS:
    paths = {
        "hierarchical": os.path.join(args.hierarchical, level, "results", "asap7", level, "base", "1_2_yosys.v"),
        "synth": os.path.join(args.build, level, "synth.v"),
        "placed": os.path.join(args.build, level, "5_place.odb"),
        "routed": os.path.join(args.build, level, "final.odb"),
    }
    missing = [path for path in paths.values() if not os.path.isfile(path)]
    if missing:
        sys.exit("unit_cells.py: missing " + ", ".join(missing))
    results[level] = level_report(level, runs[level], paths, lines)
engine_report(results, lines)

with open(args.report, "w") as report:
    report.write("\n".join(lines))
print("\n".join(lines))
