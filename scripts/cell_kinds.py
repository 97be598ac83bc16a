#!/usr/bin/env python3
# ==================================================================
# cell_kinds.py : cells of final layouts by kind
# ==================================================================

import argparse
import re
import sys

KINDS = ["logic", "spares", "hold buffers", "clock tree", "scan_en tree", "taps", "fill and decap"]


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spares"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if name.startswith(("clkbuf_", "clkload", "ram_clock_buffer", "ring_balance")):
        return "clock tree"
    if name.startswith("scan_enable_"):
        return "scan_en tree"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    return "logic"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def count(path, sizes):
    cells = {kind: 0 for kind in KINDS}
    area = {kind: 0.0 for kind in KINDS}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*- (\S+) (\S+)", line) if inside else None
            if not found:
                continue
            name, master = found.groups()
            if master not in sizes:
                sys.exit(f"cell_kinds: {master} of {path} is in no LEF")
            if master.startswith("fakeram"):
                continue
            kind = kind_of(name, master)
            cells[kind] += 1
            area[kind] += sizes[master]
    if not inside:
        sys.exit(f"cell_kinds: no COMPONENTS in {path}")
    return cells, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layouts", nargs="+", required=True, help="LABEL=FILE")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()
    sizes = read_sizes(options.lef)

    columns = []
    for entry in options.layouts:
        label, path = entry.split("=", 1)
        columns.append((label, *count(path, sizes)))

    print(f"{'Kind':<16}" + "".join(f"{label:>22}" for label, _, _ in columns))
    for kind in KINDS:
        row = "".join(f"{cells[kind]:>10,} {area[kind]:>8.1f} um2" for _, cells, area in columns)
        print(f"{kind:<16}{row}")
    placed = [kind for kind in KINDS if kind not in ("taps", "fill and decap")]
    row = "".join(f"{sum(cells[k] for k in placed):>10,} {sum(area[k] for k in placed):>8.1f} um2"
                  for _, cells, area in columns)
    print(f"{'placed, no taps':<16}{row}")


if __name__ == "__main__":
    main()
