#!/usr/bin/env python3
# ===========================================================================
# cell_models.py : ASAP7 cell models for the cells of netlists
# ===========================================================================

"""Writes one Verilog file with a model of every cell that the netlists use."""

import argparse
import pathlib
import re
import sys

import netlist

SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.S | re.M)
# The kit has models of the RVT cells only. LVT and SLVT cells get the RVT
# model under their own name, and spacers, taps and end caps an empty module.
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
FLOP_PRIMITIVE = re.compile(r"^\s*altos_dff\w*\s*\(", re.M)

# The kit's flops are user-defined primitives, which change their output in
# the same region as the clock gates and clock buffers change the clock. A flop
# behind a clock gate then takes the value that a flop on the bare clock has
# just launched, and scan chains shift two places in one edge. Flops are
# written instead as always blocks with nonblocking assignments, which both
# simulators update after every clock edge. Clock gates keep the kit's model.
FLOPS = {
    "DFFHQN": ("posedge", "D", "QN", "CLK, D"),
    "DFFLQN": ("negedge", "D", "QN", "CLK, D"),
    "DFFHQ":  ("posedge", "D", "Q", "CLK, D"),
    "DFFLQ":  ("negedge", "D", "Q", "CLK, D"),
    "SDFH":   ("posedge", "SE ? SI : D", "QN", "CLK, D, SE, SI"),
    "SDFL":   ("negedge", "SE ? SI : D", "QN", "CLK, D, SE, SI"),
}
FLOP_NAME = re.compile(r"^(DFFHQN|DFFLQN|DFFHQ|DFFLQ|SDFH|SDFL)x\d+_ASAP7_75t_(R|L|SL)$")


def flop_model(master):
    match = FLOP_NAME.match(master)
    if not match:
        return None
    edge, next_state, output, inputs = FLOPS[match.group(1)]
    value = f"~({next_state})" if output == "QN" else f"({next_state})"
    ports = ", ".join([output] + inputs.split(", "))
    return "\n".join([
        f"module {master} ({ports});",
        f"  output reg {output};",
        f"  input {inputs};",
        "",
        f"  always @({edge} CLK) begin",
        f"    {output} <= {value};",
        "  end",
        "endmodule",
    ])


def kit_models(kit):
    modules = {}
    primitives = {}
    for path in sorted(kit.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def physical_cells(lef_paths):
    names = set()
    for path in lef_paths:
        macro = None
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif len(fields) >= 3 and fields[0] == "CLASS" and macro is not None:
                if fields[1] == "CORE" and fields[2].rstrip(";") in PHYSICAL_CLASSES:
                    names.add(macro)
    return names


def netlist_masters(paths):
    defined = set()
    used = set()
    for path in paths:
        _, modules = netlist.read(path)
        for module in modules.values():
            defined.add(module.name)
            used.update(instance.master for instance in module.instances)
    return used, defined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="kit's stdcell Verilog folder")
    parser.add_argument("--lef", required=True, type=pathlib.Path, action="append", help="cell LEF")
    parser.add_argument("--extern", action="append", default=[], help="master modelled elsewhere")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    for path in [args.kit, *args.lef, *args.netlists]:
        if not path.exists():
            sys.exit(f"cell_models.py: {path} is missing")

    modules, primitives = kit_models(args.kit)
    if not modules:
        sys.exit(f"cell_models.py: no cell models in {args.kit}")
    physical = physical_cells(args.lef)
    used, defined = netlist_masters(args.netlists)

    # Cells of the kit, renamed for other threshold voltages
    models = []
    empty = []
    missing = []
    for master in sorted(used - defined - set(args.extern)):
        match = SUFFIX.match(master)
        kit_name = f"{match.group(1)}_ASAP7_75t_R" if match else master
        if master in physical:
            empty.append(master)
        elif flop_model(master):
            models.append(flop_model(master))
        elif kit_name in modules and not FLOP_PRIMITIVE.search(modules[kit_name]):
            text = modules[kit_name]
            models.append(re.sub(rf"^module\s+{kit_name}\b", f"module {master}", text, count=1))
        else:
            missing.append(master)
    if missing:
        sys.exit(f"cell_models.py: no model for {', '.join(missing)}")

    needed = [name for name in sorted(primitives) if any(re.search(rf"\b{name}\b", text) for text in models)]

    lines = [
        "// " + "=" * 75,
        f"// {args.out.name} : cell models generated by scripts/sim/cell_models.py",
        "// " + "=" * 75,
        "",
        "`timescale 1ns/1ps",
        "",
    ]
    for name in needed:
        lines += [primitives[name], ""]
    for text in models:
        lines += ["`celldefine", text, "`endcelldefine", ""]
    for master in empty:
        lines += [f"module {master};", "endmodule", ""]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"cell_models.py: {len(models)} cell models, {len(empty)} physical-only cells, "
          f"{len(needed)} primitives written to {args.out}")


if __name__ == "__main__":
    main()
