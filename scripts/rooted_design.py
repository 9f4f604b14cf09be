# ============================================================================
# rooted_design.py: design file of a source copy, paths from the root
# ============================================================================

import argparse
import json
import os
import sys

# Sign-off reads every path of a design file from the project's root, and
# the bench reads its cases from tests/cases unless +case_root names others.
parser = argparse.ArgumentParser(description="rewrite a copy's design file with paths from the project root")
parser.add_argument("design", help="design file inside the copy")
parser.add_argument("out", help="design file to write")
parser.add_argument("--copy", required=True, help="the copy's folder, relative to the project root")
parser.add_argument("--root", default=".", help="project root")
parser.add_argument("--flow-config", help="flow settings of the level, relative to the project root")
args = parser.parse_args()

copy_dir = os.path.join(args.root, args.copy)
missing = []


def rooted(path):
    if path is None:
        return None
    if os.path.exists(os.path.join(copy_dir, path)):
        return os.path.join(args.copy, path)
    if os.path.exists(os.path.join(args.root, path)):
        return path
    missing.append(path)
    return path


with open(args.design) as stream:
    design = json.load(stream)

design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design.get("inc") or []]
design["model"] = rooted(design.get("model"))
design["spec"] = rooted(design.get("spec"))
bench = design.get("bench")
if bench:
    bench["files"] = [rooted(path) for path in bench["files"]]
    bench["inc"] = [rooted(path) for path in bench.get("inc") or []]
    bench["data"] = [rooted(path) for path in bench.get("data") or []]
    cases = os.path.join(args.copy, "tests/cases")
    bench["plusargs"] = [f"{plusargs} +case_root={cases}" for plusargs in bench["plusargs"]]
flow = design.get("flow")
if flow:
    if args.flow_config:
        flow["config"] = args.flow_config
    flow["config"] = rooted(flow["config"])
    flow["sdc"] = [rooted(path) for path in flow.get("sdc") or []]

if missing:
    print(f"rooted design: FAIL: not in the copy or the root: {', '.join(missing)}", file=sys.stderr)
    sys.exit(1)

os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
with open(args.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"rooted design: {args.out}, {len(design['files'])} files from {args.copy}")
