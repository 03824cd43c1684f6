# Layout pictures

import os
import re
import struct
import subprocess
import sys
import tempfile
import time
import zlib

import numpy
import pya


def colour(hex_code):
    return numpy.array([int(hex_code[i:i + 2], 16) / 255.0 for i in (1, 3, 5)])


FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = f"{FLOW_HOME}/platforms/asap7/lef/asap7_tech_1x_201209.lef"
MACRO_COUNT = 14
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID_LAYERS = ["M1", "M2", "M5", "M6", "M7", "M8", "M9"]
MESH_LAYERS = ["M8", "M9"]
RAIL_LAYERS = ["M1", "M2"]
THREADS = 2

# picture size in pixels
PICTURE_WIDTH = 800
LEGEND_WIDTH = 190
MARGIN = 10
SUBPIXELS = 8

# colours
WHITE = colour("#ffffff")
CORE_BACKGROUND = colour("#f5f5f2")
INK = colour("#212129")
MACRO_FILL = colour("#dcd6c7")
WIRE_SHADE = colour("#2e2e3d")
WIRE_ALPHA = 0.5
TOP_LEVEL_COLOUR = colour("#b8b8b8")
UNIT_PALETTE = ["#e7ba52", "#e6550d", "#8c564b", "#d6616b", "#3182bd", "#17becf",
                "#8c6bb1", "#e377c2", "#637939", "#31a354", "#393b79", "#bcbd22"]

# grid colours, the mesh by supply net and the layers below it by layer
SUPPLY_COLOURS = {"POWER": colour("#cc2626"), "GROUND": colour("#264dbf")}
LAYER_COLOURS = {"M1": colour("#9e9e9e"), "M2": colour("#9e9e9e"), "M5": colour("#4daf4a"),
                 "M6": colour("#e6ab02"), "M7": colour("#8c564b")}
GRID_ALPHA = {"M1": 0.25, "M2": 0.25, "M5": 1.0, "M6": 1.0, "M7": 1.0, "M8": 0.6, "M9": 0.6}

# macro groups by the unit that holds them
MACRO_GROUPS = [("u_flow_table", "flow table"), ("u_inflight", "in-flight"), ("u_parking", "parking")]

DUMP = r"""
read_db {%(database)s}
set block [ord::get_db_block]
puts "DBU [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts "CORE [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# units of the hierarchy
foreach child [[$block getTopModule] getChildren] {
  puts "UNIT [$child getName]"
}

# macros and cells
# Fill, decap and tap cells are left out, so the colours show only logic cells. A
# cell's unit is its name up to the first unescaped slash, because clock-tree buffers
# named after a net keep that net's slashes escaped at the top level.
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts "MACRO [$inst getName] [$master getName] $corners"
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  } else {
    if {![regexp {^((?:[^/\\]|\\.)+)/} [$inst getName] -> unit]} {
      set unit "-"
    }
    puts "CELL $unit $corners"
  }
}

# power grid straps
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      puts "STRAP $type [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

write_def {%(def)s}
"""


def report(message):
    print(f"layout_picture: {message}", flush=True)


def fail(message):
    print(f"layout_picture: FAIL: {message}", flush=True)
    sys.exit(1)


def read_database(database, work):
    """Query the database with OpenROAD and write its DEF for the signal wires."""
    def_path = os.path.join(work, "design.def")
    script = os.path.join(work, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP % {"database": database, "def": def_path})
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(def_path):
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"OpenROAD could not read {database}")

    design = {"units": set(), "macros": [], "cells": {}, "straps": []}
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "DBU":
            design["dbu"] = int(fields[1])
        elif fields[0] in ("DIE", "CORE"):
            design[fields[0].lower()] = pya.Box(*map(int, fields[1:5]))
        elif fields[0] == "UNIT":
            design["units"].add(fields[1])
        elif fields[0] == "MACRO":
            design["macros"].append((fields[1], fields[2], pya.Box(*map(int, fields[3:7]))))
        elif fields[0] == "CELL":
            design["cells"].setdefault(fields[1], []).append(pya.Box(*map(int, fields[2:6])))
        elif fields[0] == "STRAP":
            design["straps"].append((fields[1], fields[2], pya.Box(*map(int, fields[3:7]))))
    if "die" not in design:
        fail(f"no die area in {database}")

    # fold cells outside the units into the top level
    # A database without hierarchy takes every name prefix as a unit. Otherwise a prefix
    # that names no module instance, such as a gate clone's raw slash, is top level.
    if design["units"]:
        top_level = design["cells"].setdefault("-", [])
        for prefix in [prefix for prefix in design["cells"] if prefix != "-" and prefix not in design["units"]]:
            top_level += design["cells"].pop(prefix)
    design["def"] = def_path
    return design


def read_signal_wires(def_path, dbu):
    """Read the routed signal wires of the DEF, one region a layer."""
    options = pya.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [TECH_LEF]
    config.read_lef_with_def = False
    # keep the routed wires only
    for shapes in ("special_routing", "via_geometry", "pins", "lef_pins", "obstructions", "blockages",
                   "cell_outlines", "placement_blockages", "regions", "fills", "labels", "lef_labels"):
        setattr(config, f"produce_{shapes}", False)
    layout = pya.Layout()
    layout.read(def_path, options)
    scale = layout.dbu * dbu
    top = layout.top_cell()
    wires = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name not in SIGNAL_LAYERS:
            continue
        # Copy the shapes, because a region made from the iterator reads the layout
        # lazily and comes back empty once the layout is released.
        region = pya.Region()
        region.insert(top.begin_shapes_rec(index))
        if abs(scale - 1.0) > 1e-9:
            region = region.transformed(pya.ICplxTrans(scale))
        wires[name] = wires.get(name, pya.Region()) + region
    return wires


class Picture:
    """RGB picture in pixels, y upwards, with vector shapes given in subpixels."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.image = numpy.ones((height, width, 3)) * WHITE

    def paint(self, region, paint, alpha=1.0):
        area = numpy.array(region.rasterize(pya.Point(0, 0), pya.Vector(SUBPIXELS, SUBPIXELS), self.width, self.height))
        weight = (alpha * numpy.clip(area / float(SUBPIXELS * SUBPIXELS), 0.0, 1.0))[:, :, None]
        self.image[:] = self.image * (1.0 - weight) + paint * weight

    def write_png(self, path, description):
        # Round each channel to a multiple of 8, which makes the file about 40% smaller
        # with no visible change, since the cell texture defeats the compression.
        levels = numpy.round(numpy.clip(self.image[::-1], 0.0, 1.0) * 255.0 / 8.0) * 8.0
        pixels = numpy.clip(levels, 0.0, 255.0).astype(numpy.uint8)
        raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"tEXt", b"Description\x00" + description.encode("latin-1")))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


class Panel:
    """The die drawn into a window of a picture, one pixel a fixed number of database units."""

    def __init__(self, picture, die, left, bottom, width):
        self.picture = picture
        self.die = die
        self.pixel = int(numpy.ceil(die.width() / width))
        self.columns = int(numpy.ceil(die.width() / self.pixel))
        self.rows = int(numpy.ceil(die.height() / self.pixel))
        self.left = left
        self.bottom = bottom

    @staticmethod
    def rows_for(die, width):
        pixel = int(numpy.ceil(die.width() / width))
        return int(numpy.ceil(die.height() / pixel))

    def coverage(self, region):
        """Fraction of each pixel that the region covers."""
        origin = pya.Point(self.die.left, self.die.bottom)
        area = numpy.array(region.rasterize(origin, pya.Vector(self.pixel, self.pixel), self.columns, self.rows))
        return numpy.clip(area / float(self.pixel * self.pixel), 0.0, 1.0)

    def paint(self, fraction, paint, alpha=1.0):
        window = self.picture.image[self.bottom:self.bottom + self.rows, self.left:self.left + self.columns]
        weight = (alpha * fraction)[:, :, None]
        window[:] = window * (1.0 - weight) + paint * weight

    def to_picture(self, box):
        """Box in database units to a picture box in subpixels."""
        scale = SUBPIXELS / self.pixel
        return pya.Box(int(self.left * SUBPIXELS + (box.left - self.die.left) * scale),
                       int(self.bottom * SUBPIXELS + (box.bottom - self.die.bottom) * scale),
                       int(self.left * SUBPIXELS + (box.right - self.die.left) * scale),
                       int(self.bottom * SUBPIXELS + (box.top - self.die.bottom) * scale))

    def outline(self, design, labels=None):
        """Outline the macros and the die, and label the macros."""
        for name, _, box in design["macros"]:
            picture_box = self.to_picture(box)
            self.picture.paint(frame(picture_box, 1.5), INK)
            if not labels:
                continue
            label = labels[name]
            width = picture_box.width() / SUBPIXELS
            height = picture_box.height() / SUBPIXELS
            size = 9 if text_width(labels[name], 9) + 6 < height else 7
            x = picture_box.left / SUBPIXELS + width / 2 + 0.375 * size
            y = picture_box.bottom / SUBPIXELS + (height - text_width(label, size)) / 2
            self.picture.paint(text(label, size, x, y, vertical=True), INK)
        self.picture.paint(frame(self.to_picture(design["die"]), 1.0), INK)


def text(string, height, x, y, vertical=False):
    """Text of a cap height in pixels from its lower left corner, as a region in subpixels."""
    generator = pya.TextGenerator.default_generator()
    region = generator.text(string, 1.0 / SUBPIXELS, height / 0.75)
    quarter_turns = 1 if vertical else 0
    return region.transformed(pya.Trans(quarter_turns, False, int(x * SUBPIXELS), int(y * SUBPIXELS)))


def text_width(string, height):
    return 0.8 * height * len(string)


def frame(box, width):
    """Outline of a box in subpixels, width in pixels."""
    inner = box.enlarged(-int(width * SUBPIXELS), -int(width * SUBPIXELS))
    return pya.Region(box) - pya.Region(inner)


def swatch(picture, x, y, label, paint, alpha=1.0):
    box = pya.Box(int(x * SUBPIXELS), int(y * SUBPIXELS), int((x + 11) * SUBPIXELS), int((y + 11) * SUBPIXELS))
    picture.paint(pya.Region(box), paint, alpha)
    picture.paint(frame(box, 0.75), INK)
    picture.paint(text(label, 8, x + 17, y + 1.5), INK)


def widened(boxes, minimum):
    """Straps narrower than a pixel drawn one pixel wide, so that every strap shows."""
    result = []
    for box in boxes:
        grow_x = max(0, minimum - box.width()) // 2
        grow_y = max(0, minimum - box.height()) // 2
        result.append(box.enlarged(grow_x, grow_y))
    return result


def macro_labels(macros):
    """Group labels for the macros, numbered by instance name within each group."""
    labels = {}
    for prefix, group in MACRO_GROUPS:
        names = sorted((name for name, _, _ in macros if name.startswith(prefix)), key=natural_key)
        for number, name in enumerate(names):
            labels[name] = f"{group} {number}"
    for name, master, _ in macros:
        labels.setdefault(name, name.split("/")[0])
    return labels


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_colours(cells):
    """One hue for each module name in name order, its instances in darker shades of it."""
    families = {}
    for unit in cells:
        if unit != "-":
            families.setdefault(re.sub(r"\d+$", "", unit), []).append(unit)
    colours = {}
    for index, family in enumerate(sorted(families)):
        hue = colour(UNIT_PALETTE[index % len(UNIT_PALETTE)])
        for shade, unit in enumerate(sorted(families[family], key=natural_key)):
            colours[unit] = hue * (1.0 - 0.35 * shade)
    return colours


def layout_picture(design, path, stage):
    die_width = PICTURE_WIDTH - LEGEND_WIDTH - 2 * MARGIN
    rows = Panel.rows_for(design["die"], die_width)
    picture = Picture(PICTURE_WIDTH, rows + 2 * MARGIN)
    panel = Panel(picture, design["die"], MARGIN, MARGIN, die_width)
    panel.paint(panel.coverage(pya.Region(design["core"])), CORE_BACKGROUND)

    # colour cells by unit
    # Coverage is stretched by 1.5 so that rows at the target utilization read as solid colour.
    cells = design["cells"]
    colours = unit_colours(cells)
    report(f"colouring {sum(len(boxes) for boxes in cells.values())} cells of {len(colours)} units")
    for unit in ["-"] + sorted(colours, key=natural_key):
        if unit in cells:
            fraction = numpy.clip(1.5 * panel.coverage(pya.Region(cells[unit])), 0.0, 1.0)
            panel.paint(fraction, colours.get(unit, TOP_LEVEL_COLOUR))

    # fill macros
    macro_region = pya.Region([box for _, _, box in design["macros"]])
    panel.paint(panel.coverage(macro_region), MACRO_FILL)

    # shade signal wires by density
    wires = read_signal_wires(design["def"], design["dbu"])
    report("signal wires: " + (", ".join(f"{layer} {wires[layer].count()}" for layer in SIGNAL_LAYERS if layer in wires) or "none"))
    density = numpy.zeros((panel.rows, panel.columns))
    for layer in SIGNAL_LAYERS:
        if layer in wires:
            density += panel.coverage(wires[layer])
    if density.max() > 0:
        density = numpy.clip(density / numpy.percentile(density[density > 0], 99), 0.0, 1.0)
    panel.paint(density, WIRE_SHADE, WIRE_ALPHA)
    panel.outline(design, macro_labels(design["macros"]))

    # draw legend
    x = MARGIN + panel.columns + 14
    y = picture.height - MARGIN - 10
    picture.paint(text(stage, 9, x, y), INK)
    y -= 22
    entries = [(unit, colours[unit], 1.0) for unit in sorted(colours, key=natural_key)]
    entries += [("top level, clock, repair", TOP_LEVEL_COLOUR, 1.0), ("SRAM macro", MACRO_FILL, 1.0),
                ("signal wires M1 to M7", WIRE_SHADE, WIRE_ALPHA)]
    for label, paint, alpha in entries:
        swatch(picture, x, y, label, paint, alpha)
        y -= 17
    picture.write_png(path, f"Generated by scripts/layout_picture.py from {stage}")
    report(f"wrote {path}")


def power_picture(design, path, stage):
    panel_width = (PICTURE_WIDTH - 3 * MARGIN) // 2
    rows = Panel.rows_for(design["die"], panel_width)
    picture = Picture(PICTURE_WIDTH, rows + 2 * MARGIN + 50)
    bottom = MARGIN + 28
    panels = [Panel(picture, design["die"], MARGIN, bottom, panel_width),
              Panel(picture, design["die"], 2 * MARGIN + panel_width, bottom, panel_width)]
    titles = ["M8 and M9 mesh", "M1 and M2 rails, M5 to M7 straps"]
    straps = design["straps"]
    for layer in GRID_LAYERS:
        report(f"power grid {layer}: {sum(1 for _, name, _ in straps if name == layer)} shapes")

    # draw the mesh by net and the lower grid by layer
    for index, panel in enumerate(panels):
        panel.paint(panel.coverage(pya.Region(design["core"])), CORE_BACKGROUND)
        layers = MESH_LAYERS if index == 0 else [layer for layer in GRID_LAYERS if layer not in MESH_LAYERS]
        for layer in layers:
            for supply in ("POWER", "GROUND"):
                boxes = [box for kind, name, box in straps if kind == supply and name == layer]
                if not boxes:
                    continue
                if index == 0:
                    panel.paint(panel.coverage(pya.Region(boxes)), SUPPLY_COLOURS[supply], GRID_ALPHA[layer])
                elif layer in RAIL_LAYERS:
                    panel.paint(panel.coverage(pya.Region(boxes)), LAYER_COLOURS[layer], GRID_ALPHA[layer])
                else:
                    panel.paint(panel.coverage(pya.Region(widened(boxes, panel.pixel))), LAYER_COLOURS[layer], GRID_ALPHA[layer])
        panel.outline(design)
        picture.paint(text(titles[index], 9, panel.left, panel.bottom + panel.rows + 8), INK)

    # draw legend
    x = MARGIN
    for label, paint, alpha in [("VDD", SUPPLY_COLOURS["POWER"], 1.0), ("VSS", SUPPLY_COLOURS["GROUND"], 1.0)]:
        swatch(picture, x, MARGIN, label, paint, alpha)
        x += 70
    x = panels[1].left
    for label, layer in [("M1, M2", "M1"), ("M5", "M5"), ("M6", "M6"), ("M7", "M7")]:
        swatch(picture, x, MARGIN, label, LAYER_COLOURS[layer], GRID_ALPHA[layer])
        x += 80 if "," in label else 50
    picture.paint(text(stage, 8, PICTURE_WIDTH - MARGIN - text_width(stage, 8), MARGIN + 1.5), INK)
    picture.write_png(path, f"Generated by scripts/layout_picture.py from {stage}")
    report(f"wrote {path}")


def main():
    start = time.time()
    database = globals().get("database", "build/flow/results/asap7/dromore/base/6_final.odb")
    out = globals().get("out", "build/pictures")
    stage = os.path.basename(database)

    # check inputs
    if not os.path.isfile(database):
        fail(f"no database {database}")
    if not os.path.isfile(TECH_LEF):
        fail(f"no technology LEF {TECH_LEF}")
    os.makedirs(out, exist_ok=True)
    for name in ("layout.png", "power.png"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    with tempfile.TemporaryDirectory(dir=out) as work:
        report(f"reading {database}")
        design = read_database(database, work)

        # check macros and units
        report(f"hierarchy: {len(design['units'])} module instances under the top")
        macros = design["macros"]
        report(f"macros: {len(macros)} placed instances of class BLOCK")
        for name, master, box in sorted(macros, key=lambda macro: natural_key(macro[0])):
            report(f"  {name} {master} at {box.left / design['dbu']:.2f} {box.bottom / design['dbu']:.2f}")
        if not macros:
            fail("no macros found")
        if len(macros) < MACRO_COUNT:
            fail(f"{len(macros)} macros, expected {MACRO_COUNT}")
        units = {unit: len(boxes) for unit, boxes in design["cells"].items() if unit != "-"}
        if not units:
            fail("no placed cell belongs to a unit, so the unit colouring is empty")
        for unit in sorted(units, key=natural_key):
            report(f"  unit {unit}: {units[unit]} cells")
        report(f"  top level: {len(design['cells'].get('-', []))} cells")
        if not design["straps"]:
            fail("no power grid straps")

        layout_picture(design, os.path.join(out, "layout.png"), stage)
        power_picture(design, os.path.join(out, "power.png"), stage)
    report(f"done in {time.time() - start:.0f} s")


main()
