#!/usr/bin/env python3
# ==================================================================
# floorplan_picture.py : floorplan picture of units and RAMs
# ==================================================================

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------
# Units, RAMs and legend
# ------------------------------------------------------------------

# A cell takes the first unit whose pattern matches its instance name.
# Clock tree, hold, repair and scan enable buffers carry no unit in
# their names and fall to the last entry.
UNITS = [
    ("Sample buffer",             r"u_sample_buffer\.",                 "#3b7dd8"),
    ("Pilot estimator",           r"u_pilot_estimator\.",               "#f08c1a"),
    ("Frame sequencer",           r"u_frame_sequencer\.",               "#c8388f"),
    ("Branch metrics",            r"u_state_array\.u_branch_metrics\.", "#3da35a"),
    ("ACS and LMS update",        r"u_state_array\.u_acs\.",            "#d83434"),
    ("Best state, delay tracker", r"u_state_array\.",                   "#a6d96a"),
    ("Survivor memory",           r"u_survivor_memory\.",               "#8356cc"),
    ("Output FIFO",               r"u_output_fifo\.",                   "#8d5b2c"),
    ("Ring station",              r"u_ring_|scan_lockup_latch",         "#1bb0bf"),
    ("Register file",             r"u_register_file\.",                 "#e8c81e"),
    ("Clock tree, buffers",       r"",                                  "#c4c4c4"),
]

# Legend label, master, number in the instance name, label, fill
RAMS = [
    ("Sample RAMs",   "fakeram_256x128", r"g_lane\[(\d)\]",      "lane {}", "#dde6f2"),
    ("Survivor RAMs", "fakeram7_256x32", r"u_survivor_ram_(\d)", "bank {}", "#e8e0f4"),
]

# A label without a colour of its own heads the entries below it.
LEGEND = [
    ["Signal pins", "Sample RAMs", "Survivor RAMs", "Sample buffer", "Pilot estimator",
     "Frame sequencer"],
    ["State array", "Branch metrics", "ACS and LMS update", "Best state, delay tracker"],
    ["Survivor memory", "Output FIFO", "Ring station", "Register file", "Clock tree, buffers"],
]

# End caps, taps, fillers and decaps are left out.
PHYSICAL = re.compile(r"FILLER|TAP_|PHY_")

TEXT_COLOUR = "#202020"
LINE_COLOUR = "#404040"
CORE_COLOUR = "#606060"
BACKGROUND  = "#ffffff"

# Sizes in um
TEXT_HEIGHT = 3.2
PIN_TICK    = 2.5
ROW_PITCH   = 6.0
SWATCH      = 4.0

# Gaps up to twice this size between cells of one unit are closed, so
# that a unit reads as one area at the picture's scale.
CLOSING = 0.8


def read_lef_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Die box, core box (from the rows), placed components and signal pins."""
    dbu = 1000.0
    die = None
    core = db.DBox()
    components = []
    pins = []
    statement = ""
    section = None
    placement = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    die = db.DBox(*[float(words[index]) / dbu for index in (2, 3, 6, 7)])
                elif words[0] == "ROW":
                    site_width, site_height = sizes[words[2]]
                    x, y = float(words[3]) / dbu, float(words[4]) / dbu
                    core += db.DBox(x, y, x + int(words[7]) * site_width, y + site_height)
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END":
                if section == "PINS":
                    break
                section = None
                continue
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            match = placement.match(statement)
            if match and section == "COMPONENTS":
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, float(x) / dbu, float(y) / dbu, orient))
            elif match and "USE SIGNAL" in statement:
                pins.append(db.DPoint(float(match.group(3)) / dbu, float(match.group(4)) / dbu))
            statement = ""
    if die is None or core.empty() or not components or not pins:
        sys.exit(f"floorplan_picture: no die, rows, components or pins in {path}")
    return die, core, components, pins


def text_region(text, x, y, rotate=False):
    """Text as polygons, lower left corner at x y."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, TEXT_HEIGHT / 0.7)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
        region.move(-region.bbox().left, -region.bbox().bottom)
    return region.moved(round(x * 1000), round(y * 1000))


def png_note(path, keyword, text):
    """A tEXt chunk after the header names the generator."""
    with open(path, "rb") as stream:
        data = stream.read()
    body = keyword.encode() + b"\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 25
    with open(path, "wb") as stream:
        stream.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and RAM LEF files")
    parser.add_argument("--width", type=int, default=640, help="pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, core, components, pins = read_def(args.def_file, sizes)

    # Each shape group gets a layer of its own.  Later layers are drawn
    # over earlier ones, so the labels come last.
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = []

    def new_layer(fill, frame, width=1, line_style=0):
        styles.append((fill, frame, width, line_style))
        return layout.layer(len(styles), 0)

    # --------------------------------------------------------------
    # Cells by unit
    # --------------------------------------------------------------

    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    unit_regions = [db.Region() for _ in UNITS]
    ram_boxes = [[] for _ in RAMS]
    for name, master, x, y, orient in components:
        if PHYSICAL.match(name):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        ram = next((index for index, entry in enumerate(RAMS) if entry[1] == master), None)
        if ram is not None:
            number = re.search(RAMS[ram][2], name)
            if number is None:
                sys.exit(f"floorplan_picture: no RAM number in {name}")
            ram_boxes[ram].append((number.group(1), box))
            continue
        unit = next(index for index, pattern in enumerate(patterns) if pattern.match(name))
        unit_regions[unit].insert(box.to_itype(layout.dbu))

    # Units are closed over small gaps, then cut back to leave what the
    # units before them cover, so that no colour hides another.
    closing = round(CLOSING * 1000)
    covered = db.Region()
    for (_, _, colour), region in zip(UNITS, unit_regions):
        area = region.merged().sized(closing).sized(-closing) - covered
        covered += area
        top.shapes(new_layer(colour, colour)).insert(area)

    # --------------------------------------------------------------
    # RAMs, core, die and pins
    # --------------------------------------------------------------

    texts = db.Region()
    for (_, _, _, label, fill), boxes in zip(RAMS, ram_boxes):
        layer = new_layer(fill, LINE_COLOUR, 2)
        for number, box in boxes:
            top.shapes(layer).insert(box)
            text = text_region(label.format(number), 0, 0, rotate=True)
            centre = text.bbox().center()
            texts += text.moved(round(box.center().x * 1000) - centre.x, round(box.center().y * 1000) - centre.y)

    top.shapes(new_layer(None, CORE_COLOUR, 1, line_style=2)).insert(core)
    top.shapes(new_layer(None, LINE_COLOUR, 2)).insert(die)

    pin_layer = new_layer(LINE_COLOUR, LINE_COLOUR, 0)
    for pin in pins:
        distances = [pin.x - die.left, die.right - pin.x, pin.y - die.bottom, die.top - pin.y]
        edge = distances.index(min(distances))
        if edge == 0:
            box = db.DBox(die.left - PIN_TICK, pin.y - 0.25, die.left, pin.y + 0.25)
        elif edge == 1:
            box = db.DBox(die.right, pin.y - 0.25, die.right + PIN_TICK, pin.y + 0.25)
        elif edge == 2:
            box = db.DBox(pin.x - 0.25, die.bottom - PIN_TICK, pin.x + 0.25, die.bottom)
        else:
            box = db.DBox(pin.x - 0.25, die.top, pin.x + 0.25, die.top + PIN_TICK)
        top.shapes(pin_layer).insert(box)

    # --------------------------------------------------------------
    # Legend
    # --------------------------------------------------------------

    swatches = {"Signal pins": (LINE_COLOUR, LINE_COLOUR)}
    swatches.update({label: (fill, LINE_COLOUR) for label, _, _, _, fill in RAMS})
    swatches.update({label: (colour, colour) for label, _, colour in UNITS})
    listed = {label for column in LEGEND for label in column}
    if not set(swatches) <= listed:
        sys.exit(f"floorplan_picture: legend lacks {sorted(set(swatches) - listed)}")

    # Columns below the die, each as wide as its longest label
    legend_top = die.bottom - PIN_TICK - 4.0
    x = die.left
    for column in LEGEND:
        widest = 0
        for row, label in enumerate(column):
            y = legend_top - (row + 1) * ROW_PITCH
            text_x = x
            if label in swatches:
                fill, frame = swatches[label]
                top.shapes(new_layer(fill, frame, 1)).insert(db.DBox(x, y, x + SWATCH, y + SWATCH))
                text_x = x + SWATCH + 2.0
            text = text_region(label, text_x, y + 0.4)
            widest = max(widest, text.bbox().right / 1000 - x)
            texts += text
        x += widest + 8.0
    legend_right = x - 8.0
    legend_bottom = legend_top - max(len(column) for column in LEGEND) * ROW_PITCH

    top.shapes(new_layer(TEXT_COLOUR, TEXT_COLOUR, 0)).insert(texts)

    # --------------------------------------------------------------
    # Picture
    # --------------------------------------------------------------

    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, (fill, frame, width, line_style) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        if fill:
            node.fill_color = int(fill[1:], 16)
            node.dither_pattern = 0
        else:
            node.dither_pattern = 1
        node.frame_color = int(frame[1:], 16)
        node.width = width
        node.line_style = line_style
        view.insert_layer(view.end_layers(), node)

    margin = PIN_TICK + 2.0
    target = db.DBox(die.left - margin, legend_bottom - margin,
                     max(die.right, legend_right) + margin, die.top + margin)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, target, False)
    png_note(args.out, "Comment", f"Generated by scripts/floorplan_picture.py (make picture) from {args.def_file}")


if __name__ == "__main__":
    main()
