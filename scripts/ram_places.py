#!/usr/bin/env python3
# ==================================================================
# ram_places.py : the RAMs of a layout where a reference layout has them
# ==================================================================

"""Compares the placement of every RAM instance (components whose master
matches --masters) in a layout's DEF with a reference DEF: the same
instances, each at the same origin, orientation and placement status.
Fails on any difference, on a RAM that either DEF lacks, and on a DEF
with no RAM or no COMPONENTS section."""

import argparse
import re
import sys


def rams(path, pattern):
    found = {}
    in_components = False
    text = open(path).read()
    # Components may span lines up to their ';'
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    for entry in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        if not re.fullmatch(pattern, master):
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            found[name] = (master, "unplaced")
        else:
            found[name] = (master,) + place.groups()
    if not found:
        raise ValueError(f"{path} holds no RAM matching {pattern}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--masters", default=r"fakeram.*")
    args = parser.parse_args()
    try:
        layout = rams(args.layout, args.masters)
        reference = rams(args.reference, args.masters)
    except (OSError, ValueError) as error:
        print(f"ram_places: FAIL, {error}")
        return 1
    differ = []
    for name in sorted(set(layout) | set(reference)):
        if name not in layout:
            differ.append(f"{name} missing from the layout")
        elif name not in reference:
            differ.append(f"{name} not in the reference")
        elif layout[name] != reference[name]:
            differ.append(f"{name} at {layout[name]}, reference {reference[name]}")
        else:
            print(f"ram_places: {name} {' '.join(layout[name])}")
    if differ:
        for line in differ:
            print(f"ram_places: differs: {line}")
        print(f"ram_places: FAIL, {len(differ)} of {len(reference)} RAMs differ from {args.reference}")
        return 1
    print(f"ram_places: PASS, {len(layout)} RAMs where {args.reference} has them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
