# ============================================================================
# netlist_cells.py: standard cells, area and flops of flat netlists
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
LIBERTY_FLOP = re.compile(r"^\s*ff\s*\(")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\(.*\)\s+)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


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
                    cells[name] = {"area": None, "flop": False}
                elif name is not None:
                    match = LIBERTY_AREA.match(line)
                    if match and cells[name]["area"] is None:
                        cells[name]["area"] = float(match.group(1))
                    elif LIBERTY_FLOP.match(line):
                        cells[name]["flop"] = True
        if name is None:
            raise ValueError(f"{path}: no cell")
    return cells


def count(path, library, macros):
    cells = flops = 0
    area = 0.0
    boxes = Counter()
    unknown = set()
    modules = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in WORDS:
                continue
            master = match.group(1)
            cell = library.get(master)
            if cell is None:
                if master in macros:
                    boxes[master] += 1
                else:
                    unknown.add(master)
                continue
            cells += 1
            area += cell["area"]
            flops += cell["flop"]
    if modules != 1:
        raise ValueError(f"{modules} modules; the netlist must be flat")
    if unknown:
        raise ValueError(f"masters in no library and no macro: {', '.join(sorted(unknown)[:5])}")
    if cells == 0:
        raise ValueError("no standard cells")
    return cells, area, flops, boxes


parser = argparse.ArgumentParser()
parser.add_argument("--lib", nargs="+", required=True, help="standard-cell Liberty files")
parser.add_argument("--macro", nargs="*", default=[], help="macros and boxes, counted apart")
parser.add_argument("--netlist", action="append", required=True, help="flat netlist")
args = parser.parse_args()

try:
    library = read_liberty(args.lib)
except (OSError, ValueError) as error:
    print(f"FAIL  cannot read the libraries: {error}")
    sys.exit(1)

failed = 0
for path in args.netlist:
    try:
        cells, area, flops, boxes = count(path, library, set(args.macro))
    except (OSError, ValueError) as error:
        print(f"FAIL  {path}: {error}")
        failed += 1
        continue
    macros = ", ".join(f"{number} {name}" for name, number in sorted(boxes.items())) or "none"
    print(f"{path}: {cells:,} cells, {area:,.1f} um2, {flops:,} flops; macros and boxes: {macros}")
sys.exit(1 if failed else 0)
