#!/usr/bin/env python3
"""Hand-off Liberty view from the raw timing model"""

import argparse
import json
import math
import re
import sys

SCRIPT = "scripts/liberty_view.py"
CLOCK = "clk"
REPLACED_CHECKS = ("setup_rising", "hold_rising")
OTHER_CHECKS = ("setup_falling", "hold_falling", "recovery_rising", "recovery_falling",
                "removal_rising", "removal_falling", "skew_rising", "skew_falling",
                "non_seq_setup_rising", "non_seq_setup_falling", "non_seq_hold_rising",
                "non_seq_hold_falling", "nochange_high_high", "nochange_high_low",
                "nochange_low_high", "nochange_low_low", "min_pulse_width", "minimum_period")
TRANSITIONS = {"rise_constraint": "rise", "fall_constraint": "fall"}
SUPPLIES = (("VDD", "primary_power"), ("VSS", "primary_ground"))
SHOWN_PROBLEMS = 20

USAGE = """\
liberty_view.py RAW.lib OUT.lib [--checks CHECKS.json [--port-arrivals FLAT.json --pin-arrivals BOX.json]]
                [--spread SPREAD.json --library NAME]

RAW.lib is the view that write_timing_model wrote for one corner. OUT.lib is the
hand-off view: VDD and VSS become pg_pin groups, the library gets a voltage_map
(VDD at the raw view's nom_voltage, VSS at 0) and every signal pin gets
related_power_pin VDD and related_ground_pin VSS.

With --checks, every setup_rising and hold_rising arc of an input pin against
clk takes its rise_constraint and fall_constraint from CHECKS.json:
  {"unit": "ps",
   "setup_rising": {"ing0_data[5]": {"rise": 41.2, "fall": 30.8}, ...},
   "hold_rising": {...}}
Pins are bit names as the netlist gives them, and rise and fall are the input's
transition. The script fails, and writes nothing, when an arc of the view has
no value in the file, when the file names a pin or check that the view does not
have, or when the file's unit is not the view's time unit. Without --checks the
check values stay as write_timing_model wrote them.

With --port-arrivals and --pin-arrivals, each check value also takes what the
black box would gain over the block: the early and late arrivals of the data at
the view's pin and of the clock at its clk pin (BOX.json, the driving cells of
the SDC into the view's lumped pin capacitances) against the same arrivals at the
block's ports and at the loads of its clk net (FLAT.json, into the extracted
wires). A value is raised where the black box gains, never lowered. Both files
are {"unit": "ps", "clock": {"early": T, "late": T},
     "early": {"PIN": {"rise": T, "fall": T}, ...}, "late": {...}}.

With --spread, the view is the hold view of the corner: every rising_edge arc of
an output pin against clk is made earlier by the pin's spread between its latest
and earliest arrival, per output transition, from SPREAD.json:
  {"unit": "ps", "rising_edge": {"dsp0_valid": {"rise": 12.3, "fall": 11.8}, ...}}
and the library is renamed NAME, so that a session can read it beside the setup
view with read_liberty -min. Every rising_edge arc needs a value, as with --checks."""

ARGUMENTS = r'\(((?:"[^"]*"|[^"(){};])*)\)'
GROUP = re.compile(r"^\s*([A-Za-z_]\w*)\s*" + ARGUMENTS + r"\s*\{\s*$")
COMPLEX = re.compile(r"^\s*([A-Za-z_]\w*)\s*" + ARGUMENTS + r"\s*;?\s*$")
SIMPLE = re.compile(r'^\s*([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^"(){};]*?)\s*;?\s*$')
CLOSE = re.compile(r"^\s*\}\s*;?\s*$")
COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, argument, first, parent):
        self.kind = kind
        self.name = unquote(argument)
        self.first = first
        self.last = first
        self.parent = parent
        self.children = []
        self.attributes = {}

    def attribute(self, name):
        return unquote(self.attributes[name][0]) if name in self.attributes else None

    def groups(self, *kinds):
        return [child for child in self.children if child.kind in kinds]


def unquote(text):
    return text.strip().strip('"').replace("\\", "")


def indent(line):
    return line[:len(line) - len(line.lstrip())]


def fail(problems):
    problems = [problems] if isinstance(problems, str) else problems
    for problem in problems[:SHOWN_PROBLEMS]:
        print(f"liberty_view: FAIL {problem}")
    if len(problems) > SHOWN_PROBLEMS:
        print(f"liberty_view: FAIL and {len(problems) - SHOWN_PROBLEMS} more")
    sys.exit(1)


def parse(lines, path):
    root = Group("file", "", 0, None)
    group = root
    index = 0
    while index < len(lines):
        first = index
        text = lines[index]
        while text.rstrip().endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text.rstrip()[:-1] + lines[index]
        index += 1
        if not text.strip() or COMMENT.match(text):
            continue
        if text.strip().startswith("/*"):
            while "*/" not in text and index < len(lines):
                text = lines[index]
                index += 1
            continue
        match = GROUP.match(text)
        if match:
            child = Group(match.group(1), match.group(2), first, group)
            group.children.append(child)
            group = child
            continue
        if CLOSE.match(text):
            if group is root:
                raise ViewError(f"{path}:{first + 1}: a closing brace outside every group")
            group.last = first
            group = group.parent
            continue
        match = COMPLEX.match(text) or SIMPLE.match(text)
        if match:
            group.attributes.setdefault(match.group(1), (match.group(2), first))
            continue
        raise ViewError(f"{path}:{first + 1}: cannot read '{text.strip()}'")
    if group is not root:
        raise ViewError(f"{path}: {group.kind}({group.name}) from line {group.first + 1} is not closed")
    return root


def supply_edits(path, lines, library, cell, replace, insert):
    """Voltage map, pg_pin groups and related supply pins, as edits of the lines"""

    # take the supply voltage from the view
    voltage = library.attribute("nom_voltage")
    try:
        if voltage is None or float(voltage) <= 0:
            raise ValueError
    except ValueError:
        fail(f"{path}: nom_voltage is {voltage or 'missing'}, so the supply voltage is not known")

    # add the voltage map
    maps = {}
    for line in lines[library.first:library.last]:
        found = re.match(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([^)]*)\)", line)
        if found:
            maps[found.group(1)] = found.group(2).strip()
    anchor = library.attributes.get("voltage_unit", library.attributes.get("time_unit"))[1]
    for name, level in (("VDD", voltage), ("VSS", "0")):
        if name not in maps:
            insert.setdefault(anchor, []).append(f"{indent(lines[anchor])}voltage_map ({name}, {level});")
        elif float(maps[name]) != float(level):
            fail(f"{path}: voltage_map {name} is {maps[name]} V, but nom_voltage is {voltage} V")

    # turn the supply pins into pg_pin groups
    buses = cell.groups("bus", "bundle")
    pins = {pin.name: pin for pin in cell.groups("pin")}
    for bus in buses:
        pins.update({pin.name: pin for pin in bus.groups("pin")})
    pg_pins = {pin.name for pin in cell.groups("pg_pin")}
    first_pin = min([group.first for group in cell.groups("pin", "bus", "bundle")], default=cell.last)
    added = []
    for name, kind in SUPPLIES:
        if name in pg_pins:
            continue
        pin = pins.pop(name, None)
        if pin is not None and pin.parent is not cell:
            fail(f"{path}: supply pin {name} is a member of {pin.parent.kind} {pin.parent.name}")
        if pin is not None and (pin.groups("timing") or pin.attribute("direction") == "output"):
            fail(f"{path}: supply pin {name} has timing arcs or is an output")
        where = pin.first if pin is not None else first_pin
        margin = indent(lines[where])
        group = [f'{margin}pg_pin("{name}") {{',
                 f"{margin}  voltage_name : {name};",
                 f"{margin}  pg_type : {kind};",
                 f"{margin}}}"]
        if pin is None:
            added.append(name)
            insert.setdefault(where - 1, []).extend(group)
            continue
        replace[pin.first] = group
        for number in range(pin.first + 1, pin.last + 1):
            replace[number] = []

    # relate every signal pin and bus to the supplies
    for group in list(pins.values()) + buses:
        for name, value in (("related_power_pin", "VDD"), ("related_ground_pin", "VSS")):
            if name in group.attributes:
                if group.attribute(name) != value:
                    fail(f"{path}: {group.kind} {group.name} has {name} {group.attribute(name)}, not {value}")
                continue
            if "direction" in group.attributes:
                anchor = group.attributes["direction"][1]
                margin = indent(lines[anchor])
            else:
                anchor = group.first
                margin = indent(lines[anchor]) + "  "
            insert.setdefault(anchor, []).append(f"{margin}{name} : {value};")

    signal_pins = [name for name, pin in pins.items() if pin.kind == "pin"]
    in_buses = sum(len(bus.groups("pin")) for bus in buses)
    print(f"liberty_view: cell {cell.name}, {len(signal_pins)} signal pins, {in_buses} of them in {len(buses)} buses")
    note = f" (added, the raw view has no pin {' or '.join(added)})" if added else ""
    print(f"liberty_view: VDD and VSS as pg_pin groups{note}, voltage_map VDD {voltage} V and VSS 0 V, "
          f"related_power_pin and related_ground_pin on every signal pin")


def check_arcs(path, cell):
    """Each setup_rising and hold_rising value as {(pin, check, transition): (line, value)}"""
    arcs = {}
    others = {}
    problems = []
    pins = cell.groups("pin")
    for bus in cell.groups("bus", "bundle"):
        if any(timing.attribute("timing_type") in REPLACED_CHECKS for timing in bus.groups("timing")):
            problems.append(f"{bus.kind} {bus.name} carries a check arc for all its bits")
        pins += bus.groups("pin")
    for pin in pins:
        for timing in pin.groups("timing"):
            check = timing.attribute("timing_type")
            if check in OTHER_CHECKS:
                others[check] = others.get(check, 0) + 1
            if check not in REPLACED_CHECKS:
                continue
            related = timing.attribute("related_pin")
            if related != CLOCK:
                problems.append(f"{pin.name} {check} is related to {related}, not {CLOCK}")
                continue
            if ":" in pin.name:
                problems.append(f"pin group {pin.name} covers several bits")
                continue
            for table in timing.groups(*TRANSITIONS):
                key = (pin.name, check, TRANSITIONS[table.kind])
                if table.name != "scalar" or "values" not in table.attributes:
                    problems.append(f"{pin.name} {check} {table.kind} at line {table.first + 1} is not a scalar")
                elif key in arcs:
                    problems.append(f"{pin.name} {check} {table.kind} is given twice, again at line {table.first + 1}")
                else:
                    text, line = table.attributes["values"]
                    try:
                        arcs[key] = (line, float(unquote(text)))
                    except ValueError:
                        problems.append(f"{pin.name} {check} {table.kind} has the value {text} at line {line + 1}")
    if problems:
        fail([f"{path}: {problem}" for problem in problems])
    return arcs, others


def unique_keys(pairs):
    keys = [key for key, _ in pairs]
    repeated = sorted({key for key in keys if keys.count(key) > 1})
    if repeated:
        raise ValueError(f"{', '.join(repeated)} given twice")
    return dict(pairs)


def load_json(path):
    try:
        with open(path) as source:
            return json.load(source, object_pairs_hook=unique_keys)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        fail(f"{path}: {error}")


def read_checks(path, view_unit, arcs):
    checks = load_json(path)
    if not isinstance(checks, dict):
        fail(f"{path}: not a JSON object")
    problems = []
    unit = checks.get("unit")
    if unit != view_unit:
        problems.append(f"{path}: unit {unit!r}, but the view's time unit is 1{view_unit}")
    values = {}
    given = set()
    for check, pins in checks.items():
        if check == "unit":
            continue
        if check not in REPLACED_CHECKS:
            problems.append(f"{path}: names the check {check}, which the view does not have as an input check against {CLOCK}")
            continue
        if not isinstance(pins, dict):
            problems.append(f"{path}: {check} is not an object of pins")
            continue
        for pin, transitions in pins.items():
            if not isinstance(transitions, dict):
                problems.append(f"{path}: {check} {pin} is not an object of rise and fall")
                continue
            for transition, value in transitions.items():
                key = (pin, check, transition)
                given.add(key)
                if key not in arcs:
                    problems.append(f"{path}: {pin} {check} {transition}: the view has no such arc")
                elif isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                    problems.append(f"{path}: {pin} {check} {transition} is {value!r}, not a number")
                else:
                    values[key] = float(value)
    for key in sorted(set(arcs) - given):
        problems.append(f"{path}: no value for {key[0]} {key[1]} {key[2]}, which the view has at line {arcs[key][0] + 1}")
    if problems:
        fail(problems)
    return values


def read_arrivals(path, view_unit):
    arrivals = load_json(path)
    if not isinstance(arrivals, dict) or set(arrivals) != {"unit", "clock", "early", "late"}:
        fail(f"{path}: not an object of unit, clock, early and late")
    if arrivals["unit"] != view_unit:
        fail(f"{path}: unit {arrivals['unit']!r}, but the view's time unit is 1{view_unit}")
    try:
        times = {("clock", side): float(arrivals["clock"][side]) for side in ("early", "late")}
        for side in ("early", "late"):
            for pin, values in arrivals[side].items():
                for transition, value in values.items():
                    times[(side, pin, transition)] = float(value)
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        fail(f"{path}: unreadable arrival ({error})")
    return times


def arrival_excess(values, port_path, pin_path, view_unit):
    """Raise each check value by what the black box's arrivals gain over the block's"""
    port = read_arrivals(port_path, view_unit)
    pin = read_arrivals(pin_path, view_unit)
    problems = []
    largest = {}
    added = {}
    for key in values:
        name, check, transition = key
        data_side, clock_side = ("late", "early") if check == "setup_rising" else ("early", "late")
        data = (data_side, name, transition)
        if data not in port or data not in pin:
            problems.append(f"no {data_side} arrival of {name} {transition} in {port_path if data not in port else pin_path}")
            continue
        clock = ("clock", clock_side)
        # setup gains from a later clock and an earlier data arrival, hold the other way
        if check == "setup_rising":
            excess = (pin[clock] - port[clock]) - (pin[data] - port[data])
        else:
            excess = (pin[data] - port[data]) - (pin[clock] - port[clock])
        if excess > 0:
            values[key] += excess
            added[check] = added.get(check, 0) + 1
            if excess > largest.get(check, (0.0, None))[0]:
                largest[check] = (excess, key)
    if problems:
        fail(problems)
    for check in REPLACED_CHECKS:
        where = ""
        if check in largest:
            where = f", the largest {largest[check][0]:.3f} {view_unit} at {largest[check][1][0]} {largest[check][1][2]}"
        print(f"liberty_view: {added.get(check, 0)} {check} values raised by the black box's arrival gain{where}")


def delay_arcs(path, cell):
    """Each rising_edge delay table of an output pin as {(pin, transition): (line, values)}"""
    arcs = {}
    problems = []
    pins = cell.groups("pin")
    for bus in cell.groups("bus", "bundle"):
        pins += bus.groups("pin")
    for pin in pins:
        for timing in pin.groups("timing"):
            if timing.attribute("timing_type") != "rising_edge":
                continue
            if timing.attribute("related_pin") != CLOCK:
                problems.append(f"{pin.name} rising_edge is related to {timing.attribute('related_pin')}, not {CLOCK}")
                continue
            for table in timing.groups("cell_rise", "cell_fall"):
                key = (pin.name, "rise" if table.kind == "cell_rise" else "fall")
                if "values" not in table.attributes or key in arcs:
                    problems.append(f"{pin.name} {table.kind} at line {table.first + 1} has no single values line")
                    continue
                text, line = table.attributes["values"]
                try:
                    values = [float(value) for value in unquote(text).split(",")]
                except ValueError:
                    problems.append(f"{pin.name} {table.kind} has the values {text} at line {line + 1}")
                    continue
                arcs[key] = (line, values)
    if problems:
        fail([f"{path}: {problem}" for problem in problems])
    return arcs


def read_spread(path, view_unit, arcs):
    spread = load_json(path)
    problems = []
    if not isinstance(spread, dict) or set(spread) != {"unit", "rising_edge"}:
        fail(f"{path}: not an object of unit and rising_edge")
    if spread["unit"] != view_unit:
        problems.append(f"{path}: unit {spread['unit']!r}, but the view's time unit is 1{view_unit}")
    values = {}
    for pin, transitions in spread["rising_edge"].items():
        for transition, value in transitions.items():
            key = (pin, transition)
            if key not in arcs:
                problems.append(f"{path}: {pin} rising_edge {transition}: the view has no such arc")
            elif isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
                problems.append(f"{path}: {pin} {transition} spread is {value!r}, not a number of zero or more")
            else:
                values[key] = float(value)
    for key in sorted(set(arcs) - set(values)):
        problems.append(f"{path}: no spread for {key[0]} rising_edge {key[1]}, which the view has at line {arcs[key][0] + 1}")
    if problems:
        fail(problems)
    return values


def main():
    parser = argparse.ArgumentParser(prog="liberty_view.py", usage=USAGE)
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--checks")
    parser.add_argument("--port-arrivals")
    parser.add_argument("--pin-arrivals")
    parser.add_argument("--spread")
    parser.add_argument("--library")
    arguments = parser.parse_args()
    if bool(arguments.spread) != bool(arguments.library):
        fail("--spread and --library go together")
    if bool(arguments.port_arrivals) != bool(arguments.pin_arrivals) or (arguments.port_arrivals and not arguments.checks):
        fail("--port-arrivals and --pin-arrivals go together, with --checks")

    # read the raw view
    print(f"liberty_view: reading {arguments.raw}")
    try:
        with open(arguments.raw) as source:
            lines = source.read().split("\n")
        root = parse(lines, arguments.raw)
    except (OSError, UnicodeDecodeError, ViewError) as error:
        fail(str(error))
    libraries = root.groups("library")
    if len(libraries) != 1 or len(root.children) != 1:
        fail(f"{arguments.raw}: {len(root.children)} top-level groups, one library expected")
    library = libraries[0]
    cells = library.groups("cell")
    if len(cells) != 1:
        fail(f"{arguments.raw}: {len(cells)} cells, one expected")
    cell = cells[0]
    unit = re.fullmatch(r"1\s*([munpf]?s)", library.attribute("time_unit") or "")
    if not unit:
        fail(f"{arguments.raw}: time_unit {library.attribute('time_unit')!r} is not 1 s, ms, us, ns, ps or fs")
    view_unit = unit.group(1)

    # edit the supplies
    replace = {}
    insert = {}
    supply_edits(arguments.raw, lines, library, cell, replace, insert)

    # replace the check values
    arcs, others = check_arcs(arguments.raw, cell)
    counts = ", ".join(f"{sum(1 for key in arcs if key[1] == check)} {check}" for check in REPLACED_CHECKS)
    print(f"liberty_view: {len(arcs)} check values in the view ({counts})")
    if others:
        kept = ", ".join(f"{count} {check}" for check, count in sorted(others.items()))
        print(f"liberty_view: other checks kept as written: {kept}")
    if arguments.checks:
        values = read_checks(arguments.checks, view_unit, arcs)
        if arguments.port_arrivals:
            arrival_excess(values, arguments.port_arrivals, arguments.pin_arrivals, view_unit)
        changes = []
        for key, value in values.items():
            line, old = arcs[key]
            # round up to 0.01, so that the view's check is never the kinder one
            value = math.ceil(value * 100 - 1e-9) / 100
            replace[line] = [f'{indent(lines[line])}values("{value:.5f}");']
            changes.append((value - old, key, old, value))
        changed = sum(1 for change in changes if abs(change[0]) >= 0.5e-5)
        print(f"liberty_view: {len(values)} check values replaced from {arguments.checks}, {changed} of them changed")
        largest = (("up", max(changes, key=lambda change: change[0], default=None)),
                   ("down", min(changes, key=lambda change: change[0], default=None)))
        for direction, change in largest:
            if change is None or abs(change[0]) < 0.5e-5 or (change[0] > 0) != (direction == "up"):
                print(f"liberty_view: largest change {direction}: none")
                continue
            delta, (pin, check, transition), old, value = change
            print(f"liberty_view: largest change {direction}: {delta:+.3f} {view_unit}, {pin} {check} {transition} "
                  f"({old:.3f} to {value:.3f} {view_unit})")
    else:
        print("liberty_view: no checks file, check values kept as written")

    # make the hold view's delays earlier
    if arguments.spread:
        arcs = delay_arcs(arguments.raw, cell)
        spreads = read_spread(arguments.spread, view_unit, arcs)
        for key, spread in spreads.items():
            line, values = arcs[key]
            text = ",".join(f"{value - spread:.5f}" for value in values)
            replace[line] = [f'{indent(lines[line])}values("{text}");']
        largest = max(spreads.items(), key=lambda item: item[1], default=None)
        print(f"liberty_view: {len(spreads)} clock-to-output delays made earlier by their spread from {arguments.spread}"
              + (f", the largest {largest[1]:.3f} {view_unit} at {largest[0][0]} {largest[0][1]}" if largest else ""))
        replace[library.first] = [re.sub(r"\(.*\)", f"({arguments.library})", lines[library.first], count=1)]
        print(f"liberty_view: library renamed {arguments.library}")

    # write the view
    source_note = (f"with the setup and hold values of {arguments.checks}" if arguments.checks
                   else "with its setup and hold values as written")
    if arguments.port_arrivals:
        source_note += f",\n   hold values raised by {arguments.pin_arrivals} against {arguments.port_arrivals}"
    if arguments.spread:
        source_note += f",\n   as the hold view, clock-to-output delays less the spread of {arguments.spread}"
    output = [f"/* Generated by {SCRIPT} from the raw write_timing_model view",
              f"   {arguments.raw}, {source_note}.",
              "   Do not edit: rerun the script. */"]
    for number, line in enumerate(lines):
        output.extend(replace.get(number, [line]))
        output.extend(insert.get(number, []))
    try:
        with open(arguments.out, "w") as target:
            target.write("\n".join(output))
    except OSError as error:
        fail(str(error))
    print(f"liberty_view: wrote {arguments.out}")


if __name__ == "__main__":
    main()
