# ============================================================================
# unit_cells.py: cells of each unit against its planned count
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter

# Netlist
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\(.*\)\s+)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
VERILOG_PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")

# Liberty
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
LIBERTY_FLOP = re.compile(r"^\s*ff\s*\(")
LIBERTY_GATE = re.compile(r"clock_gating_integrated_cell")

# Cells that show adders and multipliers, and multiplexers, in a flat netlist
ARITHMETIC = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)\d")

GENERATE_INDEX = re.compile(r"\[\d+\](?=\.)")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = LIBERTY_CELL.match(line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": None, "flop": False, "gate": False}
                    continue
                if name is None:
                    continue
                match = LIBERTY_AREA.match(line)
                if match and cells[name]["area"] is None:
                    cells[name]["area"] = float(match.group(1))
                elif LIBERTY_FLOP.match(line):
                    cells[name]["flop"] = True
                elif LIBERTY_GATE.search(line):
                    cells[name]["gate"] = True
        if name is None:
            raise ValueError(f"{path}: no cell")
    missing = [name for name, cell in cells.items() if cell["area"] is None]
    if missing:
        raise ValueError(f"cells without area: {', '.join(missing[:5])}")
    return cells


def register_name(instance):
    name = instance.lstrip("\\").split("$")[0]
    return GENERATE_INDEX.sub("[*]", BIT_INDEX.sub("", name))


def read_netlist(path, library, macros):
    figures = {"cells": 0, "area": 0.0, "flops": 0, "gates": 0, "arithmetic": 0, "and_or": 0,
               "macros": Counter()}
    flops = []
    unknown = set()
    flop_outputs = set()
    inverter_inputs = []
    modules = 0
    master = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                modules += 1
                if modules > 1:
                    raise ValueError("more than one module; the netlist must be flat")
                continue
            pin = VERILOG_PIN.match(line)
            if pin and master:
                if master.startswith("DFF") and pin.group(1) == "QN":
                    flop_outputs.add(pin.group(2))
                elif master.startswith("INV") and pin.group(1) == "A":
                    inverter_inputs.append(pin.group(2))
                continue
            match = VERILOG_INSTANCE.match(line)
            if not match or match.group(1) in VERILOG_WORDS:
                continue
            master, instance = match.groups()
            cell = library.get(master)
            if cell is None:
                if master in macros:
                    figures["macros"][master] += 1
                else:
                    unknown.add(master)
                continue
            figures["cells"] += 1
            figures["area"] += cell["area"]
            if cell["flop"]:
                figures["flops"] += 1
                flops.append(instance.lstrip("\\"))
            if cell["gate"]:
                figures["gates"] += 1
            if ARITHMETIC.match(master):
                figures["arithmetic"] += 1
            elif AND_OR.match(master):
                figures["and_or"] += 1
    # Flops have an inverted output only, so a register that keeps its
    # polarity often costs an inverter as well
    figures["output_inverters"] = sum(1 for net in inverter_inputs if net in flop_outputs)
    if modules != 1:
        raise ValueError("no module")
    if unknown:
        raise ValueError(f"masters in no library and no macro: {', '.join(sorted(unknown)[:5])}")
    if figures["cells"] == 0:
        raise ValueError("no standard cells")
    return figures, flops


def split_fields(text, count, option):
    fields = text.split(",")
    if len(fields) != count:
        raise SystemExit(f"FAIL  --{option} {text}: {count} fields expected")
    return fields


parser = argparse.ArgumentParser()
parser.add_argument("--lib", nargs="+", required=True, help="standard-cell Liberty files")
parser.add_argument("--macro", nargs="*", default=[], help="macro masters, left out of the counts")
parser.add_argument("--level", action="append", required=True, help="LEVEL,NETLIST")
parser.add_argument("--unit", action="append", required=True,
                    help="LEVEL,MODULE,INSTANCES,PLAN,NETLIST; instances joined by +")
parser.add_argument("--rest", action="append", required=True,
                    help="LEVEL,PLAN,NETLIST of the level beside its units, the units as boxes")
parser.add_argument("--table", required=True, help="table to write")
parser.add_argument("--registers", required=True, help="register groups to write")
parser.add_argument("--groups", type=int, default=8, help="largest register groups shown per unit")
args = parser.parse_args()

try:
    library = read_liberty(args.lib)
except (OSError, ValueError) as error:
    print(f"FAIL  cannot read the libraries: {error}")
    sys.exit(1)

# Levels
levels = {}
for text in args.level:
    level, path = split_fields(text, 2, "level")
    try:
        figures, flops = read_netlist(path, library, set(args.macro))
    except (OSError, ValueError) as error:
        print(f"FAIL  {level}: cannot count {path}: {error}")
        sys.exit(1)
    levels[level] = {"figures": figures, "flops": flops, "units": [], "rest": None}

# Units, each synthesized alone
for text in args.unit:
    level, module, instances, plan, path = split_fields(text, 5, "unit")
    if level not in levels:
        print(f"FAIL  {module}: no level {level}")
        sys.exit(1)
    try:
        figures, flops = read_netlist(path, library, set(args.macro))
    except (OSError, ValueError) as error:
        print(f"FAIL  {module}: cannot count {path}: {error}")
        sys.exit(1)
    prefixes = tuple(name + "." for name in instances.split("+"))
    in_level = [name for name in levels[level]["flops"] if name.startswith(prefixes)]
    if not in_level:
        print(f"FAIL  {module}: no register of {instances} in the {level} netlist")
        sys.exit(1)
    levels[level]["units"].append({
        "module": module, "copies": len(prefixes), "plan": int(plan),
        "figures": figures, "flops": flops, "level_flops": in_level})

# Each level without its units, which stay as boxes
for text in args.rest:
    level, plan, path = split_fields(text, 3, "rest")
    if level not in levels or not levels[level]["units"]:
        print(f"FAIL  --rest {text}: no units of a level {level}")
        sys.exit(1)
    boxes = Counter()
    for entry in levels[level]["units"]:
        boxes[entry["module"]] += entry["copies"]
    try:
        figures, flops = read_netlist(path, library, set(args.macro) | set(boxes))
    except (OSError, ValueError) as error:
        print(f"FAIL  {level} rest: cannot count {path}: {error}")
        sys.exit(1)
    found = {module: figures["macros"][module] for module in boxes}
    if found != dict(boxes):
        print(f"FAIL  {level} rest: boxes {found} in {path}, {dict(boxes)} expected")
        sys.exit(1)
    levels[level]["rest"] = {"plan": int(plan), "figures": figures}

# Rows
rows = []
for level, data in levels.items():
    if data["rest"] is None or not data["units"]:
        print(f"FAIL  {level}: units and rest both needed")
        sys.exit(1)
    summed = {"cells": 0, "area": 0.0, "flops": 0}
    taken = set()
    plan = 0
    for entry in data["units"]:
        copies = entry["copies"]
        figures = entry["figures"]
        total = {key: copies * figures[key] for key in summed}
        for key in summed:
            summed[key] += total[key]
        taken.update(entry["level_flops"])
        plan += entry["plan"] * copies
        rows.append([level, entry["module"], copies, entry["plan"] * copies,
                     figures["cells"], total["cells"], total["area"], total["flops"], len(entry["level_flops"])])
    whole = data["figures"]
    rest = {key: whole[key] - summed[key] for key in summed}
    rest_flops = [name for name in data["flops"] if name not in taken]
    data["rest_flops"] = rest_flops
    plan += data["rest"]["plan"]
    alone = data["rest"]["figures"]
    parts = {key: summed[key] + alone[key] for key in summed}
    rows.append([level, "rest, level minus units", 1, data["rest"]["plan"],
                 rest["cells"], rest["cells"], rest["area"], rest["flops"], len(rest_flops)])
    rows.append([level, "level total", "", plan,
                 "", whole["cells"], whole["area"], whole["flops"], whole["flops"]])
    rows.append([level, "rest alone, units as boxes", 1, "",
                 alone["cells"], alone["cells"], alone["area"], alone["flops"], ""])
    rows.append([level, "units and rest alone, summed", "", "",
                 "", parts["cells"], parts["area"], parts["flops"], ""])
    data["parts"] = parts


def figure(value):
    return f"{value:,}" if value != "" else ""


header = ["Level", "Unit", "Copies", "Plan", "Cells each", "Cells", "Ratio",
          "Area (um2)", "Flops", "Flops in level"]
text_rows = []
for row in rows:
    level, unit, copies, plan, each, cells, area, flops, level_flops = row
    ratio = f"{cells / plan:.2f}" if plan else ""
    text_rows.append([level, unit, str(copies), figure(plan), figure(each), f"{cells:,}", ratio,
                      f"{area:,.1f}", f"{flops:,}", figure(level_flops)])
widths = [max(len(header[column]), *(len(row[column]) for row in text_rows)) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)


def line(cells):
    return "  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                     for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()


table = [rule, line(header), rule] + [line(row) for row in text_rows] + [rule, ""]
for level, data in levels.items():
    share = 100.0 * (data["parts"]["cells"] / data["figures"]["cells"] - 1)
    table.append(f"{level}: the parts synthesized alone sum to {data['parts']['cells']:,} cells, "
                 f"{share:+.1f}% against the level's {data['figures']['cells']:,}")
with open(args.table, "w") as stream:
    stream.write("\n".join(table) + "\n")
print("\n".join(table))

# Register groups
# A unit's figures are those of one copy synthesized alone. The rest's
# registers are the level's own outside every unit, and its figures those
# of the rest synthesized with the units as boxes.
with open(args.registers, "w") as stream:
    for level, data in levels.items():
        whole = data["figures"]
        stream.write(f"{level} as one: {whole['flops']} flops, {whole['output_inverters']} inverters "
                     f"on flop outputs, {whole['arithmetic']} adder and XOR cells, "
                     f"{whole['and_or']} AND-OR cells\n\n")
        groups = [(entry["module"], entry["flops"], entry["figures"]) for entry in data["units"]]
        groups.append(("rest", data["rest_flops"], data["rest"]["figures"]))
        for unit, flops, figures in groups:
            counted = Counter(register_name(name) for name in flops)
            stream.write(f"{level} {unit}: {len(flops)} flops, {figures['output_inverters']} inverters "
                         f"on flop outputs, {figures['arithmetic']} adder and XOR cells, "
                         f"{figures['and_or']} AND-OR cells, {figures['gates']} clock gates\n")
            for name, bits in counted.most_common(args.groups):
                stream.write(f"  {bits:>6}  {name}\n")
            stream.write("\n")
print(f"written: {args.table}, {args.registers}")
