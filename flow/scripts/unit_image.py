# ==============================================================================
# unit_image.py  Floorplan picture of a routed level by unit
# ==============================================================================

import os
import re
import sys

import pya

# Run by klayout -zz with def_file, lefs, image and pixels given by -rd. The
# top also takes block_defs, the final DEFs of the hard blocks it places.

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Listed in data-flow order. Patterns are tried in order on the instance name,
# so a parent's catch-all comes after its children.
UNITS = {
    "dtx_lane": [
        ("Input FIFO",       r"u_fifo\.",                  0x1f77b4),
        ("3x interpolator",  r"u_interp3\.",               0x17becf),
        ("Half-band 1",      r"u_hb1\.",                   0x2ca02c),
        ("Half-band 2",      r"u_hb2\.",                   0xa6b000),
        ("Sample path 0",    r"g_path\[0\]\.",             0xff7f0e),
        ("Sample path 1",    r"g_path\[1\]\.",             0xd62728),
        ("Sector sequencer", r"u_sector_seq\.",            0xe377c2),
        ("Table writer",     r"u_writer\.",                0x9467bd),
        ("Lane control",     r"u_ctrl\.",                  0x8c564b),
        ("Lane clocks",      r"u_clocks\.",                0x000000),
    ],
    "dtx_top": [
        ("Stream slices",    r"u_slice\d\.",               0x08519c),
        ("APB registers",    r"u_apb_regs\.",              0x006d2c),
        ("Config bridge",    r"u_cfg_bridge\.",            0x54278f),
        ("Capture",          r"u_adapt\.(u_|g_)capture",   0x00a6a6),
        ("Alignment",        r"u_adapt\.u_align\.",        0xf46d43),
        ("LMS update",       r"u_adapt\.(u_lms|g_accum)",  0xf2c200),
        ("Table update",     r"u_adapt\.u_table_update\.", 0xe7298a),
        ("Adapt control",    r"u_adapt\.",                 0xa6761d),
    ],
}
GROUP_TITLES = {"dtx_lane": "Lane", "dtx_top": "Top"}
OTHER_LABEL  = "Clock tree, buffers"
OTHER_COLOUR = 0xcfcfcf

BACKGROUND = 0xffffff
INK        = 0x000000
MACRO_FILL = 0x505050
LABEL_INK  = 0xffffff

# Sizes in pixels of the finished picture
TEXT_PX       = 13
MIN_TEXT_PX   = 8
BLOCK_TEXT_PX = 20
MARGIN_PX     = 12
SWATCH_PX     = 14
ROW_PX        = 22
CLOSE_PX      = 1.0
TAG_BINS      = 16


def fail(message):
    sys.stderr.write("unit_image: " + message + "\n")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("missing LEF " + path)
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ORIENTATIONS = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FW": pya.Trans.M135, "FS": pya.Trans.M0, "FE": pya.Trans.M45}


def read_def(path):
    """Design name, units, die box and placed components"""
    if not os.path.isfile(path):
        fail("missing DEF " + path)
    design = None
    units = 1000
    die = None
    components = []
    with open(path) as def_lines:
        statement = ""
        in_components = False
        for line in def_lines:
            words = line.split()
            if not in_components:
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = pya.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            fields = statement.split()
            placement = PLACEMENT.search(statement)
            statement = ""
            if fields[0] == "-" and placement:
                x, y, orientation = placement.groups()
                components.append((fields[1].replace("\\", ""), fields[2], int(x), int(y), orientation))
    if design is None or die is None:
        fail("no DESIGN or DIEAREA in " + path)
    return design, units, die, components


def placement_trans(box, x, y, orientation):
    """DEF places the lower left corner of the turned outline"""
    turned = box.transformed(pya.Trans(ORIENTATIONS[orientation], 0, 0))
    return pya.Trans(ORIENTATIONS[orientation], x - turned.left, y - turned.bottom)


def short_name(name):
    """Macro label from its instance name (g_path[0].u_table.u_ram gives path 0 table)"""
    parts = [part for part in name.split(".") if part != "u_ram"]
    indexed = [number for number, part in enumerate(parts) if "[" in part]
    if indexed:
        parts = parts[indexed[-1]:]
    return " ".join(re.sub(r"\[(\d+)\]", r" \1", re.sub(r"^[gu]_", "", part)) for part in parts)


for variable in ("def_file", "lefs", "image", "pixels"):
    if variable not in globals():
        fail("missing -rd " + variable)
width_px = int(pixels)

masters = read_lefs(lefs.split())
design, units, die, components = read_def(def_file)
if design not in UNITS:
    fail("no units listed for " + design)
blocks = {}
for path in globals().get("block_defs", "").split():
    block = read_def(path)
    blocks[block[0]] = block

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

unit_boxes = {}
counts = {}


def sort_cells(level, cells, trans):
    """Files each standard cell under its unit and returns the macros"""
    rules = [(label, re.compile(pattern)) for label, pattern, colour in UNITS[level]]
    macros = []
    for name, master, x, y, orientation in cells:
        if master not in masters or masters[master]["size"] is None:
            fail("no LEF size for " + master + " of " + name)
        kind = masters[master]["class"]
        if kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        size = masters[master]["size"]
        outline = pya.Box(0, 0, round(size[0] * units), round(size[1] * units))
        box = outline.transformed(placement_trans(outline, x, y, orientation)).transformed(trans)
        if kind.startswith("BLOCK"):
            macros.append((name, master, box, x, y, orientation))
            continue
        unit = next((label for label, rule in rules if rule.match(name)), OTHER_LABEL)
        counts[unit] = counts.get(unit, 0) + 1
        unit_boxes.setdefault(unit, []).append(box)
    return macros


macros = sort_cells(design, components, pya.Trans())
if not any(counts.get(label) for label, pattern, colour in UNITS[design]):
    fail("no cell of " + def_file + " matched a unit of " + design)

# Hard blocks are drawn with their own units, from their own DEF
plain_macros = []
block_outlines = []
for name, master, box, x, y, orientation in macros:
    if master not in blocks:
        plain_macros.append((name, box))
        continue
    block_design, block_units, block_die, block_cells = blocks[master]
    if block_units != units:
        fail("DEF units of " + master + " differ from " + design)
    if block_design not in UNITS:
        fail("no units listed for " + block_design)
    inner = sort_cells(block_design, block_cells, placement_trans(block_die, x, y, orientation))
    plain_macros += [(entry[0], entry[2]) for entry in inner]
    block_outlines.append((name, box))

# ------------------------------------------------------------------------------
# Picture size
# ------------------------------------------------------------------------------

levels = [design] + sorted(set(block[0] for block in blocks.values()))
legend_groups = []
for level in levels:
    entries = []
    for number, (label, pattern, colour) in enumerate(UNITS[level]):
        tag = str(number + 1) if level == design else ""
        entries.append((tag, label, colour))
    legend_groups.append((GROUP_TITLES.get(level, level) if blocks else "", entries))
legend_groups[-1][1].append(("", OTHER_LABEL, OTHER_COLOUR))

generator = pya.TextGenerator.default_generator()
char_px = TEXT_PX * generator.dwidth() / generator.dheight()
longest = max(len(tag) + 1 + len(label) for title, entries in legend_groups for tag, label, colour in entries)
entry_px = SWATCH_PX + 8 + longest * char_px + 18
title_px = max(len(title) for title, entries in legend_groups) * char_px + 14

# The legend goes below a wide die and beside a tall one
beside = die.width() < 1.5 * die.height()
if beside:
    rows = sum(len(entries) + (1 if title else 0) for title, entries in legend_groups)
    scale = (width_px - 3 * MARGIN_PX - entry_px) / die.width()
    height_px = max(die.height() * scale, rows * ROW_PX) + 2 * MARGIN_PX
else:
    scale = (width_px - 2 * MARGIN_PX) / die.width()
    columns = max(1, int((width_px - 2 * MARGIN_PX - title_px) // entry_px))
    group_rows = [-(-len(entries) // columns) for title, entries in legend_groups]
    height_px = die.height() * scale + (sum(group_rows) * ROW_PX + (len(group_rows) - 1) * 6) + 3 * MARGIN_PX
height_px = int(round(height_px))
px = 1.0 / scale
margin = round(MARGIN_PX * px)
picture = pya.Box(die.left - margin, die.top + margin - round(height_px * px),
                  die.left - margin + round(width_px * px), die.top + margin)

# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(design)
layer_of = {}


def layer(key):
    if key not in layer_of:
        layer_of[key] = layout.layer(len(layer_of) + 1, 0)
    return layer_of[key]


def text_region(string, height):
    """Text polygons of the given height, lower left corner at the origin"""
    region = generator.text(string.upper(), layout.dbu, height * layout.dbu / generator.dheight())
    return region.moved(-region.bbox().left, -region.bbox().bottom)


def place_label(string, box, preferred_px, key, backing=None):
    """Largest label that fits the box, turned or on two lines if need be"""
    best = None
    layouts = [[string]] + ([string.split(" ", 1)] if " " in string else [])
    for lines in layouts:
        width_chars = max(len(line) for line in lines)
        for turned in (False, True):
            along = box.height() if turned else box.width()
            across = box.width() if turned else box.height()
            size = min(preferred_px * px,
                       0.9 * along / (width_chars * generator.dwidth() / generator.dheight()),
                       0.8 * across / (len(lines) * 1.35))
            if best is None or size > best[0] * 1.001:
                best = (size, lines, turned)
    size, lines, turned = best
    size = max(size, MIN_TEXT_PX * px)
    region = pya.Region()
    for number, line in enumerate(lines):
        region += text_region(line, size).moved(0, round(-number * size * 1.35))
    if turned:
        region = region.transformed(pya.Trans.R90)
    bounds = region.bbox()
    region.move(box.center().x - bounds.center().x, box.center().y - bounds.center().y)
    if backing is not None:
        top.shapes(layer(backing)).insert(region.bbox().enlarged(round(4 * px), round(3 * px)))
    top.shapes(layer(key)).insert(region)


def frame(box, width):
    return pya.Region(box) - pya.Region(box.enlarged(-width))


# The gaps left by fill cells are closed up to a pixel or two, so that each
# unit reads as an area rather than as rows of dashes
gap = round(CLOSE_PX * px)
for unit, boxes in unit_boxes.items():
    region = pya.Region()
    for box in boxes:
        region.insert(box)
    if unit != OTHER_LABEL:
        region = region.sized(gap).sized(-gap)
    top.shapes(layer(("unit", unit))).insert(region)

top.shapes(layer("outline")).insert(frame(die.enlarged(round(1.5 * px)), round(1.5 * px)))

for name, box in plain_macros:
    top.shapes(layer("macro")).insert(box)
    place_label(short_name(name), box, TEXT_PX, "macro_label")

for name, box in block_outlines:
    top.shapes(layer("outline")).insert(frame(box, round(2 * px)))
    label_box = pya.Box(box.left, box.center().y, box.right, box.top - round(0.3 * box.height()))
    place_label(name, label_box, BLOCK_TEXT_PX, "block_label", "block_backing")

# ------------------------------------------------------------------------------
# Unit tags
# ------------------------------------------------------------------------------

# Each unit of the level is tagged with its legend number on the cell nearest
# the middle of its densest square, which for a split unit is its largest part.
# A tag that would cover another is moved down until it is clear.
bin_size = (die.width() * die.height() / TAG_BINS ** 2) ** 0.5
badges = []
for tag, label, colour in legend_groups[0][1]:
    boxes = unit_boxes.get(label)
    if not tag or not boxes:
        continue
    centres = [(box.center(), int((box.center().x - die.left) // bin_size),
                int((box.center().y - die.bottom) // bin_size)) for box in boxes]
    histogram = {}
    for point, column, row in centres:
        histogram[column, row] = histogram.get((column, row), 0) + 1
    peak_column, peak_row = max(histogram, key=histogram.get)
    near = [point for point, column, row in centres if (column, row) == (peak_column, peak_row)]
    middle_x = sum(point.x for point in near) / len(near)
    middle_y = sum(point.y for point in near) / len(near)
    centre = min(near, key=lambda point: (point.x - middle_x) ** 2 + (point.y - middle_y) ** 2)
    text = text_region(tag, TEXT_PX * px)
    text.move(centre.x - text.bbox().center().x, centre.y - text.bbox().center().y)
    badge = text.bbox().enlarged(round(4 * px), round(3 * px))
    while any(badge.overlaps(other) for other in badges):
        step = round(badge.height() * 0.6)
        text.move(0, -step)
        badge.move(0, -step)
    badges.append(badge)
    top.shapes(layer("tag_backing")).insert(badge)
    top.shapes(layer("tag_frame")).insert(frame(badge, round(px)))
    top.shapes(layer("tag_text")).insert(text)

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------


def legend_entry(tag, label, x, y):
    swatch = pya.Box(round(x), round(y), round(x + SWATCH_PX * px), round(y + SWATCH_PX * px))
    top.shapes(layer(("unit", label))).insert(swatch)
    top.shapes(layer("legend_frame")).insert(frame(swatch, round(px)))
    text = text_region((tag + " " if tag else "") + label, TEXT_PX * px)
    top.shapes(layer("legend_text")).insert(text.moved(round(x + (SWATCH_PX + 8) * px), round(y + 1 * px)))


if beside:
    x = die.right + 2 * MARGIN_PX * px
    y = die.top - SWATCH_PX * px
    for title, entries in legend_groups:
        if title:
            title_text = text_region(title, TEXT_PX * px)
            top.shapes(layer("legend_text")).insert(title_text.moved(round(x), round(y)))
            y -= ROW_PX * px
        for tag, label, colour in entries:
            legend_entry(tag, label, x, y)
            y -= ROW_PX * px
else:
    y = die.bottom - (MARGIN_PX + SWATCH_PX) * px
    for (title, entries), rows in zip(legend_groups, group_rows):
        if title:
            title_text = text_region(title, TEXT_PX * px)
            top.shapes(layer("legend_text")).insert(title_text.moved(die.left, round(y + px)))
        for number, (tag, label, colour) in enumerate(entries):
            x = die.left + (title_px + (number // rows) * entry_px) * px
            legend_entry(tag, label, x, y - (number % rows) * ROW_PX * px)
        y -= (rows * ROW_PX + 6) * px

# ------------------------------------------------------------------------------
# Rendering
# ------------------------------------------------------------------------------

# Layers are painted in list order, each in one solid colour
styles = [(("unit", OTHER_LABEL), OTHER_COLOUR)]
styles += [(("unit", label), colour) for level in levels for label, pattern, colour in UNITS[level]]
styles += [("macro", MACRO_FILL), ("outline", INK), ("block_backing", BACKGROUND), ("block_label", INK),
           ("macro_label", LABEL_INK), ("tag_backing", BACKGROUND), ("tag_frame", INK), ("tag_text", INK),
           ("legend_frame", INK), ("legend_text", INK)]

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#%06x" % BACKGROUND)
view.set_config("grid-visible", "false")
view.clear_layers()
for key, colour in styles:
    if key not in layer_of:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layer_of[key]).layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

os.makedirs(os.path.dirname(os.path.abspath(image)), exist_ok=True)
view.save_image_with_options(image, width_px, height_px, 0, 1, 0, picture.to_dtype(layout.dbu), False)

for title, entries in legend_groups:
    for tag, label, colour in entries:
        print("unit_image: %-20s %7d cells" % (label, counts.get(label, 0)))
