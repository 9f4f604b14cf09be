# ============================================================================
# hold_summary.py: tables of hold buffers by class and link
# ============================================================================

import argparse
import csv
import json
import statistics
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ["scan_link", "scan_enable", "functional", "port", "other", "untimed"]
CLASS_NAMES = {
    "scan_link": "scan link",
    "scan_enable": "scan enable",
    "functional": "functional",
    "port": "port",
    "other": "other",
    "untimed": "on no timed path",
}
STAGES = [("4_cts", "tree"), ("5_1_grt", "global route"), ("6_final", "routed repair")]
GROUPS = ["same leaf", "same gate, other leaf", "other gate"]


class Unreadable(Exception):
    pass


def rows(path):
    if not path.is_file():
        raise Unreadable(f"missing file {path}")
    with path.open() as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def table(headers, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *body)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(cells) for cells in body] + [rule])


def median(values):
    values = [value for value in values if value is not None]
    return f"{statistics.median(values):.1f}" if values else "--"


def group_of(row):
    if row["launch_leaf"] == row["capture_leaf"]:
        return "same leaf"
    if row["launch_gate"] == row["capture_gate"]:
        return "same gate, other leaf"
    return "other gate"


def effective_skew(row):
    values = [number(row[key]) for key in ("check_capture_ps", "check_launch_ps", "crpr_ps")]
    if None in values:
        return None
    return values[0] - values[1] - values[2]


def classes_table(folder, level):
    final = rows(folder / "buffers_6_final.tsv")
    stage_of = {}
    for stage, name in reversed(STAGES):
        for row in rows(folder / f"buffers_{stage}.tsv"):
            stage_of[row["buffer"]] = name
    power = {row["buffer"]: row for row in rows(folder / "power_6_final.tsv")}
    design = json.loads((folder / "power_design_6_final.json").read_text())
    missing = [row["buffer"] for row in final if row["buffer"] not in power]
    if missing:
        raise Unreadable(f"{len(missing)} hold buffers without power, {missing[0]} first")
    cells_leakage = sum(design[group]["leakage"] for group in ("Sequential", "Combinational", "Clock"))

    totals = defaultdict(lambda: defaultdict(float))
    for row in final:
        entry = totals[row["class"]]
        entry["cells"] += 1
        entry["area"] += float(row["area_um2"])
        entry["leakage"] += float(power[row["buffer"]]["leakage_w"])
        entry["total"] += float(power[row["buffer"]]["total_w"])
        entry[stage_of.get(row["buffer"], "routed repair")] += 1
        if row["class"] not in CLASSES:
            raise Unreadable(f"class {row['class']} of {row['buffer']} is unknown")

    body = []
    summed = defaultdict(float)
    for name in CLASSES:
        entry = totals.get(name)
        if not entry:
            continue
        for key, value in entry.items():
            summed[key] += value
        body.append(entry_row(CLASS_NAMES[name], entry, cells_leakage, design))
    body.append(entry_row("all", summed, cells_leakage, design))
    headers = ["Class", "Cells", "Tree", "Global route", "Routed repair", "Area (um2)",
               "Leakage (nW)", "Of cells' leakage", "Total (uW)", "Of total power"]
    text = f"{level}: hold buffers of 6_final by class, with the stage that inserted them\n\n"
    return text + table(headers, body)


def entry_row(name, entry, cells_leakage, design):
    return [name, f"{int(entry['cells']):,}", f"{int(entry['tree']):,}", f"{int(entry['global route']):,}",
            f"{int(entry['routed repair']):,}", f"{entry['area']:,.1f}", f"{entry['leakage'] * 1e9:,.1f}",
            f"{100 * entry['leakage'] / cells_leakage:.1f}%", f"{entry['total'] * 1e6:,.1f}",
            f"{100 * entry['total'] / design['Total']['total']:.1f}%"]


def before_table(folder, level, margin):
    buffers = rows(folder / "buffers_4_cts.tsv")
    before = {row["end"]: number(row["slack_ps"]) for row in rows(folder / "ends_before_4_cts.tsv")}
    ends = defaultdict(dict)
    counts = defaultdict(int)
    for row in buffers:
        counts[row["class"]] += 1
        if row["end"]:
            if row["end"] not in before:
                raise Unreadable(f"endpoint {row['end']} has no slack before the buffers")
            ends[row["class"]][row["end"]] = before[row["end"]]
    body = []
    for name in CLASSES:
        if not counts.get(name):
            continue
        slacks = [value for value in ends[name].values() if value is not None]
        body.append([CLASS_NAMES[name], f"{counts[name]:,}", f"{len(ends[name]):,}",
                     f"{sum(value < 0 for value in slacks):,}",
                     f"{sum(0 <= value < margin for value in slacks):,}",
                     f"{sum(value >= margin for value in slacks):,}",
                     f"{min(slacks):.1f}" if slacks else "--", median(slacks)])
    headers = ["Class", "Buffers", "Endpoints", "Below 0", f"0 to {margin:g} ps", f"{margin:g} ps or more",
               "Worst (ps)", "Median (ps)"]
    text = (f"{level}: hold slack at the fast corner of the endpoints of the tree stage's hold buffers,"
            f" with those buffers taken out\n\n")
    return text + table(headers, body)


def links_table(folder, level, kind, margin):
    after = {row["capture"]: row for row in rows(folder / f"{kind}_4_cts.tsv")}
    before = rows(folder / f"{kind}_before_4_cts.tsv")
    final = rows(folder / f"{kind}_6_final.tsv")
    groups = defaultdict(list)
    for row in before:
        groups[group_of(row)].append(row)
    final_groups = defaultdict(list)
    for row in final:
        final_groups[group_of(row)].append(row)
    body = []
    for name in GROUPS:
        members = groups.get(name, [])
        if not members and not final_groups.get(name):
            continue
        holds = [int(after[row["capture"]]["holds"] or 0) if row["capture"] in after else 0 for row in members]
        slacks = [number(row["slack_before_ps"]) for row in members]
        final_holds = [int(row["holds"] or 0) for row in final_groups.get(name, [])]
        body.append([name, f"{len(members):,}", f"{sum(count > 0 for count in holds):,}", f"{sum(holds):,}",
                     f"{sum(final_holds):,}",
                     median([effective_skew(row) for row in members]),
                     median([number(row["skew_ps"]) for row in members]),
                     median([number(row["distance_um"]) for row in members]),
                     median(slacks),
                     f"{sum(value is not None and value < 0 for value in slacks):,}",
                     f"{sum(value is not None and 0 <= value < margin for value in slacks):,}"])
    headers = ["Launch and capture", "Links" if kind == "links" else "Pairs", "Buffered", "Tree buffers",
               "Final buffers", "Hold skew (ps)", "Mean skew (ps)", "Distance (um)", "Slack before (ps)",
               "Below 0", f"0 to {margin:g} ps"]
    what = "scan links (flop to scan input)" if kind == "links" else "flop pairs of functional hold buffers"
    text = (f"{level}: {what} at the tree stage, medians at the fast corner;"
            f" final buffers from 6_final\n\n")
    return text + table(headers, body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--margin", type=float, required=True)
    arguments = parser.parse_args()
    parts = []
    try:
        for entry in arguments.level:
            level, folder = entry.split("=", 1)
            folder = Path(folder)
            parts.append(classes_table(folder, level))
            parts.append(before_table(folder, level, arguments.margin))
            parts.append(links_table(folder, level, "links", arguments.margin))
            parts.append(links_table(folder, level, "pairs", arguments.margin))
    except (Unreadable, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL  {error}")
        return 1
    print("\n\n".join(parts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
