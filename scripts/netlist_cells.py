#!/usr/bin/env python3
# ==================================================================
# netlist_cells.py : cells of synthesized netlists by kind
# ==================================================================

"""Counts the cells of two or more flat netlists by kind (the cell's
function without its drive strength and threshold voltage, such as
XOR2 or SDFH) with their area from the Liberty files, and prints each
kind with the difference between the last netlist and the first.
Fails on a missing file or a cell that no library holds."""

import argparse
import collections
import gzip
import re
import sys

CELL_LINE = re.compile(r"^  ([A-Za-z0-9_]+) \\?(\S+)\s+\($")
KIND = re.compile(r"^([A-Za-z0-9]+?)(x\d+[a-z0-9]*|xp\d+)?_ASAP7_75t_[A-Z]+$")


def read_areas(files):
    areas = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        cell = None
        with opener(name, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def kind_of(master):
    match = KIND.match(master)
    return match.group(1) if match else master


def count(netlist, areas):
    cells = collections.Counter()
    area = collections.Counter()
    with open(netlist) as stream:
        for line in stream:
            match = CELL_LINE.match(line)
            if not match:
                continue
            master = match.group(1)
            if master not in areas:
                sys.exit(f"netlist_cells: FAIL, {master} of {netlist} is in no library")
            kind = kind_of(master)
            cells[kind] += 1
            area[kind] += areas[master]
    return cells, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="NAME=FILE")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    areas = read_areas(args.lib)
    names, counts = [], []
    for item in args.netlist:
        name, _, path = item.partition("=")
        names.append(name)
        counts.append(count(path, areas))

    first, last = counts[0], counts[-1]
    kinds = set()
    for cells, _ in counts:
        kinds |= set(cells)
    changes = sorted(kinds, key=lambda kind: -abs(last[1][kind] - first[1][kind]))

    header = "".join(f"{name:>16}" for name in names)
    print(f"{'kind':<12}{header}{'cells':>10}{'area um2':>11}")
    for kind in changes[:args.top]:
        row = "".join(f"{cells[kind]:>8} {area[kind]:>7.1f}" for cells, area in counts)
        print(f"{kind:<12}{row}{last[0][kind] - first[0][kind]:>+10d}{last[1][kind] - first[1][kind]:>+11.1f}")
    row = "".join(f"{sum(cells.values()):>8} {sum(area.values()):>7.1f}" for cells, area in counts)
    total_cells = sum(last[0].values()) - sum(first[0].values())
    total_area = sum(last[1].values()) - sum(first[1].values())
    print(f"{'total':<12}{row}{total_cells:>+10d}{total_area:>+11.1f}")


if __name__ == "__main__":
    main()
