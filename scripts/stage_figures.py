# ============================================================================
# stage_figures.py: timing, congestion and area of a flow stage
# ============================================================================

import argparse
import json
import sys

FIGURES = [
    ("wns_ps", "__timing__setup__ws"),
    ("tns_ps", "__timing__setup__tns"),
    ("hold_ps", "__timing__hold__ws"),
    ("drc", "__route__drc_errors"),
    ("cells", "__design__instance__count__stdcell"),
    ("area_um2", "__design__instance__area"),
    ("utilization", "__design__instance__utilization"),
]


def figure(metrics, suffix):
    keys = [key for key in metrics if key.endswith(suffix)]
    if not keys:
        return None
    # The stage's own figure has the shortest key; sub-steps add parts
    return metrics[min(keys, key=lambda key: (key.count("__"), len(key)))]


parser = argparse.ArgumentParser()
parser.add_argument("metrics")
parser.add_argument("--stage", default="")
parser.add_argument("--overflow", help="gcell edges short of tracks after global route")
parser.add_argument("--judge", type=float, metavar="WNS_PS",
                    help="fail on overflow or a setup WNS below this")
parser.add_argument("--routed", metavar="KEY",
                    help="fail on router violations unless signoff/pending has a row KEY")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

try:
    with open(args.metrics) as stream:
        metrics = json.load(stream)
except (OSError, ValueError) as error:
    sys.exit(f"stage figures: cannot read {args.metrics}: {error}")

values = {name: figure(metrics, suffix) for name, suffix in FIGURES}
if args.overflow is not None:
    values["overflow"] = int(args.overflow) if args.overflow.strip().isdigit() else None
print(args.stage, " ".join(f"{name}={value}" for name, value in values.items()))

if args.judge is not None:
    faults = []
    if values["wns_ps"] is None:
        faults.append("no setup WNS in the metrics")
    elif values["wns_ps"] < args.judge:
        faults.append(f"WNS {values['wns_ps']} ps below {args.judge} ps")
    if values.get("overflow") is None:
        faults.append("no overflow figure from the global route")
    elif values["overflow"] > 0:
        faults.append(f"{values['overflow']} gcell edges short of tracks")
    if faults:
        sys.exit("global route not ready for detailed routing: " + ", ".join(faults))
    print("global route ready for detailed routing")

if args.routed is not None:
    if values["drc"] is None:
        sys.exit("routed stage: no count of router violations in the metrics")
    if values["drc"] > 0:
        try:
            with open(args.pending) as stream:
                rows = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")]
        except OSError as error:
            sys.exit(f"routed stage: cannot read {args.pending}: {error}")
        if args.routed not in rows:
            sys.exit(f"routed stage: {values['drc']} router violations, and {args.pending} has no row {args.routed}")
        print(f"routed stage: {values['drc']} router violations, listed as {args.routed}")
