# ============================================================================
# compare_pins.py: pins of two layouts compared, moved pins listed
# ============================================================================

import argparse
import os
import sys

import def_reader

SUPPLY = ("POWER", "GROUND")


def edge_of(box, die):
    x0, y0, x1, y1 = box
    left, bottom, right, top = die
    edges = []
    if y0 <= bottom:
        edges.append("south")
    if y1 >= top:
        edges.append("north")
    if x0 <= left:
        edges.append("west")
    if x1 >= right:
        edges.append("east")
    return "+".join(edges) or "inside"


def described(path):
    parsed = def_reader.read(path, ("PINS",))
    if "PINS" not in parsed["sections"]:
        raise def_reader.DefError(f"{path}: no PINS section")
    die = parsed["die"]
    pins = {}
    for name, pin in def_reader.pins(parsed).items():
        boxes = sorted(box for port in pin["ports"] for box in port["boxes"])
        unplaced = sum(1 for port in pin["ports"] if port["location"] is None)
        supply = pin["use"] in SUPPLY
        item = {"use": pin["use"], "direction": pin["direction"], "supply": supply,
                "layers": sorted({layer for layer, _ in boxes}), "boxes": boxes,
                "unplaced": unplaced, "edge": None, "order": None,
                "status": sorted({port["status"] for port in pin["ports"] if port["status"]})}
        if not supply:
            if len(boxes) != 1:
                item["edge"] = "several shapes" if boxes else "unplaced"
            else:
                item["edge"] = edge_of(boxes[0][1], die)
        pins[name] = item

    # order along each edge, west to east and south to north
    edges = {}
    for name, item in pins.items():
        if item["edge"] in ("south", "north", "west", "east"):
            x0, y0, x1, y1 = item["boxes"][0][1]
            along = x0 + x1 if item["edge"] in ("south", "north") else y0 + y1
            edges.setdefault(item["edge"], []).append((along, name))
    for edge, members in edges.items():
        for index, (_, name) in enumerate(sorted(members)):
            pins[name]["order"] = index
    return {"die": die, "units": parsed["units"], "pins": pins,
            "edges": {edge: len(members) for edge, members in edges.items()}}


def microns(value, units):
    return f"{value / units:.3f}"


def box_text(boxes, units):
    return ", ".join(f"{layer} ({' '.join(microns(v, units) for v in box)})" for layer, box in boxes)


def changes(base, final, units):
    found = []
    for key, label in (("direction", "direction"), ("use", "use"), ("layers", "layer")):
        if base[key] != final[key]:
            found.append(f"{label} {base[key]} to {final[key]}")
    if base["boxes"] != final["boxes"]:
        found.append(f"shape {box_text(base['boxes'], units)} to {box_text(final['boxes'], units)}")
    if base["edge"] != final["edge"]:
        found.append(f"edge {base['edge']} to {final['edge']}")
    elif base["order"] != final["order"]:
        found.append(f"place {base['order']} to {final['order']} along the {base['edge']} edge")
    return found


def compare(level, base_path, final_path):
    base = described(base_path)
    final = described(final_path)
    units = base["units"]
    if final["units"] != units:
        raise def_reader.DefError(f"{level}: database units differ, {units} and {final['units']}")
    names = sorted(set(base["pins"]) | set(final["pins"]))
    moved = []
    only_base = [name for name in names if name not in final["pins"]]
    only_final = [name for name in names if name not in base["pins"]]
    unplaced = [name for name in names if name in final["pins"] and final["pins"][name]["edge"] == "unplaced"]
    for name in names:
        if name in base["pins"] and name in final["pins"]:
            found = changes(base["pins"][name], final["pins"][name], units)
            if found:
                moved.append((name, found))
    status = {}
    for name in names:
        if name in base["pins"] and name in final["pins"]:
            pair = (tuple(base["pins"][name]["status"]), tuple(final["pins"][name]["status"]))
            if pair[0] != pair[1]:
                status[pair] = status.get(pair, 0) + 1
    return {"level": level, "base_path": base_path, "final_path": final_path, "base": base, "final": final,
            "moved": moved, "only_base": only_base, "only_final": only_final, "unplaced": unplaced,
            "status": status, "die_same": base["die"] == final["die"], "units": units}


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def level_text(number, result):
    base, final, units = result["base"], result["final"], result["units"]
    title = f"{number}  {result['level']}"
    lines = [title, "-" * len(title), ""]
    lines += [f"Base: ``{result['base_path']}``.", "", f"Final: ``{result['final_path']}``.", ""]
    signal = lambda side: sum(1 for item in side["pins"].values() if not item["supply"])
    supply = lambda side: sum(1 for item in side["pins"].values() if item["supply"])
    edges = sorted(set(base["edges"]) | set(final["edges"]))
    rows = [
        ("die (um)", " ".join(microns(v, units) for v in base["die"]),
         " ".join(microns(v, units) for v in final["die"])),
        ("signal pins", signal(base), signal(final)),
        ("supply pins", supply(base), supply(final)),
    ]
    rows += [(f"pins on the {edge} edge", base["edges"].get(edge, 0), final["edges"].get(edge, 0)) for edge in edges]
    rows += [
        ("pins in one layout only", len(result["only_base"]), len(result["only_final"])),
        ("pins moved", "", len(result["moved"])),
    ]
    lines += ["The pins of both layouts are counted below.", ""]
    lines += table(rows, ("Figure", "Base", "Final")) + [""]
    if result["status"]:
        text = ", ".join(f"{count} from {' '.join(pair[0]) or 'none'} to {' '.join(pair[1]) or 'none'}"
                         for pair, count in sorted(result["status"].items()))
        lines += [f"Placement status differs, which is not compared: {text}.", ""]
    if result["moved"]:
        lines += ["The pins that moved are listed below.", ""]
        lines += table([(name, "; ".join(found)) for name, found in result["moved"]], ("Pin", "Change")) + [""]
    for label, names in (("only in the base", result["only_base"]), ("only in the final layout", result["only_final"])):
        if names:
            lines += [f"Pins {label}: " + ", ".join(f"``{name}``" for name in names) + ".", ""]
    verdict = "PASS" if passed(result) else "FAIL"
    lines += [f"Verdict: {verdict}, {len(result['moved'])} pins moved, "
              f"{len(result['only_base']) + len(result['only_final'])} in one layout only.", ""]
    return lines


def passed(result):
    return result["die_same"] and not (result["moved"] or result["only_base"] or result["only_final"])


parser = argparse.ArgumentParser(description="compare the pins of two DEFs of each level")
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "BASE_DEF", "FINAL_DEF"))
parser.add_argument("--report", help="reStructuredText report to write")
parser.add_argument("--run", default="", help="run named in the report")
args = parser.parse_args()

results = []
try:
    for level, base_path, final_path in args.level:
        results.append(compare(level, base_path, final_path))
except (OSError, def_reader.DefError, ValueError, IndexError, KeyError) as error:
    print(f"pin compare: FAIL: {error}", file=sys.stderr)
    sys.exit(1)

for result in results:
    state = "PASS" if passed(result) else "FAIL"
    print(f"pin compare {result['level']}: {state}: {len(result['moved'])} moved, "
          f"{len(result['only_base'])} only in the base, {len(result['only_final'])} only in the final layout, "
          f"die {'same' if result['die_same'] else 'differs'}")
    for name, found in result["moved"][:20]:
        print(f"  moved {name}: {'; '.join(found)}")

if args.report:
    name = os.path.basename(args.report)
    rule = ".. " + "=" * 76
    lines = [rule, f".. {name}: pin positions of the final revision against the base", rule, "",
             "Pin comparison", "==============", "",
             "Generated by ``scripts/compare_pins.py`` (``make pin-compare``). Do not edit.", ""]
    if args.run:
        lines += [args.run, ""]
    lines += ["Each pin is compared by name, direction, use, layer, placed shapes, die edge and place",
              "in the order along that edge. Supply pins are compared by their shapes alone.", ""]
    for number, result in enumerate(results, start=1):
        lines += level_text(number, result)
    with open(args.report, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")

sys.exit(0 if all(passed(result) for result in results) else 1)
