#!/usr/bin/env python3
# ==================================================================
# integration_figures.py : pin, supply, IR and scan tables
# ==================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# ------------------------------------------------------------------
# Port groups, as in the boundary timing table
# ------------------------------------------------------------------

GROUPS = [
    ("clk",                              r"clk$"),
    ("rst_n",                            r"rst_n$"),
    ("smp_valid, smp_ready, smp_data[31:0], smp_frame[1:0]",
     r"smp_(valid|ready)$|smp_data\[([0-9]|[12][0-9]|3[01])\]|smp_frame\[[01]\]"),
    ("smp_data[63:32], smp_frame[3:2]",  r"smp_data\[|smp_frame\["),
    ("bit_valid, bit_ready, bit_data, bit_chan", r"bit_"),
    ("ring_clk, ring_rst_n",             r"ring_(clk|rst_n)$"),
    ("ring_in_valid, ring_in_data",      r"ring_in_"),
    ("ring_out_valid, ring_out_data",    r"ring_out_"),
    ("scan_en, scan_mode",               r"scan_(en|mode)$"),
    ("scan_in, scan_out",                r"scan_(in|out)\["),
]


def group_of(name):
    for label, pattern in GROUPS:
        if re.match(pattern, name):
            return label
    raise SystemExit(f"port {name} belongs to no group")


def number(value, digits=3):
    text = f"{value:,.{digits}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

def read_lef(path):
    """Size, pins as {name: (direction, use, [(layer, box)])} and obstructions."""
    size = None
    pins = {}
    obstructions = defaultdict(list)
    current = None
    layer = None
    in_obs = False
    for raw in Path(path).read_text().splitlines():
        line = raw.strip()
        if line.startswith("SIZE "):
            words = line.split()
            size = (float(words[1]), float(words[3]))
        elif line.startswith("PIN "):
            current = line.split()[1]
            pins[current] = ["", "", []]
        elif current and line.startswith("DIRECTION "):
            pins[current][0] = line.split()[1]
        elif current and line.startswith("USE "):
            pins[current][1] = line.split()[1]
        elif line.startswith("END ") and current and line.split()[1] == current:
            current = None
        elif line == "OBS":
            in_obs = True
        elif in_obs and line == "END":
            in_obs = False
        elif line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith("RECT "):
            box = tuple(float(word) for word in line.split()[1:5])
            if current:
                pins[current][2].append((layer, box))
            elif in_obs:
                obstructions[layer].append(box)
    if size is None:
        raise SystemExit(f"{path} has no SIZE")
    return size, pins, obstructions


def edge_of(box, size):
    x0, y0, x1, y1 = box
    if y0 <= 0.0:
        return "south"
    if y1 >= size[1]:
        return "north"
    if x0 <= 0.0:
        return "west"
    if x1 >= size[0]:
        return "east"
    return "inside"


def pin_table(size, pins):
    placed = defaultdict(list)
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            raise SystemExit(f"pin {name} has {len(shapes)} shapes")
        layer, box = shapes[0]
        edge = edge_of(box, size)
        along = (box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2
        width = box[2] - box[0] if edge in ("south", "north") else box[3] - box[1]
        depth = box[3] - box[1] if edge in ("south", "north") else box[2] - box[0]
        placed[group_of(name)].append((edge, layer, along, width, depth))

    rows = []
    order = {"north": 0, "west": 1, "south": 2, "east": 3, "inside": 4}
    for label, entries in sorted(placed.items(), key=lambda item: (order[item[1][0][0]], min(e[2] for e in item[1]))):
        edges = {entry[0] for entry in entries}
        layers = {entry[1] for entry in entries}
        shapes = {(round(entry[3], 3), round(entry[4], 3)) for entry in entries}
        if len(edges) != 1 or len(layers) != 1 or len(shapes) != 1:
            raise SystemExit(f"group {label} spans {edges}, {layers}, {shapes}")
        places = sorted(entry[2] for entry in entries)
        steps = [round(b - a, 3) for a, b in zip(places, places[1:])]
        pitch = number(min(steps)) if steps else "-"
        width, depth = shapes.pop()
        centres = number(places[0]) if len(places) == 1 else f"{number(places[0])} to {number(places[-1])}"
        rows.append([label, edges.pop(), layers.pop(), len(places), centres, pitch,
                     f"{number(width)} x {number(depth)}"])
    return table(["Ports", "Edge", "Layer", "Pins", "Centres (um)", "Least pitch (um)", "Shape (um)"], rows)


def obstruction_table(size, obstructions):
    """Layers grouped by what the abstract blocks on them."""
    blocked = defaultdict(list)
    for layer, boxes in obstructions.items():
        whole = any(box == (0.0, 0.0, size[0], size[1]) for box in boxes)
        blocked["whole outline" if whole else f"{len(boxes)} rectangles"].append(layer)
    rows = [[", ".join(layers), kind] for kind, layers in blocked.items()]
    return table(["Layers", "Blocked"], rows)


def supply_table(pins):
    rows = []
    for net in ("VDD", "VSS"):
        direction, use, shapes = pins.get(net, ("", "", []))
        if not shapes:
            raise SystemExit(f"no supply pin {net}")
        by_layer = defaultdict(list)
        for layer, box in shapes:
            by_layer[layer].append(box)
        for layer in sorted(by_layer, reverse=True):
            boxes = by_layer[layer]
            vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
            if vertical:
                centres = sorted((box[0] + box[2]) / 2 for box in boxes)
                widths = {round(box[2] - box[0], 3) for box in boxes}
                spans = {(box[1], box[3]) for box in boxes}
            else:
                centres = sorted((box[1] + box[3]) / 2 for box in boxes)
                widths = {round(box[3] - box[1], 3) for box in boxes}
                spans = {(box[0], box[2]) for box in boxes}
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            if len(widths) != 1 or len(steps) > 1 or len(spans) != 1:
                raise SystemExit(f"{net} on {layer} is no regular set of straps: {widths} {steps}")
            span = spans.pop()
            axis = "x" if vertical else "y"
            rows.append([net, layer, "vertical" if vertical else "horizontal", len(centres), number(widths.pop()),
                         number(steps.pop()) if steps else "-",
                         f"{axis} = {number(centres[0])} to {number(centres[-1])}",
                         f"{number(span[0])} to {number(span[1])}"])
    return table(["Net", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)", "Centres (um)", "Extent (um)"],
                 rows)


# ------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------

def ir_table(signoff):
    report = json.loads((Path(signoff) / "report.json").read_text())
    checks = report["checks"]
    ir = checks.get("ir")
    if not ir or ir.get("status") != "pass":
        raise SystemExit(f"the sign-off run {signoff} has no passing ir check")
    total = next(item["text"] for item in checks["power"]["items"] if item["name"] == "total")
    power = re.match(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total)
    if not power:
        raise SystemExit(f"unread power item: {total}")

    rows = []
    for item in ir["items"]:
        rail = re.match(r"drop/(\w+)$", item["name"])
        if not rail:
            continue
        found = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)",
                         item["text"])
        if not found:
            raise SystemExit(f"unread ir item: {item['text']}")
        percent, limit, millivolts = (float(found.group(index)) for index in (1, 2, 3))
        supply = millivolts / percent / 10.0
        left = limit - percent
        rows.append([rail.group(1), f"{number(limit, 2)} %", f"{percent:.2f} % ({found.group(3)} mV)",
                     f"{left:.2f} % ({left * supply * 10.0:.1f} mV)",
                     f"{found.group(4)} ({found.group(5)}, {found.group(6)})",
                     f"{float(power.group(1)):.1f} mW at {power.group(4)}, {supply:.2f} V"])
    if not rows:
        raise SystemExit("the ir check gives no drop per rail")
    lines = [table(["Rail", "Limit", "Block's drop", "Left for the top", "Worst place (um)", "Power"], rows), ""]
    lines += [f".. {note}" for note in ir.get("notes", [])]
    return "\n".join(lines)


# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

def scan_table(chains_path, netlist_path):
    masters = {}
    with open(netlist_path) as netlist:
        for line in netlist:
            found = re.match(r"^ (\w+) \\?(\S+)\s+\(", line)
            if found:
                masters[found.group(2)] = found.group(1)
    chains = []
    for line in Path(chains_path).read_text().splitlines():
        found = re.match(r"^chain (\d+) length (\d+)$", line)
        if found:
            chains.append((int(found.group(1)), int(found.group(2)), []))
            continue
        name = line.strip().replace("\\", "")
        if name:
            chains[-1][2].append(name)

    rows = []
    latch_notes = []
    for chain, listed, members in chains:
        flops = 0
        inversions = 0
        latch_at = None
        for name in members:
            master = masters.get(name)
            if master is None:
                raise SystemExit(f"chain {chain}: {name} is not in {netlist_path}")
            if master.startswith("SDFH"):
                flops += 1
                inversions ^= 1
            elif master.startswith("DLL"):
                latch_at = flops
                latch_notes.append(f".. chain {chain}: {name} ({master}) after flop {latch_at}")
            else:
                raise SystemExit(f"chain {chain}: {name} is a {master}")
        if flops != listed:
            raise SystemExit(f"chain {chain}: {flops} scan flops, listed as {listed}")
        content = f"{flops:,}"
        if latch_at is not None:
            content = f"{latch_at:,} core, lockup latch, {flops - latch_at:,} ring"
        rows.append([chain, f"scan_in[{chain}], scan_out[{chain}]", content,
                     "inverted" if inversions else "same"])
    return "\n".join([table(["Chain", "Ports", "Flip-flops", "scan_out against scan_in"], rows), ""]
                     + latch_notes)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run's report.json")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the placement")
    parser.add_argument("--netlist", required=True, help="final netlist of the same placement")
    parser.add_argument("--run", default="", help="name of the run, for the title lines")
    arguments = parser.parse_args()

    for path in (arguments.lef, Path(arguments.signoff) / "report.json", arguments.chains, arguments.netlist):
        if not Path(path).is_file():
            raise SystemExit(f"no {path}")

    size, pins, obstructions = read_lef(arguments.lef)
    run = f" of run {arguments.run}" if arguments.run else ""
    print(f".. pins{run}: {number(size[0])} x {number(size[1])} um")
    print(pin_table(size, pins))
    print(f"\n.. obstructions{run}")
    print(obstruction_table(size, obstructions))
    print(f"\n.. supply pins{run}")
    print(supply_table(pins))
    print(f"\n.. static IR drop{run}")
    print(ir_table(arguments.signoff))
    print(f"\n.. scan chains{run}")
    print(scan_table(arguments.chains, arguments.netlist))


if __name__ == "__main__":
    sys.exit(main())
