# Instance names and masters of a database
#
# Run as: openroad -python -exit flow/eco_tag_cells.py IN.odb OUT.json

import json
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
cells = {inst.getName(): inst.getMaster().getName() for inst in db.getChip().getBlock().getInsts()}
with open(sys.argv[2], "w") as handle:
    json.dump(cells, handle)
print(f"eco_tag_cells: {len(cells)} instances of {sys.argv[1]}")
