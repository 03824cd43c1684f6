#!/usr/bin/env python3
"""Assign each functional port a stagger group's shift clock for shift mode.

usage: shift_port_groups.py NETLIST.v SCAN_MAP.json OUT.tcl LEF...

In shift mode the four shift clocks rise a quarter period apart. A port that the
tester drives or strobes against one shift clock can only meet a register of the
next group in the rising order with the quarter period that separates the two
edges, which is less than the 40% tester budget. Each functional port is therefore
timed against one shift clock, chosen from the stagger groups of the registers that
it reaches through logic: the group whose clock leaves the widest window to the
nearest of them.

The netlist is the flat Verilog of a database (write_verilog), the scan map is the
flow's hand-off map with each group's members, and the LEF files give the cells'
pin directions. The script stops on any cell without a LEF, any register or clock
gate without a stagger group, and any functional port that it cannot assign.
"""

import collections
import json
import re
import sys

PERIOD_QUARTERS = 4
SKIPPED = re.compile(r"^(shift_clk\d+|scan_in\[\d+\]|scan_out\[\d+\])$")
# Case analysis holds these in shift mode, so no path starts at them.
HELD = {"scan_en", "test_mode"}


def fail(text):
    sys.exit(f"shift_port_groups: {text}")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def read_netlist(path):
    text = open(path).read()
    start = text.find("module dromore")
    if start < 0:
        fail(f"{path} has no module dromore")
    body = text[start:text.index("endmodule", start)]
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(x) for x in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    for master, name, connections in re.findall(
            r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", connections):
            pins[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path} has no cells")
    return ports, cells


def read_groups(path):
    scan_map = json.load(open(path))
    group_of = {}
    for group in scan_map["groups"]:
        for kind in ("flops", "clock_gates", "macros", "other"):
            for name in group["members"].get(kind, []):
                group_of[name.replace("\\", "")] = group["group"]
    if not group_of:
        fail(f"{path} lists no group members")
    return group_of


def is_register(master, directions):
    pins = directions[master]
    return "CLK" in pins or "clk" in pins or "wclk" in pins or "rclk" in pins


CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}


def reached_groups(ports, cells, directions, group_of):
    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            fail(f"no LEF for {master} ({name})")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin} in its LEF")
            if direction == "OUTPUT":
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def group(name):
        if name not in group_of:
            fail(f"register {name} is in no stagger group")
        return group_of[name]

    found = {}
    for port, direction in sorted(ports.items()):
        if SKIPPED.match(port) or port in HELD:
            continue
        groups = set()
        seen = set()
        todo = [port]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if direction == "input":
                for name, pin in loads.get(net, []):
                    master, pins = cells[name]
                    if is_register(master, directions):
                        if pin not in CLOCK_PINS:
                            groups.add(group(name))
                        continue
                    todo.extend(n for p, n in pins.items() if directions[master][p] == "OUTPUT")
            else:
                name = driver.get(net)
                if name is None:
                    continue
                master, pins = cells[name]
                if is_register(master, directions):
                    groups.add(group(name))
                    continue
                todo.extend(n for p, n in pins.items() if directions[master][p] != "OUTPUT")
        found[port] = (direction, groups)
    return found


def window(direction, clock, group):
    """Quarters from the launching edge to the capturing edge."""
    if direction == "input":
        quarters = (group - clock) % PERIOD_QUARTERS
    else:
        quarters = (clock - group) % PERIOD_QUARTERS
    return quarters or PERIOD_QUARTERS


def choose(direction, groups):
    if not groups:
        return 0, PERIOD_QUARTERS
    best = max(range(PERIOD_QUARTERS),
               key=lambda clock: (min(window(direction, clock, g) for g in groups), -clock))
    return best, min(window(direction, best, g) for g in groups)


def main():
    if len(sys.argv) < 5:
        fail(__doc__.split("\n\n")[1])
    netlist, scan_map, out = sys.argv[1:4]
    directions = read_lef_directions(sys.argv[4:])
    ports, cells = read_netlist(netlist)
    group_of = read_groups(scan_map)
    found = reached_groups(ports, cells, directions, group_of)
    assigned = {d: collections.defaultdict(list) for d in ("input", "output")}
    for port, (direction, groups) in found.items():
        clock, quarters = choose(direction, groups)
        # The tester budget is 40% of the period, so a window of one quarter fails.
        if quarters < 2:
            fail(f"{direction} {port} reaches groups {sorted(groups)}: no shift clock leaves it half a period")
        assigned[direction][clock].append(port)
    with open(out, "w") as f:
        f.write("# Shift clock of each functional port in shift mode, by stagger group.\n")
        f.write("# Generated by scripts/shift_port_groups.py from the flat netlist and the scan\n")
        f.write("# map; do not edit. constraints/shift.sdc reads it.\n")
        for direction in ("input", "output"):
            f.write(f"set shift_{direction}_groups {{\n")
            for clock in range(PERIOD_QUARTERS):
                names = sorted(assigned[direction][clock], key=port_order)
                f.write(f"  {clock} {{\n")
                for index in range(0, len(names), 6):
                    f.write("    " + " ".join(names[index:index + 6]) + "\n")
                f.write("  }\n")
            f.write("}\n")
    counts = {d: {c: len(v) for c, v in sorted(a.items())} for d, a in assigned.items()}
    print(f"shift_port_groups: {out}: {counts}")


def port_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


if __name__ == "__main__":
    main()
