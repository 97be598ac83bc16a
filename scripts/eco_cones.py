#!/usr/bin/env python3
# ==================================================================
# eco_cones.py : logic cones that a functional ECO copies
# ==================================================================

import argparse
import collections
import functools
import gzip
import os
import random
import re
import subprocess
import sys
import threading
import time

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

Cell = collections.namedtuple("Cell", "kind outputs inputs clocks functions")


def read_liberty(paths, macros):
    """Pin directions and the kind of every cell: comb, flop, latch, gate
    (integrated clock gate), tie or macro."""
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                text = line.strip()
                match = group.match(text)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2)
                        kind = "macro" if cell in macros else "comb"
                        cells[cell] = {"kind": kind, "pins": {}, "clocks": set(), "functions": {}}
                    elif cell:
                        pin = match.group(2)
                        cells[cell]["pins"].setdefault(pin, "input")
                    continue
                if cell is None:
                    continue
                if text.startswith("direction") and pin:
                    cells[cell]["pins"][pin] = text.split(":")[1].strip(" ;")
                elif text.startswith("function") and pin:
                    cells[cell]["functions"][pin] = text.split(":", 1)[1].strip(' ";')
                elif re.match(r"clock\s*:\s*true", text) and pin:
                    cells[cell]["clocks"].add(pin)
                elif text.startswith("clock_gating_integrated_cell"):
                    cells[cell]["kind"] = "gate"
                elif re.match(r"ff\s*\(", text) and cells[cell]["kind"] == "comb":
                    cells[cell]["kind"] = "flop"
                elif re.match(r"latch\s*\(", text) and cells[cell]["kind"] == "comb":
                    cells[cell]["kind"] = "latch"
    library = {}
    for name, cell in cells.items():
        outputs = sorted(pin for pin, way in cell["pins"].items() if way == "output")
        inputs = sorted(pin for pin, way in cell["pins"].items() if way == "input")
        kind = cell["kind"]
        if kind == "comb" and not inputs and outputs:
            kind = "tie"
        library[name] = Cell(kind, outputs, inputs, cell["clocks"], cell["functions"])
    return library


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

class Netlist:
    """A flat structural netlist: instances with their pin nets, and the
    driver of each net.  Bus pins are split into bits."""

    def __init__(self, path, library):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.library = library
        self._read(path)

    @staticmethod
    def _name(token):
        token = token.strip()
        return token[1:] if token.startswith("\\") else token

    def _ports(self, text, way, target):
        for match in re.finditer(rf"^\s*{way}\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            name = self._name(match.group(4))
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                target.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
            else:
                target.append(name)

    def _read(self, path):
        with open(path) as stream:
            text = stream.read()
        if re.search(r"^\s*assign\s", text, re.M):
            sys.exit(f"{path}: assign statements are not read")
        self._ports(text, "input", self.inputs)
        self._ports(text, "output", self.outputs)
        instance = re.compile(r"^  ([A-Za-z0-9_]+) (\\\S+ |\S+) ?\((.*?)\n  \);", re.M | re.S)
        connection = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\{[^}]*\}|\\\S+ |[^()\s]*)\s*\)")
        for match in instance.finditer(text):
            master, name, body = match.group(1), self._name(match.group(2)), match.group(3)
            if master not in self.library:
                sys.exit(f"{path}: {name} is a {master}, which no Liberty file holds")
            cell = self.library[master]
            pins = {}
            for pin, net in connection.findall(body):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [self._name(bit) for bit in re.findall(r"\\\S+ |[^\s,{}]+", net[1:-1])]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = self._name(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.outputs:
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        for port in self.inputs:
            self.driver.setdefault(port, ("<port>", port))


# ------------------------------------------------------------------
# Structural hashing
# ------------------------------------------------------------------

# Size and threshold voltage are dropped from a master's name, so that a
# resized or swapped gate hashes as its function.
def function_of(master):
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_(L|SL|R)$", "", master)


# The inverter that a net proved to be an old net's complement gets
INVERTER = "INVx1_ASAP7_75t_L"

SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|FA|HA)\d*$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


def register_key(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name)


class Hasher:
    """Gives every net an integer that is equal for nets built from the
    same leaves by the same gates.  The table is shared by both designs.
    Leaves are register, gate and macro outputs, input ports and
    constants; buffers pass through and inverter pairs cancel."""

    def __init__(self):
        self.table = {}
        self.keys = []
        self.values = {}

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.keys)
            self.table[key] = number
            self.keys.append(key)
        return number

    def nets(self, netlist, roots):
        values = self.values.setdefault(netlist.path, {})
        for root in roots:
            stack = [(root, False)]
            open_nets = set()
            while stack:
                net, expanded = stack.pop()
                if net in values:
                    continue
                if expanded:
                    values[net] = self._node(netlist, net, values)
                    open_nets.discard(net)
                    continue
                if net in open_nets:
                    sys.exit(f"{netlist.path}: combinational loop through net {net}")
                open_nets.add(net)
                stack.append((net, True))
                stack.extend((child, False) for child in self._inputs(netlist, net)
                             if child not in values)
        return values

    @staticmethod
    def _inputs(netlist, net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return []
        master, pins = netlist.cells[driver[0]]
        cell = netlist.library[master]
        if cell.kind != "comb":
            return []
        if any(pin not in pins for pin in cell.inputs):
            sys.exit(f"{netlist.path}: {driver[0]} has an open input")
        return [pins[pin] for pin in cell.inputs]

    def _node(self, netlist, net, values):
        driver = netlist.driver.get(net)
        if driver is None:
            return self.intern(("undriven", net))
        name, pin = driver
        if name == "<port>":
            return self.intern(("port", pin))
        master, pins = netlist.cells[name]
        cell = netlist.library[master]
        if cell.kind == "tie":
            return self.intern(("constant", 1 if pin == "H" else 0))
        if cell.kind in ("flop", "latch"):
            return self.intern(("register", register_key(name), pin))
        if cell.kind in ("gate", "macro"):
            return self.intern((cell.kind, name, pin))
        children = [(input_pin, values[pins[input_pin]]) for input_pin in cell.inputs]
        function = function_of(master)
        if function == "BUF":
            return children[0][1]
        if function == "INV":
            inner = self.keys[children[0][1]]
            if inner[0] == "gate_node" and inner[1] == "INV":
                return inner[3][0]
            return self.intern(("gate_node", "INV", pin, (children[0][1],)))
        if SYMMETRIC.match(function):
            operands = tuple(sorted(value for _, value in children))
        elif GROUPED.match(function):
            groups = collections.defaultdict(list)
            for input_pin, value in children:
                groups[input_pin.rstrip("0123456789")].append(value)
            operands = tuple(sorted(tuple(sorted(values_)) for values_ in groups.values()))
        else:
            operands = tuple(value for _, value in children)
        return self.intern(("gate_node", function, pin, operands))


# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------

def clock_source(netlist, net):
    """The clock gate or port that drives a clock pin, through buffers and
    inverters, with the number of inversions."""
    inversions = 0
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net, inversions)
        name, pin = driver
        if name == "<port>":
            return ("port", pin, inversions)
        master, pins = netlist.cells[name]
        cell = netlist.library[master]
        if cell.kind == "gate":
            return ("gate", name, inversions)
        function = function_of(master)
        if function not in ("BUF", "INV") or cell.kind != "comb":
            return ("cell", name, inversions)
        inversions += function == "INV"
        net = pins[cell.inputs[0]]


def endpoints(netlist):
    """Every point whose function is compared: the data pins of registers,
    clock gates and macros, and the output ports.  Keys are registers
    without their kind suffix, gates and macros by name."""
    points = {}
    clocks = {}
    owners = {}
    for name, (master, pins) in netlist.cells.items():
        cell = netlist.library[master]
        if cell.kind not in ("flop", "latch", "gate", "macro"):
            continue
        key = register_key(name) if cell.kind in ("flop", "latch") else name
        owners[key] = (name, master, cell.kind)
        for pin, net in pins.items():
            if pin.split("[")[0] in cell.outputs:
                continue
            if pin in cell.clocks:
                clocks[key] = clock_source(netlist, net)
            else:
                points[("pin", key, pin)] = net
    for port in netlist.outputs:
        points[("port", port, "")] = port
    return points, clocks, owners


# ------------------------------------------------------------------
# Functional compare
# ------------------------------------------------------------------

def cone_cells(netlist, roots):
    """Combinational and tie cells behind the nets, up to the leaves."""
    found = set()
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "<port>":
            continue
        master, pins = netlist.cells[driver[0]]
        cell = netlist.library[master]
        if cell.kind in ("comb", "tie"):
            found.add(driver[0])
        if cell.kind == "comb":
            stack.extend(pins[pin] for pin in cell.inputs)
    return found


@functools.lru_cache(maxsize=None)
def cubes(function):
    """The product terms of a Liberty function written as a sum of
    products, each a dictionary of pin and polarity."""
    if function.strip() in ("0", "1"):
        return [{}] if function.strip() == "1" else []
    terms = []
    for term in function.split("+"):
        literals = {}
        for literal in term.strip().strip("()").split("*"):
            literal = literal.strip()
            if not re.fullmatch(r"!?[A-Za-z_][A-Za-z0-9_]*", literal):
                sys.exit(f"Liberty function {function!r} is not a sum of products")
            literals[literal.lstrip("!")] = not literal.startswith("!")
        terms.append(literals)
    return terms


def leaf_key(netlist, net):
    """The name under which a net is a leaf in both designs, or None for
    the output of a combinational cell."""
    name, pin = netlist.driver[net]
    if name == "<port>":
        return ("port", pin)
    kind = netlist.library[netlist.cells[name][0]].kind
    if kind == "comb":
        return None
    if kind == "tie":
        return ("constant", pin == "H")
    return (kind, register_key(name) if kind in ("flop", "latch") else name, pin)


def simulate(netlist, roots, leaf_value, values, mask):
    """Bit-parallel values of the nets behind the roots."""
    for root in roots:
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            key = leaf_key(netlist, net)
            if key is not None:
                values[net] = (mask if key[1] else 0) if key[0] == "constant" else leaf_value(key)
                continue
            inputs = Hasher._inputs(netlist, net)
            if not expanded:
                stack.append((net, True))
                stack.extend((child, False) for child in inputs if child not in values)
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            value = 0
            for term in cubes(netlist.library[master].functions.get(pin, "")):
                product = mask
                for input_pin, positive in term.items():
                    operand = values[pins[input_pin]]
                    product &= operand if positive else ~operand & mask
                value |= product
            values[net] = value
    return values


def write_miter(old, new, pairs, path):
    """A BLIF miter of the two designs' cones, with one output per pair
    (label, old net, new net, and optionally whether one is the other's
    complement) that is 1 where the pair differs.  Leaves are shared
    inputs."""
    lines = []
    leaves = {}
    names = {}

    def leaf(key):
        return leaves.setdefault(key, f"leaf{len(leaves)}")

    def cone(netlist, prefix, roots):
        cells = cone_cells(netlist, roots)

        def net_name(net):
            driver = netlist.driver.get(net)
            if driver is None:
                sys.exit(f"{netlist.path}: net {net} has no driver")
            if driver[0] == "<port>":
                return leaf(("port", net))
            master = netlist.cells[driver[0]][0]
            kind = netlist.library[master].kind
            if driver[0] not in cells:
                key = register_key(driver[0]) if kind in ("flop", "latch") else driver[0]
                return leaf((kind, key, driver[1]))
            return names.setdefault((prefix, net), f"{prefix}{len(names)}")

        for name in sorted(cells):
            master, pins = netlist.cells[name]
            cell = netlist.library[master]
            for output in cell.outputs:
                if output not in pins:
                    continue
                terms = cubes(cell.functions.get(output, ""))
                inputs = sorted({pin for term in terms for pin in term})
                lines.append(".names " + " ".join([net_name(pins[pin]) for pin in inputs]
                                                  + [net_name(pins[output])]))
                for term in terms:
                    row = "".join("-" if pin not in term else "1" if term[pin] else "0" for pin in inputs)
                    lines.append(f"{row} 1" if inputs else "1")
        return [net_name(net) for net in roots]

    gold = cone(old, "o", [pair[1] for pair in pairs])
    gate = cone(new, "n", [pair[2] for pair in pairs])
    for index, (first, second) in enumerate(zip(gold, gate)):
        inverted = len(pairs[index]) > 3 and pairs[index][3]
        rows = ["11 1", "00 1"] if inverted else ["10 1", "01 1"]
        lines += [f".names {first} {second} m{index}"] + rows
    with open(path, "w") as stream:
        stream.write(".model miter\n")
        stream.write(".inputs " + " ".join(leaves.values()) + "\n")
        stream.write(".outputs " + " ".join(f"m{index}" for index in range(len(pairs))) + "\n")
        stream.write("\n".join(lines) + "\n.end\n")
    return len(names)


# SAT conflicts allowed for each pair. A pair left open counts as changed,
# so a low limit only copies a few more cones, where the default of a
# million held one release's sweep for over half an hour on the LMS update.
CONFLICT_LIMIT = 1000


def layout_text(path, work):
    """The layout's netlist in the form that Netlist reads: one pin a line
    and each instance closed on a line of its own."""
    text = open(path).read()
    text = re.sub(r"^ ([A-Za-z0-9_]+) (\\\S+ |\S+) ?\(\.", lambda m: f"  {m.group(1)} {m.group(2)} (\n    .",
                  text, flags=re.M)
    text = re.sub(r"\)\);\n", ")\n  );\n", text)
    copy = os.path.join(work, "layout_netlist.v")
    with open(copy, "w") as stream:
        stream.write(text)
    return copy


def functional_compare(old, new, pairs, work, abc):
    """SAT sweeping of the miter in ABC, after which every pair that it
    proves equal has a constant 0 output.  Returns the indices of the
    pairs not proved equal."""
    os.makedirs(work, exist_ok=True)
    nodes = write_miter(old, new, pairs, os.path.join(work, "miter.blif"))
    commands = (f"read_blif miter.blif; strash; &get -n; &fraig -x -C {CONFLICT_LIMIT}; &put; "
                "write_blif swept.blif")
    with open(os.path.join(work, "abc.log"), "w") as stream:
        result = subprocess.run([abc, "-c", commands], cwd=work, stdout=stream,
                                stderr=subprocess.STDOUT)
    swept = os.path.join(work, "swept.blif")
    if result.returncode != 0 or not os.path.exists(swept):
        sys.exit(f"functional compare failed, see {work}/abc.log")
    text = open(swept).read().replace("\\\n", " ")
    outputs = re.search(r"^\.outputs (.*)$", text, re.M).group(1).split()
    if len(outputs) != len(pairs):
        sys.exit(f"functional compare: {len(outputs)} outputs for {len(pairs)} pairs")
    constant = set()
    for match in re.finditer(r"^\.names (\S+)\n((?:[ 01-]*\n)*)", text, re.M):
        rows = match.group(2).split()
        if rows in ([], ["0"]):
            constant.add(match.group(1))
    unproven = {index for index, name in enumerate(outputs) if name not in constant}
    return unproven, nodes


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="start_def", required=True,
                        help="the layout that the patch goes into")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--layout-netlist", required=True,
                        help="netlist of the start layout, as its flow wrote it")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)

    library = read_liberty(args.lib, set(args.macro))
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    routed = Netlist(layout_text(args.layout_netlist, args.out), library)
    print(f"Cones: {len(old.cells)} cells in {args.old}, {len(new.cells)} in {args.new}")

    # Instances of the layout, and their masters
    layout = {}
    with open(args.start_def) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                place = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                location = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
                layout[re.sub(r"\\(.)", r"\1", words[1])] = (words[2], location)

    # ------------------------------------------------------------------
    # Registers and points
    # ------------------------------------------------------------------

    old_points, old_clocks, old_owners = endpoints(old)
    new_points, new_clocks, new_owners = endpoints(new)
    removed = sorted(set(old_owners) - set(new_owners))
    added = sorted(set(new_owners) - set(old_owners))
    for key in sorted(set(old_owners) & set(new_owners)):
        if function_of(old_owners[key][1]) != function_of(new_owners[key][1]):
            removed.append(key)
            added.append(key)
    for key in removed + added:
        if (old_owners.get(key) or new_owners[key])[2] == "macro":
            sys.exit(f"macro {key} is added or removed, which the ECO does not build")
    for key in removed:
        if old_owners[key][0] not in layout:
            sys.exit(f"{old_owners[key][0]} is not in {args.start_def}")

    hasher = Hasher()
    old_values = hasher.nets(old, list(old_points.values()))
    new_values = hasher.nets(new, list(new_points.values()))

    common = [point for point in new_points if point in old_points and point[1] not in added]
    structural = [point for point in common
                  if old_values[old_points[point]] != new_values[new_points[point]]]
    print(f"Cones: {len(common)} points in both designs, {len(structural)} built differently")

    # ------------------------------------------------------------------
    # Functional compare of the cones built differently
    # ------------------------------------------------------------------

    changed = []
    if structural:
        pairs = [(point, old_points[point], new_points[point]) for point in structural]
        unproven, nodes = functional_compare(old, new, pairs, os.path.join(args.out, "compare"),
                                             args.abc)
        changed = [structural[index] for index in sorted(unproven)]
        print(f"Cones: functional compare of {len(structural)} points over {nodes} nets, "
              f"{len(changed)} not proved equal")

    moved_clocks = sorted(key for key in set(old_clocks) & set(new_clocks)
                          if key not in added and old_clocks[key] != new_clocks[key])

    # ------------------------------------------------------------------
    # Cones to copy
    # ------------------------------------------------------------------

    # A net of the new design is taken from the layout where an old net
    # has the same function and is driven by a register, gate, macro or
    # port, or by a combinational cell that the layout still holds with
    # the same function.  Equal hashes show most of them; the rest are
    # found by simulation and proved in ABC.  Everything else behind a
    # changed point is copied.
    # The layout's repair can move an inversion across a gate, so a gate of
    # the layout is taken only where its output has the synthesized one's
    # function, which random simulation of the layout's netlist shows.
    routed_source = random.Random(3)
    routed_mask = (1 << 1024) - 1
    routed_leaves = {}
    routed_values = {}
    synth_values = {}

    def routed_leaf(key):
        if key not in routed_leaves:
            routed_leaves[key] = routed_source.getrandbits(1024)
        return routed_leaves[key]

    def same_in_layout(name, pin, net):
        routed_net = routed.cells[name][1].get(pin) if name in routed.cells else None
        if routed_net is None or routed.driver.get(routed_net) != (name, pin):
            return False
        return (simulate(routed, [routed_net], routed_leaf, routed_values, routed_mask)[routed_net] ==
                simulate(old, [net], routed_leaf, synth_values, routed_mask)[net])

    def layout_source(net):
        name, pin = old.driver[net]
        if name == "<port>":
            return ("port", pin)
        master = old.cells[name][0]
        kind = library[master].kind
        if kind == "tie":
            return None
        if kind == "comb":
            if name not in layout or function_of(layout[name][0]) != function_of(master):
                return None
            if not same_in_layout(name, pin, net):
                return None
            return ("cell", name, pin)
        if kind in ("flop", "latch"):
            return ("register", old_owners[register_key(name)][0], pin)
        return (kind, name, pin)

    all_old = hasher.nets(old, list(old.driver))
    available = {}
    for net, value in all_old.items():
        if value not in available and layout_source(net):
            available[value] = net

    new_registers = {new_owners[key][0] for key in added}
    roots = [new_points[point] for point in changed]
    for key in added:
        name, master, _ = new_owners[key]
        roots += [net for pin, net in new.cells[name][1].items()
                  if pin.split("[")[0] not in library[master].outputs
                  and pin not in library[master].clocks]
    all_new = hasher.nets(new, roots)
    region = cone_cells(new, roots)
    region_nets = [net for name in region for pin, net in new.cells[name][1].items()
                   if pin in library[new.cells[name][0]].outputs]

    # Random simulation from shared leaves
    random_source = random.Random(1)
    width = 256
    mask = (1 << width) - 1
    leaf_values = {}

    def leaf_value(key):
        if key not in leaf_values:
            leaf_values[key] = random_source.getrandbits(width)
        return leaf_values[key]

    new_values = simulate(new, region_nets, leaf_value, {}, mask)
    old_values = simulate(old, list(old.driver), leaf_value, {}, mask)
    by_value = collections.defaultdict(list)
    for net, value in old_values.items():
        if value not in (0, mask) and layout_source(net):
            by_value[value].append(net)

    # The old net nearest the changed registers is taken.
    places = [layout[old_owners[point[1]][0]][1] for point in changed
              if point[0] == "pin" and old_owners[point[1]][0] in layout]
    centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)) \
        if places else (0, 0)

    def distance(net):
        name = old.driver[net][0]
        if name not in layout:
            return 0
        x, y = layout[name][1]
        return abs(x - centre[0]) + abs(y - centre[1])

    candidates = []
    for net in region_nets:
        if all_new.get(net) in available:
            continue
        value = new_values[net]
        for inverted, wanted in ((False, value), (True, ~value & mask)):
            if by_value.get(wanted):
                candidates.append((net, min(by_value[wanted], key=distance), net, inverted))
                break
    matched = {}
    if candidates:
        pairs = [(label, old_net, new_net, inverted) for label, old_net, new_net, inverted in candidates]
        unproven, _ = functional_compare(old, new, pairs, os.path.join(args.out, "match"), args.abc)

        # Each proof is checked again on fresh random leaves, 4,096 a net
        check_source = random.Random(2)
        check_mask = (1 << 4096) - 1
        check_leaves = {}

        def check_value(key):
            if key not in check_leaves:
                check_leaves[key] = check_source.getrandbits(4096)
            return check_leaves[key]

        new_check = simulate(new, [net for net, _, _, _ in candidates], check_value, {}, check_mask)
        old_check = simulate(old, [old_net for _, old_net, _, _ in candidates], check_value, {}, check_mask)
        refuted = 0
        for index, (net, old_net, _, inverted) in enumerate(candidates):
            if index in unproven:
                continue
            wanted = (~old_check[old_net] & check_mask) if inverted else old_check[old_net]
            if new_check[net] != wanted:
                refuted += 1
                continue
            matched[net] = (old_net, inverted)
        print(f"Cones: {refuted} proved matches refuted by simulation")
    print(f"Cones: {len(region)} cells behind the changed points, {len(candidates)} nets "
          f"simulate as old ones, {len(matched)} proved")

    nets = {}
    cells = {}
    net_lines = []
    counts = collections.Counter()

    def old_net_line(number, net):
        return ("net", number, *layout_source(net))

    def net_id(net):
        if net in nets:
            return nets[net]
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"{args.new}: net {net} has no driver")
        name, pin = driver
        number = f"n{len(nets)}"
        nets[net] = number
        if name == "<port>":
            net_lines.append(("net", number, "port", pin))
            return number
        master, pins = new.cells[name]
        kind = library[master].kind
        if kind == "tie":
            net_lines.append(("net", number, "constant", "1" if pin == "H" else "0"))
        elif name in new_registers:
            net_lines.append(("net", number, "new_register", name, pin))
        elif kind in ("flop", "latch"):
            net_lines.append(("net", number, "register", old_owners[register_key(name)][0], pin))
        elif kind in ("gate", "macro"):
            net_lines.append(("net", number, kind, name, pin))
        elif all_new.get(net) in available:
            counts["hash"] += 1
            net_lines.append(old_net_line(number, available[all_new[net]]))
        elif net in matched and not matched[net][1]:
            counts["proof"] += 1
            net_lines.append(old_net_line(number, matched[net][0]))
        elif net in matched:
            counts["inverted"] += 1
            inner = f"n{len(nets)}"
            nets[f"<inverted> {net}"] = inner
            net_lines.append(old_net_line(inner, matched[net][0]))
            net_lines.append(("net", number, "new"))
            cells[f"<inverted> {net}"] = [INVERTER, ("A", inner), ("Y", number)]
        else:
            net_lines.append(("net", number, "new"))
            if name not in cells:
                cells[name] = None
                cells[name] = [master] + [(pin_, net_id(pin_net)) for pin_, pin_net in sorted(pins.items())]
        return number

    endpoint_lines = []
    for point in sorted(changed):
        kind, key, pin = point
        if kind == "port":
            endpoint_lines.append(("endpoint", "port", key, "", net_id(new_points[point])))
        else:
            endpoint_lines.append(("endpoint", old_owners[key][2], old_owners[key][0], pin,
                                   net_id(new_points[point])))

    register_lines = []
    for key in added:
        name, master, kind = new_owners[key]
        source = new_clocks.get(key, ("none", "", 0))
        if source[2]:
            sys.exit(f"{name} is clocked on the falling edge, which the ECO does not build")
        pins = [(pin, net_id(net)) for pin, net in sorted(new.cells[name][1].items())
                if pin.split("[")[0] not in library[master].outputs
                and pin not in library[master].clocks]
        register_lines.append(("add", kind, name, master, source[0], source[1],
                               *[f"{pin}={number}" for pin, number in pins]))
    for key in moved_clocks:
        source = new_clocks[key]
        if source[2]:
            sys.exit(f"{key} is clocked on the falling edge, which the ECO does not build")
        register_lines.append(("clock", old_owners[key][2], old_owners[key][0], source[0], source[1]))
    for key in removed:
        register_lines.append(("remove", old_owners[key][2], old_owners[key][0]))

    # Loops through new cells are built in the order of net_id, so every
    # cell line follows the lines of the nets it reads.
    with open(os.path.join(args.out, "patch.txt"), "w") as stream:
        for line in net_lines:
            stream.write("\t".join(line) + "\n")
        for name, entry in cells.items():
            master = entry[0]
            stream.write("\t".join(["cell", name, master] + [f"{pin}={number}" for pin, number in entry[1:]]) + "\n")
        for line in register_lines + endpoint_lines:
            stream.write("\t".join(line) + "\n")

    # ------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------

    changed_registers = sorted({key for kind, key, _ in changed if kind == "pin"})
    summary = [
        ("registers and gates changed", len(changed_registers)),
        ("registers and gates added", len(added)),
        ("registers and gates removed", len(removed)),
        ("clock sources changed", len(moved_clocks)),
        ("output ports changed", sum(1 for kind, _, _ in changed if kind == "port")),
        ("points built differently but equal", len(structural) - len(changed)),
        ("cells to copy", len(cells)),
        ("nets of the layout, by hash", counts["hash"]),
        ("nets of the layout, by proof", counts["proof"]),
        ("nets of the layout, inverted", counts["inverted"]),
        ("leaves", sum(1 for line in net_lines if line[2] != "new") - sum(counts.values())),
    ]
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        for label, value in summary:
            print(f"Cones: {label:40s} {value}")
            stream.write(f"{label:40s} {value}\n")
        for point in sorted(changed):
            stream.write(f"changed  {point[0]:5s} {point[1]} {point[2]}\n")
        for key in added:
            stream.write(f"added    {new_owners[key][0]}\n")
        for key in removed:
            stream.write(f"removed  {old_owners[key][0]}\n")
        for key in moved_clocks:
            stream.write(f"clock    {old_owners[key][0]} {old_clocks[key][:2]} to {new_clocks[key][:2]}\n")
    print(f"Cones: written to {args.out}/patch.txt in {time.time() - started:.0f} s")


if __name__ == "__main__":
    # Cones are copied depth first, and an adder chain is deep.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []

    def run():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            outcome.append(stop.code)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
