#!/usr/bin/env python3
# ==================================================================
# spare_check.py : spare cells measured on the final layout
# ==================================================================

import argparse
import os
import re
import sys
import time
from collections import defaultdict

PLAN_KEYS = {
    "tie":                str,
    "prefix":             str,
    "pitch_um":           float,
    "macro_clearance_um": float,
    "open_tile_cells":    int,
    "dense_share":        float,
    "dense_module":       str,
    "max_distance_um":    float,
    "open_distance_um":   float,
}

# OpenDB orientation names against DEF
ORIENT_DEF = {
    "R0":    "N",
    "R90":   "W",
    "R180":  "S",
    "R270":  "E",
    "MY":    "FN",
    "MYR90": "FE",
    "MX":    "FS",
    "MXR90": "FW",
}
ROTATED = {"W", "E", "FE", "FW"}

NOT_LOGIC_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"}
NOT_LOGIC_NAMES = ("FILLER", "DECAP", "TAPCELL")
SHOWN = 3


class InputError(Exception):
    pass


def plain(name):
    """Name without DEF escapes, so that every source compares alike."""
    return name.replace("\\", "") if "\\" in name else name


def some(names):
    names = sorted(names)
    text = ", ".join(names[:SHOWN])
    return text + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def words_of(line):
    return line.split("#", 1)[0].split()


# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

def read_plan(path):
    kinds = []
    settings = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = words_of(line)
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "kind":
                if len(words) != 4 or not re.fullmatch(r"[a-z0-9]+", words[1]) or not words[3].isdigit():
                    raise InputError(f"{where}: unreadable kind line")
                if int(words[3]) < 1:
                    raise InputError(f"{where}: kind {words[1]} has no cell")
                if words[1] in [kind[0] for kind in kinds]:
                    raise InputError(f"{where}: kind {words[1]} given twice")
                kinds.append((words[1], words[2], int(words[3])))
                continue
            if words[0] not in PLAN_KEYS or len(words) != 2:
                raise InputError(f"{where}: unreadable line")
            try:
                settings[words[0]] = PLAN_KEYS[words[0]](words[1])
            except ValueError:
                raise InputError(f"{where}: {words[0]} is not a number")
    missing = [key for key in PLAN_KEYS if key not in settings]
    if missing:
        raise InputError(f"{path} sets no {', '.join(missing)}")
    if not kinds:
        raise InputError(f"{path} names no kind")
    return kinds, settings


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self):
        return {pin: info for pin, info in self.pins.items() if info[1] not in ("POWER", "GROUND")}


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = words_of(line)
                if not words:
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = Macro(words[1])
                    continue
                if words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        if macro.kind is None or macro.width is None:
                            raise InputError(f"{path}:{number}: macro {macro.name} has no CLASS or SIZE")
                        macros[macro.name] = macro
                        macro = None
                    continue
                if pin is not None:
                    if words[0] == "DIRECTION":
                        macro.pins[pin][0] = words[1]
                    elif words[0] == "USE":
                        macro.pins[pin][1] = words[1]
                elif words[0] == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    try:
                        macro.width = float(words[1])
                        macro.height = float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unreadable SIZE")
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro.pins[pin] = [None, "SIGNAL"]
        if macro is not None:
            raise InputError(f"{path}: macro {macro.name} has no END")
    if not macros:
        raise InputError("the LEF files hold no macro")
    for macro in macros.values():
        for name, info in macro.pins.items():
            if info[1] not in ("POWER", "GROUND") and info[0] is None:
                raise InputError(f"pin {name} of {macro.name} has no DIRECTION")
    return macros


# ------------------------------------------------------------------
# Record and chains
# ------------------------------------------------------------------

def read_record(path, prefix):
    entries = {}
    with open(path) as stream:
        header = stream.readline()
        found = re.search(r"\(dbu (\d+)\)", header)
        if not header.startswith("#") or not found:
            raise InputError(f"{path}:1: no (dbu N) in the title line")
        dbu = int(found.group(1))
        for number, line in enumerate(stream, 2):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if len(words) != 5 or not re.fullmatch(r"-?\d+", words[2]) or not re.fullmatch(r"-?\d+", words[3]):
                raise InputError(f"{where}: unreadable line")
            if words[4] not in ORIENT_DEF:
                raise InputError(f"{where}: unknown orientation {words[4]}")
            name = plain(words[0])
            if not name.startswith(prefix):
                raise InputError(f"{where}: {words[0]} lacks the prefix {prefix}")
            if name in entries:
                raise InputError(f"{where}: {words[0]} given twice")
            entries[name] = (words[1], int(words[2]), int(words[3]), ORIENT_DEF[words[4]])
    if not entries:
        raise InputError(f"{path} records no spare")
    return dbu, entries


def read_chains(path):
    chains = {}
    flops = set()
    chain = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            words = line.split()
            if line[0] in " \t" and len(words) == 1 and chain is not None:
                chains[chain][1].append(words[0])
                flops.add(plain(words[0]))
            elif len(words) == 4 and words[0] == "chain" and words[2] == "length" and words[3].isdigit():
                chain = words[1]
                if chain in chains:
                    raise InputError(f"{path}:{number}: chain {chain} given twice")
                chains[chain] = (int(words[3]), [])
            else:
                raise InputError(f"{path}:{number}: unreadable line")
    if not chains:
        raise InputError(f"{path} holds no chain")
    # The length counts flops, and a lockup latch may be listed besides
    for chain, (length, members) in chains.items():
        if len(members) < length:
            raise InputError(f"{path}: chain {chain} lists {len(members)} cells, short of its length {length}")
    return chains, flops


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.dbu = None
        self.declared = {}
        self.components = {}    # plain name: [DEF name, master, x, y, orient, status]
        self.net_count = 0
        self.nets = {}          # nets that touch a spare: [(instance, pin)]


def read_def(path, prefix):
    layout = Layout()
    section = None
    tokens = []
    net_name = None
    net_pins = []
    state = "start"             # start, pins, wiring
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if section is None:
                head = line.lstrip()
                if head.startswith("COMPONENTS ") or head.startswith("NETS "):
                    section = head.split()[0]
                    try:
                        layout.declared[section] = int(head.split()[1])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unreadable {section} line")
                elif head.startswith("SPECIALNETS ") or head.startswith("PINS "):
                    section = "skip"
                elif head.startswith("UNITS DISTANCE MICRONS"):
                    try:
                        layout.dbu = int(head.split()[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unreadable UNITS line")
                continue

            if section == "skip":
                if line.startswith("END ", len(line) - len(line.lstrip())):
                    section = None
                continue

            # Routed wiring is skipped line by line up to the line with
            # the net's semicolon, which is most of a routed DEF.
            if state == "wiring" and ";" not in line:
                continue

            words = line.split()
            if not words:
                continue
            if words[0] == "END" and state == "start" and not tokens:
                if words[1:2] != [section]:
                    raise InputError(f"{path}:{number}: {section} ends with {line.strip()}")
                section = None
                continue

            if section == "COMPONENTS":
                tokens.extend(words)
                if tokens[-1] != ";":
                    continue
                add_component(layout, tokens, f"{path}:{number}")
                tokens = []
                continue

            # NETS
            index = 0
            count = len(words)
            while index < count:
                word = words[index]
                if state == "start":
                    if word != "-" or index + 1 >= count:
                        raise InputError(f"{path}:{number}: unreadable net")
                    net_name = words[index + 1]
                    net_pins = []
                    state = "pins"
                    index += 2
                elif state == "pins":
                    if word == "(":
                        try:
                            close = words.index(")", index)
                        except ValueError:
                            raise InputError(f"{path}:{number}: pin of net {net_name} spans lines")
                        if close - index < 3:
                            raise InputError(f"{path}:{number}: unreadable pin of net {net_name}")
                        net_pins.append((plain(words[index + 1]), words[index + 2]))
                        index = close + 1
                    elif word == "+":
                        state = "wiring"
                        index += 1
                    elif word == ";":
                        state = "start"
                        add_net(layout, net_name, net_pins, prefix)
                        index += 1
                    else:
                        raise InputError(f"{path}:{number}: unreadable net {net_name} at {word}")
                else:
                    if word == ";":
                        state = "start"
                        add_net(layout, net_name, net_pins, prefix)
                    index += 1

    if section is not None or tokens or state != "start":
        raise InputError(f"{path} ends inside {section or 'a statement'}")
    if layout.dbu is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS"):
        if section not in layout.declared:
            raise InputError(f"{path} has no {section}")
    if len(layout.components) != layout.declared["COMPONENTS"]:
        raise InputError(f"{path} declares {layout.declared['COMPONENTS']} components and holds {len(layout.components)}")
    if layout.net_count != layout.declared["NETS"]:
        raise InputError(f"{path} declares {layout.declared['NETS']} nets and holds {layout.net_count}")
    return layout


def add_component(layout, tokens, where):
    if len(tokens) < 4 or tokens[0] != "-":
        raise InputError(f"{where}: unreadable component")
    name = tokens[1]
    status = "UNPLACED"
    x = y = orient = None
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            try:
                x = int(tokens[index + 2])
                y = int(tokens[index + 3])
                orient = tokens[index + 5]
            except (IndexError, ValueError):
                raise InputError(f"{where}: unreadable place of {name}")
            status = word
            break
    key = plain(name)
    if key in layout.components:
        raise InputError(f"{where}: component {name} given twice")
    layout.components[key] = [name, tokens[2], x, y, orient, status]


def add_net(layout, name, pins, prefix):
    layout.net_count += 1
    if name.startswith(prefix) or any(instance.startswith(prefix) for instance, _ in pins):
        layout.nets[name] = pins


# ------------------------------------------------------------------
# Spares on the layout
# ------------------------------------------------------------------

class Spares:
    """Spares of the layout by group, with the names that parse as none."""

    def __init__(self, layout, kinds, prefix):
        pattern = re.compile(re.escape(prefix) + r"g(\d+)_(?:(tie)|(" +
                             "|".join(re.escape(kind[0]) for kind in kinds) + r")_(\d+))$")
        self.ties = {}                          # group: name
        self.members = defaultdict(list)        # (group, kind): [(index, name)]
        self.odd = []
        self.names = []
        for name in layout.components:
            if not name.startswith(prefix):
                continue
            self.names.append(name)
            found = pattern.match(name)
            if not found:
                self.odd.append(name)
            elif found.group(2):
                self.ties[int(found.group(1))] = name
            else:
                self.members[(int(found.group(1)), found.group(3))].append((int(found.group(4)), name))
        self.groups = sorted(set(self.ties) | {group for group, _ in self.members})


def centre(layout, macros, name):
    _, master, x, y, orient, _ = layout.components[name]
    macro = macros[master]
    width = macro.width * layout.dbu
    height = macro.height * layout.dbu
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


def area_um2(macros, masters):
    return sum(macros[master].width * macros[master].height for master in masters)


def logic_cells(layout, macros, spare_names):
    cells = []
    for name, (raw, master, *_rest) in layout.components.items():
        macro = macros[master]
        if not macro.kind.startswith("CORE") or macro.kind in NOT_LOGIC_CLASSES:
            continue
        if master.startswith(NOT_LOGIC_NAMES) or raw.startswith(NOT_LOGIC_NAMES):
            continue
        if name in spare_names:
            continue
        cells.append(name)
    return cells


# ------------------------------------------------------------------
# Item 1: counts
# ------------------------------------------------------------------

def check_counts(layout, macros, kinds, settings, spares, logic, record):
    faults = []
    if not spares.ties:
        faults.append("no tie cell")
    if record is not None:
        recorded = sum(1 for name in record if name.endswith("_tie"))
        if recorded != len(spares.ties):
            faults.append(f"{len(spares.ties)} groups on the layout, {recorded} recorded")
    for group in spares.groups:
        tie = spares.ties.get(group)
        if tie is None:
            faults.append(f"group {group} has no tie cell")
        elif layout.components[tie][1] != settings["tie"]:
            faults.append(f"{tie} is a {layout.components[tie][1]}")
        for kind, master, per_group in kinds:
            members = spares.members.get((group, kind), [])
            indices = sorted(index for index, _ in members)
            if indices != list(range(per_group)):
                faults.append(f"group {group} has {kind} {indices or 'none'}")
            for _, name in members:
                if layout.components[name][1] != master:
                    faults.append(f"{name} is a {layout.components[name][1]}")
    if spares.odd:
        faults.append(f"names outside the plan: {some(spares.odd)}")

    figures = []
    for kind, _, _ in kinds:
        figures.append(f"{kind} {sum(len(spares.members.get((group, kind), [])) for group in spares.groups)}")
    figures.append(f"tie {len(spares.ties)}")
    spare_area = area_um2(macros, [layout.components[name][1] for name in spares.names])
    logic_area = area_um2(macros, [layout.components[name][1] for name in logic])
    count = len(spares.names)
    share = 100.0 * count / len(logic) if logic else float("nan")
    area_share = 100.0 * spare_area / logic_area if logic_area else float("nan")
    summary = (f"{len(spares.ties)} groups, {count} cells, {spare_area:.1f} um2 "
               f"against {len(logic)} logic cells, {logic_area:.1f} um2 "
               f"({share:.2f} % of the cells, {area_share:.2f} % of the area)")
    details = ["by kind: " + ", ".join(figures)]
    return faults, summary, details


# ------------------------------------------------------------------
# Item 2: distance
# ------------------------------------------------------------------

class Grid:
    """Points in square buckets, for the nearest one along x plus y."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for x, y, name in points:
            self.buckets[(int(x // size), int(y // size))].append((x, y, name))
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.box = (min(columns), min(rows), max(columns), max(rows))

    def nearest(self, x, y):
        column = int(x // self.size)
        row = int(y // self.size)
        low_column, low_row, high_column, high_row = self.box
        last = max(column - low_column, high_column - column, row - low_row, high_row - row, 0)
        best = float("inf")
        best_name = None
        ring = 0
        while True:
            if ring == 0:
                keys = [(column, row)]
            else:
                keys = [(column + step, row - ring) for step in range(-ring, ring + 1)]
                keys += [(column + step, row + ring) for step in range(-ring, ring + 1)]
                keys += [(column - ring, row + step) for step in range(-ring + 1, ring)]
                keys += [(column + ring, row + step) for step in range(-ring + 1, ring)]
            for key in keys:
                for point_x, point_y, name in self.buckets.get(key, ()):
                    distance = abs(point_x - x) + abs(point_y - y)
                    if distance < best:
                        best = distance
                        best_name = name
            # Every point beyond this ring is more than ring * size away
            if best <= ring * self.size or ring >= last:
                return best, best_name
            ring += 1


def farthest(centres, grid, limit, bin_size):
    """Farthest cell from the grid's points, and the count beyond limit.
    Cells go in bins of two microns, and a bin is opened only if a cell
    in it can be farther than the farthest found so far."""
    bins = defaultdict(list)
    for name, x, y in centres:
        bins[(int(x // bin_size), int(y // bin_size))].append((name, x, y))
    radius = bin_size
    order = []
    for (column, row), members in bins.items():
        distance, _ = grid.nearest((column + 0.5) * bin_size, (row + 0.5) * bin_size)
        order.append((distance, (column, row)))
    order.sort(reverse=True)
    worst = -1.0
    worst_cell = worst_spare = None
    beyond = 0
    for distance, key in order:
        if distance + radius <= min(worst, limit):
            break
        if distance - radius > limit and distance + radius <= worst:
            beyond += len(bins[key])
            continue
        for name, x, y in bins[key]:
            cell_distance, spare = grid.nearest(x, y)
            if cell_distance > limit:
                beyond += 1
            if cell_distance > worst:
                worst, worst_cell, worst_spare = cell_distance, name, spare
    return worst, worst_cell, worst_spare, beyond


def check_distance(layout, macros, kinds, settings, spares, logic):
    dbu = layout.dbu
    limit = settings["max_distance_um"]
    faults = []
    details = []

    unplaced = [name for name in logic if layout.components[name][5] == "UNPLACED"]
    if unplaced:
        faults.append(f"{len(unplaced)} logic cells unplaced: {some(unplaced)}")
    if not logic:
        faults.append("no logic cell")
    centres = [(name, *centre(layout, macros, name)) for name in logic if layout.components[name][5] != "UNPLACED"]

    # Cells in the open standard-cell area lie outside every RAM's box
    # grown by the clearance, where no group may start.
    clearance = settings["macro_clearance_um"] * dbu
    boxes = []
    for name, (_, master, x, y, orient, status) in layout.components.items():
        if macros[master].kind == "BLOCK":
            width = macros[master].width * dbu
            height = macros[master].height * dbu
            if orient in ROTATED:
                width, height = height, width
            boxes.append((x - clearance, y - clearance, x + width + clearance, y + height + clearance))
    open_centres = [(name, x, y) for name, x, y in centres
                    if not any(lx <= x <= ux and ly <= y <= uy for lx, ly, ux, uy in boxes)]
    areas = (("all", centres, limit), ("open", open_centres, settings["open_distance_um"]))

    worst_overall = {"all": 0.0, "open": 0.0}
    far_kinds = {"all": [], "open": []}
    missing_kinds = []
    for kind, _, _ in kinds:
        points = []
        for group in spares.groups:
            for _, name in spares.members.get((group, kind), []):
                if layout.components[name][5] != "UNPLACED":
                    points.append((*centre(layout, macros, name), name))
        if not points:
            missing_kinds.append(kind)
            continue
        grid = Grid(points, settings["pitch_um"] * dbu)
        for area, cells, bound in areas:
            worst, worst_cell, worst_spare, beyond = farthest(cells, grid, bound * dbu, 2.0 * dbu)
            if worst_cell is None:
                continue
            worst_um = worst / dbu
            worst_overall[area] = max(worst_overall[area], worst_um)
            if worst_um > bound:
                far_kinds[area].append(kind)
            details.append(f"{kind:6s} {area:4s} {worst_um:6.2f} um at {layout.components[worst_cell][0]} "
                           f"to {worst_spare}, {beyond} of {len(cells)} cells beyond {bound:.1f} um")

    if missing_kinds:
        faults.append(f"no placed spare of {len(missing_kinds)} kinds: {', '.join(missing_kinds)}")
    for area, cells, bound in areas:
        if not cells:
            faults.append(f"no logic cell in the {area} area")
        if far_kinds[area]:
            faults.append(f"{len(far_kinds[area])} of {len(kinds)} kinds beyond {bound:.1f} um for {area} "
                          f"cells: {', '.join(far_kinds[area])}")

    # Spread of each group about its centre
    spread = []
    for group in spares.groups:
        names = [name for (member_group, _), members in spares.members.items() if member_group == group
                 for _, name in members]
        if group in spares.ties:
            names.append(spares.ties[group])
        points = [(name, *centre(layout, macros, name)) for name in names if layout.components[name][5] != "UNPLACED"]
        if not points:
            continue
        middle_x = sum(point[1] for point in points) / len(points)
        middle_y = sum(point[2] for point in points) / len(points)
        far = max(points, key=lambda point: abs(point[1] - middle_x) + abs(point[2] - middle_y))
        spread.append(((abs(far[1] - middle_x) + abs(far[2] - middle_y)) / dbu, group, far[0]))
    if spread:
        distance, group, name = max(spread)
        details.append(f"widest group g{group}: {name} {distance:.2f} um from the group's centre")

    summary = (f"largest {worst_overall['all']:.2f} um against {limit:.1f} um over {len(centres)} logic cells, "
               f"{worst_overall['open']:.2f} um against {settings['open_distance_um']:.1f} um over the "
               f"{len(open_centres)} outside the RAMs' clearance")
    return faults, summary, details


# ------------------------------------------------------------------
# Item 3: ties
# ------------------------------------------------------------------

def pin_nets(layout):
    where = {}
    for net, pins in layout.nets.items():
        for pin in pins:
            where[pin] = net
    return where


def clock_pin(macro, pin):
    return macro.pins[pin][1] == "CLOCK"


def tie_nets(layout, macros, spares):
    """Net of each group's tie output, with the faults found on the way."""
    where = pin_nets(layout)
    faults = []
    nets = {}
    for group, tie in spares.ties.items():
        macro = macros[layout.components[tie][1]]
        outputs = [pin for pin, info in macro.signal_pins().items() if info[0] == "OUTPUT"]
        if len(outputs) != 1:
            faults.append(f"{tie} has {len(outputs)} outputs")
            continue
        net = where.get((tie, outputs[0]))
        if net is None:
            faults.append(f"{tie}/{outputs[0]} is on no net")
            continue
        nets[group] = net
    return where, nets, faults


def check_ties(layout, macros, settings, spares):
    where, nets, faults = tie_nets(layout, macros, spares)
    tie_net_names = set(nets.values())
    clock_nets = set()
    inputs = 0
    outputs = 0
    for (group, kind), members in sorted(spares.members.items()):
        own = nets.get(group)
        for _, name in members:
            macro = macros[layout.components[name][1]]
            for pin, (direction, use) in sorted(macro.signal_pins().items()):
                net = where.get((name, pin))
                if direction == "INPUT" and clock_pin(macro, pin):
                    if net is None:
                        faults.append(f"{name}/{pin} is on no net")
                    elif net in tie_net_names:
                        faults.append(f"{name}/{pin} is on tie net {net}")
                    else:
                        clock_nets.add(net)
                elif direction == "INPUT":
                    inputs += 1
                    if net is None or net != own:
                        faults.append(f"{name}/{pin} is on {net or 'no net'}, not on the tie net of group {group}")
                else:
                    outputs += 1
                    if net is not None and len(layout.nets[net]) > 1:
                        others = [f"{instance}/{other}" for instance, other in layout.nets[net] if (instance, other) != (name, pin)]
                        faults.append(f"{name}/{pin} drives {net} with {some(others)}")

    # Nothing but the group's own spares on a tie net
    for group, net in nets.items():
        own_prefix = f"{settings['prefix']}g{group}_"
        tie = spares.ties[group]
        for instance, pin in layout.nets[net]:
            if instance == tie:
                continue
            if not instance.startswith(own_prefix) or instance not in layout.components:
                faults.append(f"tie net {net} reaches {instance}/{pin}")
                continue
            macro = macros[layout.components[instance][1]]
            if pin not in macro.pins or macro.pins[pin][0] != "INPUT":
                faults.append(f"tie net {net} reaches {instance}/{pin}, which is no input")

    if not nets:
        faults.append("no tie net")
    summary = (f"{inputs} inputs checked against {len(nets)} tie nets, {outputs} outputs checked, "
               f"clock pins on {len(clock_nets)} nets")
    details = [f"clock nets: {some(clock_nets) if clock_nets else 'none'}"]
    return faults, summary, details


# ------------------------------------------------------------------
# Item 4: scan
# ------------------------------------------------------------------

def check_scan(layout, macros, spares, chains, flops, record):
    where, nets, faults = tie_nets(layout, macros, spares)
    listed = [name for name in set(spares.names) | set(record or ()) if name in flops]
    if listed:
        faults.append(f"{len(listed)} spares in the chains: {some(listed)}")
    scan_flops = 0
    for (group, kind), members in sorted(spares.members.items()):
        for _, name in members:
            macro = macros[layout.components[name][1]]
            if not any(clock_pin(macro, pin) for pin in macro.pins):
                continue
            scan_flops += 1
            for pin in ("SI", "SE"):
                if pin not in macro.pins:
                    faults.append(f"{name} has no {pin} pin")
                    continue
                net = where.get((name, pin))
                if net is None or net != nets.get(group):
                    faults.append(f"{name}/{pin} is on {net or 'no net'}, not on the tie net of group {group}")
    if not scan_flops:
        faults.append("no spare flop")
    summary = (f"{len(listed)} spares among {len(flops)} flops of {len(chains)} chains, "
               f"SI and SE of {scan_flops} spare flops checked")
    return faults, summary, []


# ------------------------------------------------------------------
# Item 5: unchanged
# ------------------------------------------------------------------

def check_unchanged(layout, spares, record_dbu, record):
    faults = []
    if record_dbu != layout.dbu:
        faults.append(f"record in {record_dbu} dbu per um, layout in {layout.dbu}")
    moved, resized, removed = [], [], []
    for name, (master, x, y, orient) in record.items():
        component = layout.components.get(name)
        if component is None:
            removed.append(name)
            continue
        if component[1] != master:
            resized.append(name)
        if (component[2], component[3], component[4]) != (x, y, orient):
            moved.append(name)
    added = [name for name in spares.names if name not in record]
    loose = [name for name in spares.names if layout.components[name][5] != "FIXED"]
    for label, names in (("moved", moved), ("resized", resized), ("removed", removed), ("added", added)):
        if names:
            faults.append(f"{len(names)} {label}: {some(names)}")
    summary = (f"{len(record)} recorded, {len(spares.names)} on the layout, {len(moved)} moved, "
               f"{len(resized)} resized, {len(removed)} removed, {len(added)} added")
    details = [f"not FIXED on the layout: {len(loose)}" + (f" ({some(loose)})" if loose else "")]
    return faults, summary, details


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def report(item, faults, summary, details):
    print(f"spare_{item}: {'FAIL' if faults else 'PASS'} {summary}")
    for line in details:
        print(f"  {line}")
    for fault in faults[:10]:
        print(f"  fault: {fault}")
    if len(faults) > 10:
        print(f"  fault: {len(faults) - 10} more")
    return not faults


def load(label, problems, reader, *arguments):
    try:
        return reader(*arguments)
    except OSError as error:
        problems.append(f"{label}: {error.strerror}: {error.filename}")
    except (InputError, UnicodeDecodeError) as error:
        problems.append(f"{label}: {error}")
    return None


# ------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------

def write_map(path, layout, macros, spares, kinds):
    masters = {kind: master for kind, master, _ in kinds}
    dbu = layout.dbu
    rows = []
    for group in spares.groups:
        members = [("tie", spares.ties[group])] if group in spares.ties else []
        for kind, _, _ in kinds:
            members += [(kind, name) for _, name in sorted(spares.members.get((group, kind), []))]
        for kind, name in members:
            raw, master, x, y, orient, _ = layout.components[name]
            centre_x, centre_y = centre(layout, macros, name)
            rows.append((raw, kind, master, group, x / dbu, y / dbu, orient, centre_x / dbu, centre_y / dbu))
    with open(path + ".tmp", "w") as stream:
        stream.write("# Spare cells of the final layout, written by scripts/spare_check.py.\n")
        stream.write("# Inputs are tied low to the group's tie cell (kind tie), outputs are open,\n")
        stream.write("# and each flop's CLK is on the core clock.  Places in um from the die's\n")
        stream.write("# lower left corner: the cell's origin with its orientation, and its centre.\n")
        stream.write(f"# {'name':<24} {'kind':<6} {'cell':<22} {'group':>5} {'x':>9} {'y':>9} {'orient':<6} "
                     f"{'centre_x':>9} {'centre_y':>9}\n")
        for raw, kind, master, group, x, y, orient, centre_x, centre_y in rows:
            stream.write(f"{raw:<26} {kind:<6} {master:<22} {group:>5} {x:9.3f} {y:9.3f} {orient:<6} "
                         f"{centre_x:9.3f} {centre_y:9.3f}\n")
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", help="spare map to write, for whoever makes a metal fix")
    arguments = parser.parse_args()
    start = time.monotonic()

    problems = []
    plan = load("plan", problems, read_plan, arguments.plan)
    macros = load("LEF", problems, read_lefs, arguments.lef)
    prefix = plan[1]["prefix"] if plan else None
    record = load("record", problems, read_record, arguments.record, prefix) if plan else None
    chains = load("chains", problems, read_chains, arguments.chains)
    layout = load("DEF", problems, read_def, arguments.layout, prefix) if plan else None
    if layout and macros:
        unknown = sorted({component[1] for component in layout.components.values() if component[1] not in macros})
        if unknown:
            problems.append(f"DEF: masters missing from the LEF files: {some(unknown)}")
            layout = None

    inputs_summary = []
    if plan:
        inputs_summary.append(f"{len(plan[0])} kinds")
    if layout:
        inputs_summary.append(f"{len(layout.components)} components and {layout.net_count} nets")
    if record:
        inputs_summary.append(f"{len(record[1])} recorded spares")
    if chains:
        inputs_summary.append(f"{len(chains[0])} chains of {sum(len(chain[1]) for chain in chains[0].values())} cells")
    passed = report("inputs", problems, ", ".join(inputs_summary) or "none read", [])

    spares = Spares(layout, plan[0], prefix) if layout and plan else None
    logic = logic_cells(layout, macros, set(spares.names)) if spares and macros else None
    items = [
        ("counts",    logic is not None,
         lambda: check_counts(layout, macros, plan[0], plan[1], spares, logic, record[1] if record else None)),
        ("distance",  logic is not None,
         lambda: check_distance(layout, macros, plan[0], plan[1], spares, logic)),
        ("ties",      logic is not None,
         lambda: check_ties(layout, macros, plan[1], spares)),
        ("scan",      logic is not None and chains is not None,
         lambda: check_scan(layout, macros, spares, chains[0], chains[1], record[1] if record else None)),
        ("unchanged", spares is not None and record is not None,
         lambda: check_unchanged(layout, spares, record[0], record[1])),
    ]
    for item, ready, measure in items:
        if not ready:
            passed = report(item, ["inputs missing"], "not measured", []) and passed
            continue
        faults, summary, details = measure()
        if not spares.names:
            faults.insert(0, "no spare on the layout")
        passed = report(item, faults, summary, details) and passed

    if arguments.map:
        if spares and spares.names and macros:
            write_map(arguments.map, layout, macros, spares, plan[0])
            print(f"Map: {len(spares.names)} spares in {arguments.map}")
        else:
            print(f"Map: no spare to write in {arguments.map}")
            passed = False

    print(f"Run time: {time.monotonic() - start:.1f} s")
    print(f"CHECK spares: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
