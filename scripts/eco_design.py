#!/usr/bin/env python3
# ==================================================================
# eco_design.py : design description of a patched source copy
# ==================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", action="append", default=[],
                        help="PORT=NS: a clock's period and target in the copy's description")
    parser.add_argument("--sdc", action="append", default=[],
                        help="OLD=NEW: constraints named in the flow's list, replaced")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    # Paths count from the project's root.  Every path whose file or
    # folder stands in the copy is moved into it, the others stay.
    moved = []

    def rename(value):
        if isinstance(value, str):
            copied = os.path.join(args.copy, value)
            if value and os.path.exists(copied):
                moved.append(value)
                return copied
            return value
        if isinstance(value, list):
            return [rename(item) for item in value]
        if isinstance(value, dict):
            return {key: rename(item) for key, item in value.items()}
        return value

    for key in ("files", "inc", "bench", "model"):
        if key in design:
            design[key] = rename(design[key])

    if not any(path.endswith((".sv", ".v")) for path in moved):
        sys.exit(f"{args.design}: no source file found under {args.copy}")

    # A speed grade: the clock's period and target, and its constraints
    for item in args.period:
        port, _, value = item.partition("=")
        clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == port]
        if len(clocks) != 1 or not value:
            sys.exit(f"{args.design}: --period {item} names no single clock")
        clocks[0]["period_ns"] = float(value)
        clocks[0]["target_ns"] = float(value)
    for item in args.sdc:
        old, _, new = item.partition("=")
        sdc = design.get("flow", {}).get("sdc", [])
        if old not in sdc or not new:
            sys.exit(f"{args.design}: --sdc {item}: {old} is not in the flow's constraints")
        design["flow"]["sdc"] = [new if path == old else path for path in sdc]

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"ECO source: {len(moved)} paths of {args.design} moved to {args.copy}")


if __name__ == "__main__":
    main()
