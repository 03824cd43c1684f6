# Tag ECO frozen-placement exceptions
#
# Run as: openroad -python -exit flow/eco_tag_frozen.py START.odb FINAL.odb OUT.toml

import sys

import odb

start_path, final_path, out_path = sys.argv[1:4]


def cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    out = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        out[inst.getName()] = (inst.getLocation(), inst.getOrient())
    return out


start = cells(start_path)
final = cells(final_path)
removed = sorted(name for name in start if name not in final)
moved = sorted(name for name in start if name in final and final[name] != start[name])
added = sum(1 for name in final if name not in start)


def quoted(name):
    return '"' + name.replace("\\", "\\\\") + '"'


lines = [
    "# Release 1.0's cells that the tag ECO removes or moves, written by",
    "# flow/eco_tag_frozen.py from release 1.0's final database and the ECO's.",
    "# make eco-frozen-check compares a fresh copy with this one.",
    "",
    "[frozen]",
    'start = "build/flow/results/asap7/dromore/base/6_final.odb"',
    'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
    'reason = "the tag ECO removes the gates that the patch leaves unread and the repair buffers on them, '
    'and the post-route repair moves the cells that it resizes; every other cell of release 1.0 keeps its place"',
    "except = [",
]
lines += [f"  {quoted(name)}," for name in removed + moved]
lines.append("]")
with open(out_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"eco_tag_frozen: {len(removed)} cells removed, {len(moved)} moved, {added} added; {out_path} written")
