# ============================================================================
# identity_cases.py: cases with every kind 1 table made the identity
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

RAY_BITS = 288
PAYLOAD = ((1 << 256) - 1) << 16
IDENTITY = sum((4096 * k) << (16 + 16 * k) for k in range(16))

parser = argparse.ArgumentParser(description="copy cases, writing the identity into every kind 1 table")
parser.add_argument("source", type=Path, help="folder of case folders")
parser.add_argument("target", type=Path, help="folder to write, which must not exist")
args = parser.parse_args()

cases = sorted(path for path in args.source.iterdir() if (path / "stim.hex").is_file())
if not cases:
    print(f"FAIL  no case with a stim.hex under {args.source}")
    sys.exit(1)
if args.target.exists():
    print(f"FAIL  {args.target} exists")
    sys.exit(1)

rewritten = {}
for case in cases:
    shutil.copytree(case, args.target / case.name)
    stim = args.target / case.name / "stim.hex"
    lines = stim.read_text().splitlines()
    count = 0
    for index, line in enumerate(lines):
        text = line.split("//")[0].strip()
        if not text:
            continue
        word = int(text, 16)
        is_config = (word >> RAY_BITS) & 1
        if is_config and word & 0xFF == 1:
            lines[index] = f"{(word & ~PAYLOAD) | IDENTITY:0{len(text)}x}"
            count += 1
    stim.write_text("\n".join(lines) + "\n")
    rewritten[case.name] = count

changed = ", ".join(f"{name} {count}" for name, count in rewritten.items() if count)
print(f"{len(cases)} cases copied to {args.target}; kind 1 packets made the identity: {changed or 'none'}")
