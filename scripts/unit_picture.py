#!/usr/bin/env python3
"""Placement picture coloured by unit."""

import argparse
import collections
import re
import statistics
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

from defread import Def, lef_sizes

LINKS = 4
LINK_UNITS = [
    ("u_lane_link", "lane link", "L", (0x3C, 0x8D, 0xFF)),
    ("u_decoder", "decoder", "D", (0xFF, 0x7A, 0x1A)),
    ("u_follower", "follower", "F", (0x3C, 0xC8, 0x4B)),
    ("u_queues", "queues", "Q", (0xB4, 0x5A, 0xFF)),
]
TOP_UNITS = [
    ("u_merge", "merge", "M", (0xFF, 0xE0, 0x30)),
    ("u_config", "configuration", "C", (0x30, 0xE0, 0xE0)),
    ("u_time_record", "time record", "T", (0xFF, 0x6E, 0xB4)),
    ("u_stamp_counter", "stamp counter", "S", (0xF0, 0xF0, 0xF0)),
    ("u_core_reset", "core reset", "R", (0xA0, 0x80, 0x60)),
]
OTHERS = [
    ("clock", "clock tree", "", (0x70, 0x70, 0x70)),
    ("none", "not reached", "", (0x38, 0x38, 0x38)),
]

# Pins and nets that carry no data between units
QUIET_PINS = {"CLK", "SE"}
NET_LIMIT = 64

PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE)")
CLOCK_CELL = re.compile(r"^(clkbuf|macro_clock_buffer)")
UM = 1000


def shade(colour, link):
    """Darken the colour from link 3 (full) to link 0."""
    factor = 0.38 + 0.62 * link / (LINKS - 1)
    return tuple(int(c * factor) for c in colour)


def hex_colour(colour):
    return (colour[0] << 16) | (colour[1] << 8) | colour[2]


def legend_entries():
    """Return (label, [(unit key, colour, tag)]) for every legend row."""
    entries = []
    for key, label, letter, colour in LINK_UNITS:
        swatches = [(f"{key}/{link}", shade(colour, link), f"{letter}{link}") for link in range(LINKS)]
        entries.append((f"{label} ({letter})", swatches))
    for key, label, letter, colour in TOP_UNITS:
        entries.append((f"{label} ({letter})", [(key, colour, letter)]))
    for key, label, letter, colour in OTHERS:
        entries.append((label, [(key, colour, letter)]))
    return entries


def seed_unit(name):
    """Return the unit key of a hierarchical instance name, or None."""
    match = re.match(r"^link\[(\d+)\]\.(u_\w+)\.", name)
    if match:
        return f"{match.group(2)}/{match.group(1)}"
    head = name.split(".", 1)[0]
    if "." in name and head in {key for key, _, _, _ in TOP_UNITS}:
        return head
    return None


def assign_units(design, cells):
    """Give every logic cell the unit of its nearest named register or macro."""
    units = {}
    for name in cells:
        if CLOCK_CELL.match(name):
            units[name] = "clock"
            continue
        unit = seed_unit(name)
        if unit:
            units[name] = unit
    seeds = sum(1 for unit in units.values() if unit != "clock")
    clock = len(units) - seeds

    # Build the cell graph over data nets only
    neighbours = collections.defaultdict(list)
    for connections in design.nets.values():
        members = [inst for inst, pin in connections if inst in cells and pin not in QUIET_PINS]
        if len(members) < 2 or len(members) > NET_LIMIT:
            continue
        for inst in members:
            neighbours[inst].append(members)

    # Spread the units one net at a time
    # A cell reached from several units at once takes the one with most
    # connections, and the name breaks an even vote so that reruns agree.
    frontier = [name for name, unit in units.items() if unit != "clock"]
    hops = 0
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            unit = units[name]
            for members in neighbours.get(name, ()):
                for other in members:
                    if other not in units:
                        votes[other][unit] += 1
        frontier = []
        for name, counter in votes.items():
            units[name] = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
            frontier.append(name)
        hops += 1 if frontier else 0
    print(f"units: {seeds} cells named by unit, {clock} clock tree cells, "
          f"{len(units) - seeds - clock} more reached through the nets in {hops} steps")
    return units


def add_text(cell, layer, text, x, y, height):
    """Insert text as polygons, its lower left corner at (x, y) in um."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 1.0 / UM, height / generator.dheight())
    cell.shapes(layer).insert(region.moved(int(x * UM), int(y * UM)))
    return region.bbox().width() / UM


def to_box(bounds):
    return db.Box(*(int(round(value * UM)) for value in bounds))


def shrink(source, target, width):
    """Write a smaller copy of a PNG, averaging blocks of pixels."""
    picture = lay.PixelBuffer.read_png(source)
    factor = max(1, round(picture.width() / width))
    raw = picture.to_bytes()
    pixels = numpy.frombuffer(raw[8:], dtype=numpy.uint8).reshape(picture.height(), picture.width(), 4)
    rows = picture.height() // factor
    columns = picture.width() // factor
    blocks = pixels[:rows * factor, :columns * factor].reshape(rows, factor, columns, factor, 4)
    small = blocks.astype(numpy.float32).mean(axis=(1, 3)).round().astype(numpy.uint8)
    header = numpy.array([columns, rows], dtype=numpy.uint32).tobytes()
    lay.PixelBuffer.from_bytes(header + small.tobytes()).write_png(target)
    print(f"shrink: wrote {target}, {columns} x {rows} pixels")
    return 0


def unit_picture(args):
    """Draw every cell and macro of a DEF in the colour of its unit."""

    # Read the layout
    print(f"units: reading {args.def_file}")
    design = Def(args.def_file)
    sizes = lef_sizes(args.lef)
    missing = sorted({master for master, _, _ in design.components.values() if master not in sizes})
    if missing:
        sys.exit(f"FAIL: no LEF size for {len(missing)} masters, first {missing[0]}")
    cells = {}
    macros = {}
    for name, (master, location, orient) in design.components.items():
        if location is None:
            sys.exit(f"FAIL: {name} is not placed")
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (location[0], location[1], location[0] + width, location[1] + height)
        if kind == "BLOCK":
            macros[name] = box
        elif not PHYSICAL.match(name):
            cells[name] = box
    print(f"units: {len(cells)} logic cells, {len(macros)} macros, {len(design.pins)} pins")

    # Find each cell's unit
    units = assign_units(design, set(cells) | set(macros))
    members = collections.defaultdict(list)
    for name, box in cells.items():
        members[units.get(name, "none")].append(box)

    # Make one layer a colour
    layout = db.Layout()
    layout.dbu = 1.0 / UM
    top = layout.create_cell("units")
    fills = {}
    for _, swatches in legend_entries():
        for key, colour, _ in swatches:
            fills[key] = (layout.layer(len(fills) + 1, 0), colour)
    outline = layout.layer(100, 0)
    regions = layout.layer(101, 0)
    label_ground = layout.layer(102, 0)
    labels = layout.layer(103, 0)

    # Draw the die, the cells, the macros and the pins
    tags = {key: tag for _, swatches in legend_entries() for key, _, tag in swatches}
    x0, y0, x1, y1 = design.die
    top.shapes(outline).insert(to_box(design.die))
    for key, boxes in members.items():
        shapes = top.shapes(fills[key][0])
        for box in boxes:
            shapes.insert(to_box(box))
    for name, box in macros.items():
        top.shapes(fills[units.get(name, "none")][0]).insert(to_box(box))
        top.shapes(outline).insert(to_box(box))
        tag = tags.get(units.get(name, "none"))
        if tag:
            add_text(top, labels, tag, (box[0] + box[2]) / 2 - 2.6, (box[1] + box[3]) / 2 - 1.6, 3.2)
    for bounds in design.regions.values():
        top.shapes(regions).insert(to_box(bounds))
    for pin in design.pins.values():
        if pin["location"]:
            px, py = pin["location"]
            top.shapes(outline).insert(to_box((px - 0.6, py - 0.6, px + 0.6, py + 0.6)))

    # Tag each unit at the median of its cells
    for key, boxes in members.items():
        if not tags.get(key) or len(boxes) < 20:
            continue
        x = statistics.median((box[0] + box[2]) / 2 for box in boxes)
        y = statistics.median((box[1] + box[3]) / 2 for box in boxes)
        width = add_text(top, labels, tags[key], x - 2.2, y - 1.8, 3.6)
        top.shapes(label_ground).insert(to_box((x - 3.0, y - 2.6, x - 1.4 + width, y + 2.6)))

    # Write the legend east of the die
    legend_x = x1 + 8
    row = y1 - 6
    for link in range(LINKS):
        add_text(top, labels, str(link), legend_x + 47.3 + link * 6.4, row, 3.0)
    add_text(top, labels, "link", legend_x + 36, row, 3.0)
    row -= 7
    for label, swatches in legend_entries():
        for index, (key, _, _) in enumerate(swatches):
            left = legend_x + 46 + index * 6.4
            top.shapes(fills[key][0]).insert(to_box((left, row, left + 4.6, row + 4)))
        add_text(top, labels, label, legend_x, row + 0.5, 3.0)
        row -= 7
    add_text(top, labels, "white: pins and outlines", legend_x, row - 2, 2.6)
    add_text(top, labels, "dashed: placement regions", legend_x, row - 7, 2.6)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    drawn = [(layer, hex_colour(colour), 0, 0, 0) for layer, colour in fills.values()]
    drawn += [(outline, 0xFFFFFF, 1, 1, 0), (regions, 0xFFFFFF, 1, 1, 3),
              (label_ground, 0x000000, 0, 0, 0), (labels, 0xFFFFFF, 0, 0, 0)]
    for layer, colour, pattern, line_width, line_style in drawn:
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = line_width
        properties.line_style = line_style
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    extent = db.DBox(x0 - 4, y0 - 4, legend_x + 78, y1 + 4)
    height = int(round(args.width * extent.height() / extent.width()))
    view.save_image_with_options(args.output, args.width, height, 0, 2, 0, extent, False)
    print(f"units: wrote {args.output}, {args.width} x {height} pixels")

    # Report the cells of each unit
    for label, swatches in legend_entries():
        figures = " ".join(f"{len(members.get(key, [])):6d}" for key, _, _ in swatches)
        print(f"units: {label:19s} {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units", help="colour the cells of a DEF by unit")
    units.add_argument("def_file", help="placed or routed DEF")
    units.add_argument("output", help="PNG to write")
    units.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell sizes")
    units.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    small = commands.add_parser("shrink", help="write a smaller copy of a picture")
    small.add_argument("source")
    small.add_argument("target")
    small.add_argument("--width", type=int, default=800, help="width to come near, by a whole factor")
    args = parser.parse_args()
    if args.command == "shrink":
        return shrink(args.source, args.target, args.width)
    return unit_picture(args)


if __name__ == "__main__":
    sys.exit(main())
