# ============================================================================
# ir_sum.py: static IR drop of lane and top added per rail
# ============================================================================

import argparse
import json
import re
import sys

# Each item of the ir check is named drop/NET, and its text starts with the
# drop as a share of the supply, such as "0.61843 % (at most 1.5), 4.33 mV at ...".
ITEM = re.compile(r"^drop/(\S+)$")
DROP = re.compile(r"^\s*([0-9.eE+-]+) %.*?([0-9.eE+-]+) mV")


def drops(level, path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} holds no ir check (run: {report.get('verdict', 'no verdict')})")
    if check.get("status") not in ("pass", "fail"):
        texts = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise ValueError(f"the ir check of {path} did not run to the end ({check.get('status')}: {texts})")
    rails = {}
    for item in check.get("items", []):
        name = ITEM.match(item.get("name", ""))
        if not name:
            continue
        figures = DROP.match(item.get("text", ""))
        if not figures:
            raise ValueError(f"unread drop in {path}: {item.get('name')}: {item.get('text')}")
        rails[name.group(1)] = (float(figures.group(1)), float(figures.group(2)))
    if not rails:
        raise ValueError(f"the ir check of {path} gives no drop per rail")
    layouts = [name for name in report.get("inputs", {}) if name.endswith((".def", ".odb"))]
    print(f"{level}: {path}, verdict {report.get('verdict')}, layout {', '.join(layouts) or 'not named'}")
    return rails


def lane_current(lane_path, top_path, lanes, tolerance):
    # The top's drop counts only if its power check gave every lane the
    # lane's own power; an --only run without it gives the lanes none.
    with open(lane_path) as stream:
        lane = json.load(stream)
    with open(top_path) as stream:
        top = json.load(stream)
    lane_mw = lane.get("figures", {}).get("power_mw")
    macro_mw = top.get("figures", {}).get("macro_power_mw")
    if lane_mw is None:
        raise ValueError(f"{lane_path} gives no power_mw")
    if macro_mw is None:
        raise ValueError(f"{top_path} gives no macro_power_mw, so its drop may lack the lanes' current")
    need = lanes * lane_mw
    print(f"lanes' power at the top: {macro_mw:.3f} mW, {lanes} lanes of {lane_mw:.3f} mW give {need:.3f} mW")
    if macro_mw < need * (1 - tolerance):
        raise ValueError(f"the top's run gives its lanes {macro_mw:.3f} mW, under {lanes} x {lane_mw:.3f} mW "
                         f"of the lane's own run, so its drop lacks the lanes' current")


parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True, help="report.json of the lane's sign-off run")
parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
parser.add_argument("--limit", type=float, default=2.5, help="block limit per rail, in percent")
parser.add_argument("--lane-share", type=float, default=1.5, help="the lane's share, in percent")
parser.add_argument("--top-share", type=float, default=1.0, help="the top's share, in percent")
parser.add_argument("--lanes", type=int, default=8, help="lane instances at the top")
args = parser.parse_args()

levels = {}
failures = []
for level, path in (("lane", args.lane), ("top", args.top)):
    try:
        levels[level] = drops(level, path)
    except ValueError as error:
        failures.append(f"{level}: {error}")
if not failures:
    try:
        lane_current(args.lane, args.top, args.lanes, 0.01)
    except (OSError, ValueError) as error:
        failures.append(f"top: {error}")
if failures:
    for failure in failures:
        print(f"FAIL  {failure}")
    sys.exit(1)

rails = sorted(set(levels["lane"]) | set(levels["top"]))
print(f"\n{'rail':<6} {'lane (%)':>9} {'top (%)':>9} {'sum (%)':>9} {'sum (mV)':>9}")
for rail in rails:
    if rail not in levels["lane"] or rail not in levels["top"]:
        failures.append(f"{rail}: drop given at one level only")
        continue
    lane_pct, lane_mv = levels["lane"][rail]
    top_pct, top_mv = levels["top"][rail]
    total = lane_pct + top_pct
    print(f"{rail:<6} {lane_pct:>9.3f} {top_pct:>9.3f} {total:>9.3f} {lane_mv + top_mv:>9.2f}")
    if lane_pct > args.lane_share:
        failures.append(f"{rail}: lane drop {lane_pct:.3f}% over its share of {args.lane_share:g}%")
    if top_pct > args.top_share:
        failures.append(f"{rail}: top drop {top_pct:.3f}% over its share of {args.top_share:g}%")
    if total > args.limit:
        failures.append(f"{rail}: lane and top {total:.3f}% over {args.limit:g}%")

print()
for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print(f"every rail within {args.limit:g}% over both levels, lane within {args.lane_share:g}%, "
      f"top within {args.top_share:g}%")
