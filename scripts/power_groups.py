#!/usr/bin/env python3
# ==================================================================
# power_groups.py : a sign-off run's power by group and by unit
# ==================================================================

"""Reads the sign-off's per-instance power table (power/instances.tsv:
instance, cell, internal, switching, leakage and total power in W at the
workload) and the activity that it was computed with
(activity/activity.tcl), and prints the layout's power outside the RAMs:

- by group: registers, clock gates, clock tree buffers, hold buffers,
  repair buffers, other logic, port buffers, spares, scan enable tree;
- the clock tree by level (the tree builder's root, leaf and other
  buffers, by cell);
- the other logic by unit (the first level of the hierarchy, the
  second in the state array);
- registers by unit (the first level of the hierarchy, the second in
  the state array), with their mean clock rate and the share of clock
  edges at which their output changes;
- register groups (the register name without bit indices) whose output
  changes at fewer than --quiet of their clock edges: registers clocked
  while they hold their value;
- an estimate of the registers' clock-pin share: a least-squares fit of
  each x1 scan flip-flop's power to its clock and output toggle rates.
  The table does not split an instance's power by pin, so this is a fit,
  and says so.

Fails if a file is missing or a line cannot be read."""

import argparse
import collections
import re
import sys


def unit_of(name, state_array):
    parts = name.split(".")
    if len(parts) < 2:
        return "top"
    if parts[0] == state_array and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "RAM"
    if re.match(r"(SDFH|DFF|DLL)", cell):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(clkbuf|clkload|ram_clock|ring_balance)", name):
        return "clock tree"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffer"
    if name.startswith("spare"):
        return "spare"
    if name.startswith("rebuffer"):
        return "repair buffer"
    if name.startswith("scan_enable"):
        return "scan_en tree"
    if re.match(r"(FILLER|TAP|PHY)", name):
        return "fill and taps"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffer"
    return "logic"


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.rstrip("\n"))
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
            elif line.startswith("set \"::so::activity"):
                raise ValueError(f"unparsed activity line: {line.strip()}")
    if not rates:
        raise ValueError(f"{path} sets no activity")
    return rates


def read_table(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path} line {number}: {line.strip()}")
            rows.append((fields[0], fields[1]) + tuple(float(value) for value in fields[2:]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="a sign-off run's folder")
    parser.add_argument("--state-array", default="u_state_array")
    parser.add_argument("--quiet", type=float, default=0.05)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    try:
        rows = read_table(f"{args.run}/power/instances.tsv")
        rates = read_activity(f"{args.run}/activity/activity.tcl")
    except (OSError, ValueError) as error:
        print(f"power_groups: FAIL, {error}")
        return 1

    mw = 1e3
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    tree = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    logic_units = collections.defaultdict(lambda: [0, 0.0])
    fit_rows = []
    missing = 0
    for name, cell, internal, switching, leakage, total in rows:
        kind = kind_of(name, cell)
        group = groups[kind]
        group[0] += 1
        group[1] += internal
        group[2] += switching
        group[3] += leakage
        group[4] += total
        if kind == "clock tree":
            level = "leaf" if "leaf" in name else ("root" if name.startswith("clkbuf_0_") else "other")
            entry = tree[(level, re.sub(r"_ASAP7_75t_\w+$", "", cell))]
            entry[0] += 1
            entry[1] += total
        if kind == "logic":
            entry = logic_units[unit_of(name, args.state_array)]
            entry[0] += 1
            entry[1] += total
        if kind == "register" and cell.startswith("SDFH"):
            clock = rates.get(f"{name}.CLK")
            output = rates.get(f"{name}.QN")
            if clock is None or output is None:
                missing += 1
                continue
            unit = "spares" if name.startswith("spare") else unit_of(name, args.state_array)
            entry = units[unit]
            entry[0] += 1
            entry[1] += total
            entry[2] += clock
            entry[3] += output
            base = re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[]", name))
            entry = registers[base]
            entry[0] += 1
            entry[1] += total
            entry[2] += clock
            entry[3] += output
            if cell.startswith("SDFHx1"):
                fit_rows.append((clock, output, total))
    if missing:
        print(f"power_groups: FAIL, {missing} scan flip-flops without clock or output activity")
        return 1

    outside = sum(values[4] for kind, values in groups.items() if kind != "RAM")
    print(f"power_groups: run {args.run}")
    print(f"power_groups: outside the RAMs {outside * mw:.3f} mW (Liberty power of the RAMs "
          f"{groups['RAM'][4] * mw:.3f} mW, which sign-off replaces by the limits' figure)")
    print(f"{'group':16s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
    for kind, values in sorted(groups.items(), key=lambda item: -item[1][4]):
        if kind == "RAM":
            continue
        print(f"{kind:16s} {values[0]:7d} {values[1] * mw:9.3f} {values[2] * mw:9.3f} "
              f"{values[3] * mw:8.3f} {values[4] * mw:9.3f}")

    print("\nClock tree by level and cell")
    for (level, cell), (count, total) in sorted(tree.items()):
        print(f"  {level:6s} {cell:10s} {count:6d} {total * mw:8.3f} mW")

    # Fit of an x1 scan flip-flop's power to its clock and output rates
    sxx = [[0.0] * 3 for _ in range(3)]
    sxy = [0.0] * 3
    for clock, output, total in fit_rows:
        vector = (clock, output, 1.0)
        for i in range(3):
            sxy[i] += vector[i] * total
            for j in range(3):
                sxx[i][j] += vector[i] * vector[j]
    coefficients = solve(sxx, sxy)
    clock_part = sum(coefficients[0] * clock for clock, _, _ in fit_rows)
    print(f"\nRegisters' clock pins, a fit over {len(fit_rows)} SDFHx1 (not a per-pin figure): "
          f"{coefficients[0] * 1e15:.3f} fJ a clock transition, {coefficients[1] * 1e15:.3f} fJ an output "
          f"transition, {coefficients[2] * 1e9:.1f} nW standing; clock transitions {clock_part * mw:.3f} mW "
          f"of these registers' {sum(total for _, _, total in fit_rows) * mw:.3f} mW")

    print("\nOther logic by unit: count, mW")
    for unit, (count, total) in sorted(logic_units.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:36s} {count:6d} {total * mw:8.3f}")

    print("\nScan flip-flops by unit: count, mW, mean clock rate (G transitions/s), output changes per clock edge")
    for unit, (count, total, clock, output) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:36s} {count:6d} {total * mw:8.3f} {clock / count / 1e9:6.3f} "
              f"{(output / clock if clock else 0.0):6.3f}")

    print(f"\nRegister groups whose output changes at under {args.quiet:.0%} of their clock edges, "
          f"by the fit's clock-pin power")
    quiet = []
    for base, (count, total, clock, output) in registers.items():
        if clock and output / clock < args.quiet:
            quiet.append((coefficients[0] * clock, base, count, total, clock / count, output / clock))
    for clock_mw, base, count, total, clock, share in sorted(quiet, reverse=True)[: args.top]:
        print(f"  {base:72s} {count:5d} {total * mw:7.3f} mW, clock pins {clock_mw * mw:6.3f} mW, "
              f"{clock / 1e9:5.2f} G/s, {share:6.3f}")
    print(f"  {len(quiet)} groups, clock pins {sum(item[0] for item in quiet) * mw:.3f} mW in all")
    return 0


def solve(matrix, vector):
    """Gaussian elimination for a small dense system."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if rows[column][column] == 0:
            raise ValueError("singular fit")
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


if __name__ == "__main__":
    sys.exit(main())
