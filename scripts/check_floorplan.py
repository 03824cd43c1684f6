#!/usr/bin/env python3
"""Floorplan targets of a placed Dromore database"""

import re
import subprocess
import sys
import tempfile

UTILIZATION = (53.0, 59.0)
ASPECT = (1.0, 1.3)
HALO_UM = 2.0
FLOW_CHANNEL_UM = 14.9
ROW_CHANNEL_UM = 14.0
REGFILE_CHANNEL_UM = (18.0, 20.0)
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
PIN_SIDES = [
    ("ing*", "west"),
    ("dsp*", "east"),
    ("cpl*", "north"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("shift_clk*", "south"),
    ("scan_en", "south"),
    ("test_mode", "south"),
    ("scan_in*", "south"),
    ("scan_out*", "south"),
]
REGION_SIDES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}

DUMP = r"""
read_db %s
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
set core [$block getCoreArea]
puts "DIE [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts "CORE [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts "MACRO [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]"
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    # FILLER and DECAP cells are the flow's fill (FILL_CELLS), placed after routing.
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts "CELLS $cell_area"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts "ROW [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "PIN [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { lappend layers [[$box getTechLayer] getName] }
      }
    }
    puts "SUPPLY [$net getName] [lsort -unique $layers]"
  } elseif {[$net getWire] ne "NULL"} {
    # The decoder walks the routed wire; each path, junction or short opens a
    # stretch on the layer that it names.
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layers {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        lappend layers [[$decoder getLayer] getName]
      }
    }
    foreach layer [lsort -unique $layers] { puts "WIRE [$net getName] $layer" }
  }
}
"""


def glob_match(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


def read_database(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(DUMP % path)
        script.flush()
        result = subprocess.run(["openroad", "-no_init", "-exit", script.name], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check floorplan: FAIL, could not read {path}\n{result.stderr}")
    design = {"macros": [], "rows": [], "pins": [], "supplies": {}, "wires": set()}
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("DIE", "CORE"):
            design[kind.lower()] = [float(value) for value in fields[1:5]]
        elif kind == "CELLS":
            design["cell_area"] = float(fields[1])
        elif kind == "MACRO":
            design["macros"].append({"name": fields[1], "master": fields[2],
                                     "box": [float(value) for value in fields[3:7]], "orient": fields[7]})
        elif kind == "ROW":
            design["rows"].append([float(value) for value in fields[1:5]])
        elif kind == "PIN":
            design["pins"].append({"name": fields[1], "type": fields[2], "layer": fields[3],
                                   "box": [float(value) for value in fields[4:8]]})
        elif kind == "SUPPLY":
            design["supplies"][fields[1]] = set(fields[2:])
        elif kind == "WIRE":
            design["wires"].add(fields[2])
    return design


def read_settings(config_path, pins_path):
    settings = {}
    for line in open(config_path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    regions = []
    text = open(pins_path).read().replace("\\\n", " ")
    for match in re.finditer(r"set_io_pin_constraint\s+-region\s+(\w+):\S+\s+-pin_names\s+(.*)", text):
        regions.append((REGION_SIDES[match.group(1)], match.group(2)))
    settings["pin_regions"] = regions
    return settings


def side_of(box, die):
    x_center = (box[0] + box[2]) / 2
    y_center = (box[1] + box[3]) / 2
    distances = {"west": x_center - die[0], "east": die[2] - x_center,
                 "south": y_center - die[1], "north": die[3] - y_center}
    return min(distances, key=distances.get)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_floorplan.py PLACED.odb CONFIG.mk PINS.tcl")
    database, config_path, pins_path = sys.argv[1:]
    print(f"check floorplan: {database} against {config_path} and {pins_path}")
    design = read_database(database)
    settings = read_settings(config_path, pins_path)
    failures = []

    def check(condition, message):
        print(f"  {'ok  ' if condition else 'FAIL'} {message}")
        if not condition:
            failures.append(message)

    # outline and utilization
    core = design["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = height / width
    check(ASPECT[0] <= aspect <= ASPECT[1], f"core {width:.2f} x {height:.2f} um, aspect ratio {aspect:.3f} (1.0 to 1.3)")
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in design["macros"])
    utilization = 100 * (design["cell_area"] + macro_area) / (width * height)
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"utilization {utilization:.1f}% of the core with macros (56% +/- 3)")

    # macros, orientation and channels
    flow_table = sorted((m for m in design["macros"] if m["master"] == "fakeram7_2048x39"), key=lambda m: m["box"][0])
    regfiles = sorted((m for m in design["macros"] if m["master"] == "fakeregfile_128x64"), key=lambda m: m["box"][0])
    check(len(flow_table) == 4 and len(regfiles) == 10, f"{len(flow_table)} flow-table and {len(regfiles)} register-file macros (4 and 10)")
    orients = [m["orient"] for m in flow_table]
    check(orients == ["MY", "R0", "MY", "R0"], f"flow-table orientations {' '.join(orients)} (MY R0 MY R0)")
    check(all(abs(m["box"][1] - core[1]) < 0.05 for m in flow_table), "flow-table macros stand on the south core edge")
    if len(flow_table) == 4:
        channels = [flow_table[1]["box"][0] - flow_table[0]["box"][2], flow_table[3]["box"][0] - flow_table[2]["box"][2]]
        check(min(channels) >= FLOW_CHANNEL_UM, f"flow-table pin channels {channels[0]:.2f} and {channels[1]:.2f} um (15)")
        back = flow_table[2]["box"][0] - flow_table[1]["box"][2]
        check(0 <= back < 0.1, f"FT1 and FT2 back to back, {back:.3f} um apart")
    orients = [m["orient"] for m in regfiles]
    check(orients == ["MY", "R0"] * 5, f"register-file orientations {' '.join(orients)} (five MY R0 pairs)")
    check(all(abs(m["box"][3] - core[3]) < 0.05 for m in regfiles), "register files stand on the north core edge")
    channels = [regfiles[2 * pair + 1]["box"][0] - regfiles[2 * pair]["box"][2] for pair in range(len(regfiles) // 2)]
    check(all(REGFILE_CHANNEL_UM[0] <= channel <= REGFILE_CHANNEL_UM[1] for channel in channels),
          "register-file pin channels " + " ".join(f"{channel:.2f}" for channel in channels) + " um (18 to 20)")
    if flow_table and regfiles:
        gap = min(m["box"][1] for m in regfiles) - max(m["box"][3] for m in flow_table)
        check(gap >= ROW_CHANNEL_UM, f"channel between the macro rows {gap:.2f} um (at least 14)")

    # keep-outs
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    check(halo_x >= HALO_UM and halo_y >= HALO_UM, f"row halo {halo_x} x {halo_y} um in the settings (at least {HALO_UM})")
    intruders = 0
    for macro in design["macros"]:
        box = macro["box"]
        keep_out = [box[0] - HALO_UM + 0.01, box[1] - HALO_UM + 0.01, box[2] + HALO_UM - 0.01, box[3] + HALO_UM - 0.01]
        intruders += sum(1 for row in design["rows"] if overlaps(row, keep_out))
    check(intruders == 0, f"{intruders} rows inside a macro keep-out")

    # pin sides, in the settings and in the database
    for pattern, side in PIN_SIDES:
        regions = [region_side for region_side, names in settings["pin_regions"] if re.search(r"\b" + re.escape(pattern) + r"(\W|$)", names)]
        check(regions == [side], f"settings put {pattern} on the {' and '.join(regions) or 'no'} edge ({side})")
        pins = [pin for pin in design["pins"] if pin["type"] not in ("POWER", "GROUND") and glob_match(pattern, pin["name"])]
        wrong = [pin["name"] for pin in pins if side_of(pin["box"], design["die"]) != side]
        check(pins and not wrong, f"{len(pins)} {pattern} pins placed, {len(wrong)} off the {side} edge")

    # layers
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} (M7)")
    high_pins = [pin["name"] for pin in design["pins"] if pin["type"] not in ("POWER", "GROUND") and pin["layer"] in SUPPLY_LAYERS]
    check(not high_pins, f"{len(high_pins)} signal pins on M8 or M9")
    high_wires = design["wires"] & SUPPLY_LAYERS
    check(not high_wires, f"signal wiring on {' '.join(sorted(high_wires)) or 'no layer'} above M7")
    for net in ("VDD", "VSS"):
        layers = design["supplies"].get(net, set())
        check(SUPPLY_LAYERS <= layers, f"{net} straps on {' '.join(sorted(layers, key=order.index))} (M8 and M9 included)")

    if failures:
        sys.exit(f"check floorplan: FAIL, {len(failures)} of the targets missed")
    print("check floorplan: PASS")


if __name__ == "__main__":
    main()
