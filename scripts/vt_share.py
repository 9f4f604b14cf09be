# ============================================================================
# vt_share.py: SLVT share of the cells at each level and over the block
# ============================================================================

import argparse
import re
import sys

# A cell is a standard-cell instance that is not physical only. Taps, fill
# and decap cells are left out at both levels, because fill and decap come
# in every threshold and fill the rows' gaps whatever the logic uses. Tie
# cells count. Macros (the SRAMs and the lanes) are no standard cells.
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(fakeram|vtu_lane$)")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def masters_of_def(stream):
    inside = False
    for line in stream:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(2)
    if not inside:
        raise ValueError("no COMPONENTS section")
    raise ValueError("COMPONENTS section not closed")


def masters_of_verilog(stream):
    modules = 0
    for line in stream:
        if line.startswith("module "):
            modules += 1
            if modules > 1:
                raise ValueError("more than one module; give each level's own netlist")
            continue
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in VERILOG_WORDS:
            yield match.group(1)


def count(path):
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0, "physical": 0, "lanes": 0, "sram": 0}
    unknown = set()
    with open(path) as stream:
        masters = masters_of_def(stream) if path.endswith(".def") else masters_of_verilog(stream)
        for master in masters:
            threshold = STANDARD.search(master)
            if threshold and PHYSICAL.match(master):
                counts["physical"] += 1
            elif threshold:
                counts[THRESHOLDS[threshold.group(1)]] += 1
            elif master == "vtu_lane":
                counts["lanes"] += 1
            elif MACROS.match(master):
                counts["sram"] += 1
            else:
                unknown.add(master)
    if unknown:
        raise ValueError(f"masters of no known kind: {', '.join(sorted(unknown)[:5])}")
    counts["cells"] = counts["LVT"] + counts["RVT"] + counts["SLVT"]
    if counts["cells"] == 0:
        raise ValueError("no standard cells")
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True, help="the lane's DEF or netlist")
parser.add_argument("--top", required=True, help="the top's DEF or netlist")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, in percent")
args = parser.parse_args()

levels = {}
for name, path in (("lane", args.lane), ("top", args.top)):
    try:
        levels[name] = count(path)
    except (OSError, ValueError) as error:
        print(f"FAIL  {name}: cannot count {path}: {error}")
        sys.exit(1)

copies = levels["top"]["lanes"]
if copies == 0:
    print(f"FAIL  top: {args.top} holds no vtu_lane instance")
    sys.exit(1)
block = {key: levels["top"][key] + copies * levels["lane"][key] for key in ("LVT", "RVT", "SLVT", "cells")}
levels[f"block ({copies} lanes)"] = block

print(f"{'level':<18} {'cells':>9} {'LVT':>9} {'RVT':>9} {'SLVT':>9} {'SLVT share':>11}")
failures = 0
for name, figures in levels.items():
    share = 100.0 * figures["SLVT"] / figures["cells"]
    print(f"{name:<18} {figures['cells']:>9} {figures['LVT']:>9} {figures['RVT']:>9} "
          f"{figures['SLVT']:>9} {share:>10.1f}%")
    if share > args.limit:
        print(f"FAIL  {name}: SLVT share {share:.1f}% over {args.limit:g}%")
        failures += 1
for name in ("lane", "top"):
    print(f"{name}: {levels[name]['physical']} taps, fill and decap cells left out")

if failures:
    sys.exit(1)
print(f"SLVT share within {args.limit:g}% at each level and over the block")
