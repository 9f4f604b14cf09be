#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py: a mode's SDC resolved to sign-off's reference pin
# ============================================================================
"""Write the hand-off SDC of one level, mode and corner."""

import argparse
import re
import sys
from pathlib import Path

SOURCE_LINE = re.compile(r"^source\s+\S*sdc\.tcl\s*$")
ARRIVAL_LINE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(message):
    print(f"handoff_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def reference_pin(effective):
    if not effective.is_file():
        fail(f"no constraints written back by sign-off: {effective}")
    pins = set(REFERENCE.findall(effective.read_text()))
    if len(pins) != 1:
        fail(f"{effective} names {len(pins)} reference pins, not one: {sorted(pins)[:4]}")
    return pins.pop()


def source_name(path):
    try:
        return path.resolve().relative_to(Path.cwd().resolve()).as_posix()
    except ValueError:
        return path.name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off run folder")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    effective = args.signoff / "timing" / args.mode / CORNERS[args.corner] / "effective.sdc"
    pin = reference_pin(effective)

    lines = args.sdc.read_text().splitlines()
    sources = [number for number, line in enumerate(lines) if SOURCE_LINE.match(line)]
    arrivals = [number for number, line in enumerate(lines) if ARRIVAL_LINE.match(line)]
    if len(sources) != 1 or len(arrivals) != 1:
        fail(f"{args.sdc} has {len(sources)} helper source lines and {len(arrivals)} mean arrival lines, not one of each")
    if any(re.match(r"^\s*source\b", line) for number, line in enumerate(lines) if number != sources[0]):
        fail(f"{args.sdc} sources another file")

    # The level's SDC finds the mean register clock arrival with a helper
    # of the sign-off installation. The copy names the register clock pin
    # that sign-off took as that arrival at this corner instead.
    variable, clock = ARRIVAL_LINE.match(lines[arrivals[0]]).groups()
    resolved = [
        f"# The mean register clock arrival at the {args.corner} corner, as sign-off took it",
        f"# on the routed layout, is that of the register clock pin named here.",
        f"set {variable} [list -clock [get_clocks {clock}] -reference_pin [get_pins {{{pin}}}]]",
    ]
    body = lines[:sources[0]] + lines[sources[0] + 1:arrivals[0]] + resolved + lines[arrivals[0] + 1:]

    header = [
        f"# {args.out.name}: {args.sdc.name} in mode {args.mode} at the {args.corner} corner",
        f"# Written by make handoff (scripts/handoff_sdc.py) from {source_name(args.sdc)} and the",
        f"# sign-off run's constraints. Reads no other file.",
        f"set SIGNOFF_MODE {args.mode}",
        "",
    ]
    args.out.write_text("\n".join(header + body) + "\n")
    print(f"handoff_sdc: {args.out.name} refers the port budgets to {pin}")


if __name__ == "__main__":
    main()
