# ============================================================================
# move_pin.py: copy of a DEF with one pin shifted
# ============================================================================

import argparse
import re
import sys

# A bad input for the pin comparison: the placement point of one pin is
# moved, and every other line of the DEF is copied unchanged.
parser = argparse.ArgumentParser(description="copy a DEF with one pin moved")
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=float, default=0.0, help="shift in um")
parser.add_argument("--dy", type=float, default=0.0, help="shift in um")
args = parser.parse_args()

units = None
inside = False
current = None
moved = 0
placement = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
with open(args.source) as source, open(args.out, "w") as out:
    for line in source:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["PINS"]:
            inside = True
        elif words[:2] == ["END", "PINS"]:
            inside = False
        elif inside and words[:1] == ["-"]:
            current = words[1]
        if inside and current == args.pin and placement.search(line):
            match = placement.search(line)
            x = int(match.group(2)) + round(args.dx * units)
            y = int(match.group(3)) + round(args.dy * units)
            line = line[:match.start()] + f"+ {match.group(1)} ( {x} {y} )" + line[match.end():]
            moved += 1
        out.write(line)

if moved != 1:
    print(f"move pin: FAIL: {moved} placements of pin {args.pin} found, expected 1", file=sys.stderr)
    sys.exit(1)
print(f"move pin: {args.pin} moved by ({args.dx}, {args.dy}) um into {args.out}")
