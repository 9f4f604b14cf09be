# ============================================================================
# mutate.py: mutated and faulty RTL copies for the proofs
# ============================================================================

import argparse
import pathlib
import re
import sys

# Each copy changes one text of one RTL file. A copy named after a survivor
# repeats that mutant as runs/mutants.rst describes it, and takes a module
# name of its own so that a miter can hold it beside the original. A fault
# copy makes a proof fail: for a miter it takes the mutant's place with a
# change that reaches a port, and for an invariant it stands in for the
# original with a real fault.
COPIES = {
    "m02": ("vtu_step_pipe.sv", "vtu_step_pipe_m02",
            "s2_behind    <= behind;",
            "s2_behind    <= behind ^ 9'b1;"),
    "m14": ("vtu_bank_xbar.sv", "vtu_bank_xbar_m14",
            "bank_ce[bank]          = fill_valid || |request[bank];",
            "bank_ce[bank]          = 1'b1;"),
    "m96": ("vtu_brick_store.sv", "vtu_brick_store_m96",
            "if (beat_last)\n      wake_slot <= fill_slot;",
            "if (!beat_last)\n      wake_slot <= fill_slot;"),

    # a change of a port for each miter
    "fault_m02": ("vtu_step_pipe.sv", "vtu_step_pipe_m02",
                  "s2_behind    <= behind;",
                  "s2_behind    <= behind ^ 9'b10;"),
    "fault_m14": ("vtu_bank_xbar.sv", "vtu_bank_xbar_m14",
                  "bank_ce[bank]          = fill_valid || |request[bank];",
                  "bank_ce[bank]          = fill_valid;"),
    "fault_m96": ("vtu_brick_store.sv", "vtu_brick_store_m96",
                  "if (beat_last)\n      wake_slot <= fill_slot;",
                  "if (beat_last)\n      wake_slot <= fill_slot ^ 4'd1;"),

    # real faults under the invariants
    "fault_m17": ("vtu.sv", None,
                  "drain_count <= '0;",
                  "drain_count <= 3'd7;"),
    "fault_m18": ("vtu_step_pipe.sv", None,
                  "read_valid <= 1'b0;\n      smp_valid  <= 1'b0;",
                  "read_valid <= 1'b0;"),
    "fault_m29": ("vtu_brick_entry.sv", None,
                  "candidates = wait_rays;",
                  "candidates = wait_rays | RAYS'(1 << 7);"),
    "fault_m109": ("vtu_step_pipe.sv", None,
                   "test_saved <= occupied;",
                   "test_saved <= occupied && test_fresh;"),
}


def make_copy(rtl, out, name):
    source, module, old, new = COPIES[name]
    text = (rtl / source).read_text()
    if text.count(old) != 1:
        raise ValueError(f"{name}: {source} holds {text.count(old)} copies of the text to change, not 1")
    text = text.replace(old, new)
    if module is not None:
        original = source[:-len(".sv")]
        text, count = re.subn(rf"^module {original}\b", f"module {module}", text, flags=re.M)
        if count != 1:
            raise ValueError(f"{name}: no module {original} in {source}")
    target = out / f"{name}.sv"
    target.write_text(f"// {name}: {source} with one change, written by tests/proofs/mutate.py\n" + text)
    return target


def main():
    parser = argparse.ArgumentParser(description="write the mutated RTL copies of the proofs")
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("names", nargs="*", help="copies to write, all by default")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        for name in args.names or sorted(COPIES):
            print(make_copy(args.rtl, args.out, name))
    except (OSError, KeyError, ValueError) as error:
        print(f"mutate.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
