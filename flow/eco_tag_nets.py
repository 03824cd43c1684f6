# Tag ECO nets to route again
#
# Run as: openroad -python -exit flow/eco_tag_nets.py RELEASE.odb ECO.odb NETS.txt

import sys

import odb

release_path, eco_path, out_path = sys.argv[1:4]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def pins(net):
    names = set()
    for iterm in net.getITerms():
        names.add((iterm.getInst().getName(), iterm.getMTerm().getName()))
    for bterm in net.getBTerms():
        names.add(("PIN", bterm.getName()))
    return names


release_db, release = load(release_path)
eco_db, eco = load(eco_path)
places = {inst.getName(): (inst.getLocation(), inst.getOrient(), inst.getMaster().getName()) for inst in release.getInsts()}

changed = []
reasons = {"new": 0, "pins": 0, "moved": 0}
for net in eco.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    old = release.findNet(net.getName())
    if old is None:
        changed.append(net.getName())
        reasons["new"] += 1
        continue
    if pins(old) != pins(net):
        changed.append(net.getName())
        reasons["pins"] += 1
        continue
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if places.get(inst.getName()) != (inst.getLocation(), inst.getOrient(), inst.getMaster().getName()):
            changed.append(net.getName())
            reasons["moved"] += 1
            break

with open(out_path, "w") as handle:
    for name in changed:
        handle.write(name + "\n")
print(f"eco_tag_nets: {len(changed)} nets to route again: {reasons['new']} new, {reasons['pins']} with other pins, "
      f"{reasons['moved']} with a moved or resized cell", flush=True)
