# Tag ECO: the clock nets that release 1.0 routed with a non-default rule
#
# Run as: openroad -python -exit flow/eco_tag_clock_rules.py ROUTE.odb OUT.tsv
#
# ROUTE.odb is release 1.0's detailed-routing database, the last one whose nets
# still carry the rules that clock tree synthesis gave them (the post-route repair
# takes them off for its own session, so the final database has none). Each line of
# OUT.tsv names a net by its driver, since the repairs renamed some nets: the
# driving cell, its output pin, and the rule. A net that a port drives is written
# with the cell '-' and the port's name as the pin. flow/eco_tag_trees.tcl reads
# the file and stops if a driver is missing from the ECO's database.

import sys

import odb

route_path, out_path = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, route_path)
block = db.getChip().getBlock()

rows = []
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None:
        continue
    driver = None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = (iterm.getInst().getName(), iterm.getMTerm().getName())
    if driver is None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                driver = ("-", bterm.getName())
    if driver is None:
        sys.exit("eco_tag_clock_rules: net %s has a rule and no driver" % net.getName())
    rows.append("%s\t%s\t%s\n" % (driver[0], driver[1], rule.getName()))

if not rows:
    sys.exit("eco_tag_clock_rules: no net of %s has a non-default rule" % route_path)
with open(out_path, "w") as out:
    out.write("".join(sorted(rows)))
print("eco_tag_clock_rules: %d nets with a non-default rule in %s" % (len(rows), route_path))
