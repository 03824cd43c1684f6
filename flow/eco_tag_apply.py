# Tag ECO netlist patch
#
# Run as: openroad -python -exit flow/eco_tag_apply.py IN.odb PLAN.json OUT.odb REPORT.json

import json
import sys
from collections import Counter, defaultdict

import odb

source, plan_path, target, report_path = sys.argv[1:5]


def fail(message):
    print(f"eco_tag_apply: {message}", flush=True)
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
with open(plan_path) as handle:
    plan = json.load(handle)
print(f"eco_tag_apply: {source}: {len(block.getInsts())} instances; plan: {len(plan['cells'])} new cells, "
      f"{len(plan['moves'])} moved inputs", flush=True)

# remove the fill, which the placement of new cells needs
fill = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
for inst in fill:
    odb.dbInst_destroy(inst)
print(f"eco_tag_apply: {len(fill)} fill and decap cells removed", flush=True)

masters = {}
for library in db.getLibs():
    for master in library.getMasters():
        masters[master.getName()] = master

# new cells are SDFH scan flip-flops where synthesis gave DFFHQN
SCAN_MASTER = "SDFHx1_ASAP7_75t_L"
TIE = {0: "TIELOx1_ASAP7_75t_R", 1: "TIEHIx1_ASAP7_75t_R"}
TIE_PIN = {0: "L", 1: "H"}
counts = Counter()


def make_net(name):
    net = block.findNet(name)
    if net is None:
        net = odb.dbNet_create(block, name)
        counts["nets created"] += 1
    return net


def driver_net(instance_name, pin_name):
    inst = block.findInst(instance_name)
    if inst is None:
        fail(f"driver {instance_name} is not in the database")
    iterm = inst.findITerm(pin_name)
    if iterm is None:
        fail(f"{instance_name} has no pin {pin_name}")
    net = iterm.getNet()
    if net is None:
        net = make_net(f"eco_{counts['driver nets']}_{pin_name}")
        counts["driver nets"] += 1
        iterm.connect(net)
    return net


tie_users = []


def resolve(reference, user, pin):
    if "drv" in reference:
        return driver_net(*reference["drv"])
    if "net" in reference:
        return make_net(reference["net"])
    if "port" in reference:
        bterm = block.findBTerm(reference["port"])
        if bterm is None or bterm.getNet() is None:
            fail(f"port {reference['port']} has no net")
        return bterm.getNet()
    if "const" in reference:
        tie_users.append((user, pin, reference["const"]))
        return None
    fail(f"unknown reference {reference}")


# create the new cells, outputs first so that every net has its driver
created = []
for cell in plan["cells"]:
    master_name = SCAN_MASTER if cell["flop"] else cell["master"]
    master = masters.get(master_name)
    if master is None:
        fail(f"no master {master_name}")
    if block.findInst(cell["name"]) is not None:
        fail(f"{cell['name']} is already in the database")
    inst = odb.dbInst_create(block, master, cell["name"])
    created.append((inst, cell))
    counts["cells created"] += 1
for inst, cell in created:
    for pin, reference in cell["pins"].items():
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{cell['name']} ({inst.getMaster().getName()}) has no pin {pin}")
        net = resolve(reference, inst, pin)
        if net is not None:
            iterm.connect(net)

# move the inputs whose function changes
# Repair may have swapped equal inputs of a gate or buffered a net, so the pin to
# move is found by the net that it reads, traced back through buffers.
def source_net(net):
    seen = 0
    while net is not None and seen < 50:
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            return net
        master = drivers[0].getInst().getMaster().getName()
        if not master.startswith(("BUF", "HB")):
            return net
        inputs = [it for it in drivers[0].getInst().getITerms() if it.isInputSignal()]
        net = inputs[0].getNet()
        seen += 1
    return net


def tie_reference(reference):
    return "const" in reference


for move in plan["moves"]:
    inst = block.findInst(move["cell"])
    if inst is None:
        fail(f"moved cell {move['cell']} is not in the database")
    if tie_reference(move["from"]):
        wanted = None
    else:
        wanted = resolve(move["from"], inst, None)
    choices = []
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        net = iterm.getNet()
        if wanted is None:
            if net is not None and any(it.getInst().getMaster().getName().startswith("TIE") for it in net.getITerms() if it.isOutputSignal()):
                choices.append(iterm)
        elif net is not None and source_net(net).getId() == source_net(wanted).getId():
            choices.append(iterm)
    if not choices:
        fail(f"{move['cell']}: no input reads the net that pin {move['pin']} read")
    named = [it for it in choices if it.getMTerm().getName() == move["pin"]]
    iterm = named[0] if named else choices[0]
    if iterm.getMTerm().getName() != move["pin"]:
        counts["moves on a swapped pin"] += 1
    net = resolve(move["to"], inst, iterm.getMTerm().getName())
    if net is None:
        iterm.disconnect()
        counts["inputs moved"] += 1
        continue
    if iterm.getNet() is not None and iterm.getNet().getId() == net.getId():
        counts["moves already in place"] += 1
        continue
    iterm.disconnect()
    iterm.connect(net)
    counts["inputs moved"] += 1

# give each constant input its own tie cell
for user, pin, value in tie_users:
    tie = odb.dbInst_create(block, masters[TIE[value]], f"eco_tie_{counts['tie cells']}")
    counts["tie cells"] += 1
    net = make_net(f"eco_tie_net_{counts['tie cells']}")
    tie.findITerm(TIE_PIN[value]).connect(net)
    user.findITerm(pin).connect(net)
    created.append((tie, {"name": tie.getName(), "flop": False, "unit": user.getName().split("/")[0], "tie_for": user.getName()}))

# sweep the gates that nothing reads any more
KEEP_TYPES = {"CORE_WELLTAP", "BLOCK", "CORE_SPACER"}


def is_dead(inst):
    master = inst.getMaster()
    if master.getType() in KEEP_TYPES or master.isBlock():
        return False
    name = master.getName()
    if name.startswith(("SDF", "DFF", "ICG", "DHL", "DLL")):
        return False
    outputs = [it for it in inst.getITerms() if it.isOutputSignal()]
    if not outputs:
        return False
    # the tree's dummy loads drive nothing, yet balance their clock net
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and net is not None and net.getSigType() == "CLOCK":
            return False
    for iterm in outputs:
        net = iterm.getNet()
        if net is None:
            continue
        if net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            return False
        if net.getBTerms():
            return False
        for other in net.getITerms():
            if other.getInst().getId() != inst.getId() and other.isInputSignal():
                return False
    return True


created_names = [(inst.getName(), cell) for inst, cell in created]
removed = []
removed_names = set()
candidates = list(block.getInsts())
while candidates:
    fan_in = set()
    for inst in candidates:
        if not is_dead(inst):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal():
                continue
            for other in net.getITerms():
                if other.isOutputSignal():
                    fan_in.add(other.getInst().getName())
        outputs = [it.getNet() for it in inst.getITerms() if it.isOutputSignal() and it.getNet() is not None]
        removed.append((inst.getName(), inst.getMaster().getName()))
        removed_names.add(inst.getName())
        odb.dbInst_destroy(inst)
        for net in outputs:
            if len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
                odb.dbNet_destroy(net)
    candidates = [block.findInst(name) for name in sorted(fan_in - removed_names)]
    candidates = [inst for inst in candidates if inst is not None]
for net in list(block.getNets()):
    if len(net.getITerms()) == 0 and len(net.getBTerms()) == 0 and not net.isSpecial():
        odb.dbNet_destroy(net)
        counts["empty nets removed"] += 1
created = [(block.findInst(name), cell) for name, cell in created_names if name not in removed_names]
swept_new = sum(1 for name, _ in created_names if name in removed_names)
print(f"eco_tag_apply: {len(removed)} cells swept, {swept_new} of them new cells that nothing reads", flush=True)

# place each new cell at the middle of what it connects to
status = {}
for inst, cell in created:
    status[inst.getName()] = False


def pin_point(iterm):
    inst = iterm.getInst()
    if inst.getName() in status and not status[inst.getName()]:
        return None
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


die = block.getDieArea()
core = block.getCoreArea()
for sweep in range(8):
    placed_now = 0
    for inst, cell in created:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            if net.getName() == "clk" or len(net.getITerms()) > 40:
                continue
            for other in net.getITerms():
                if other.getInst().getId() == inst.getId():
                    continue
                point = pin_point(other)
                if point is not None:
                    points.append(point)
            for bterm in net.getBTerms():
                ok, x, y = bterm.getFirstPinLocation()
                if ok:
                    points.append((x, y))
        if not points:
            continue
        x = sum(p[0] for p in points) // len(points)
        y = sum(p[1] for p in points) // len(points)
        x = min(max(x, core.xMin()), core.xMax() - inst.getMaster().getWidth())
        y = min(max(y, core.yMin()), core.yMax() - inst.getMaster().getHeight())
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        if not status[inst.getName()]:
            placed_now += 1
        status[inst.getName()] = True
    if placed_now == 0:
        break
# put a cell that reads only wide or clock nets at the middle of its unit's new cells
middle = defaultdict(list)
for inst, cell in created:
    if status[inst.getName()]:
        middle[cell["unit"]].append(inst.getLocation())
for inst, cell in created:
    if status[inst.getName()]:
        continue
    points = middle.get(cell["unit"])
    if not points:
        fail(f"{inst.getName()} has no placed neighbour and its unit no placed new cell")
    inst.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    inst.setPlacementStatus("PLACED")
    status[inst.getName()] = True
    counts["placed at the unit's middle"] += 1

# power pins of the new cells
for inst, cell in created:
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(block.findNet("VDD"))
        elif iterm.getSigType() == "GROUND":
            iterm.connect(block.findNet("VSS"))

odb.write_db(db, target)
with open(target + ".new_cells", "w") as handle:
    for inst, cell in created:
        handle.write(inst.getName() + "\n")
removed_count = Counter(master for _, master in removed)
report = {
    "new_cells": [inst.getName() for inst, _ in created],
    "new_flops": [inst.getName() for inst, cell in created if cell.get("flop")],
    "removed_cells": [name for name, _ in removed if name not in {n for n, _ in created_names}],
    "new_cells_swept": swept_new,
    "counts": dict(counts),
    "removed_by_master": dict(removed_count.most_common()),
    "fill_removed": len(fill),
}
with open(report_path, "w") as handle:
    json.dump(report, handle, indent=0)
units = Counter(cell["unit"] for _, cell in created)
print(f"eco_tag_apply: created {counts['cells created']} cells and {counts['tie cells']} tie cells, "
      f"moved {counts['inputs moved']} inputs ({counts['moves already in place']} already in place, "
      f"{counts['moves on a swapped pin']} on a swapped pin), "
      f"swept {len(removed)} cells", flush=True)
for unit, count in sorted(units.items()):
    print(f"eco_tag_apply:   {unit:20s} {count}")
print(f"eco_tag_apply: wrote {target}", flush=True)
