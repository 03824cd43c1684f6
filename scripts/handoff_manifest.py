#!/usr/bin/env python3
"""Manifest of the hand-off folder.

    handoff_manifest.py FOLDER --run NAME --commit COMMIT --odb FINAL.odb [--signoff REPORT.json]

Writes FOLDER/MANIFEST.txt: the run and commit that made the views, the final
database they come from (its SHA-256, and whether sign-off's report read the same
database), then each file of the folder with its size, SHA-256 and what it is.
The work folder (work/) is left out. It fails if a file that a hand-off must hold
is missing or empty.
"""

import argparse
import datetime
import hashlib
import json
import os
import sys

# file (or pattern), what it is; each must be there
EXPECTED = [
    ("dromore.odb", "routed database (OpenROAD), the final stage's"),
    ("dromore.gds", "GDS of the block, standard cells merged"),
    ("dromore.lef", "abstract LEF: outline, pins, obstructions (write_abstract_lef -bloat_occupied_layers)"),
    ("dromore_SS.lib", "timing model at the kit's slow views (SS), functional mode, setup view (latest clock-to-output)"),
    ("dromore_SS_min.lib", "timing model at SS, functional mode, hold view (earliest clock-to-output), for read_liberty -min"),
    ("dromore_TT.lib", "timing model at the kit's typical views (TT), functional mode, setup view (latest clock-to-output)"),
    ("dromore_TT_min.lib", "timing model at TT, functional mode, hold view (earliest clock-to-output), for read_liberty -min"),
    ("dromore_FF.lib", "timing model at the kit's fast views (FF), functional mode, setup view (latest clock-to-output)"),
    ("dromore_FF_min.lib", "timing model at FF, functional mode, hold view (earliest clock-to-output), for read_liberty -min"),
    ("dromore.v", "gate-level netlist without supply pins"),
    ("dromore.pg.v", "gate-level netlist with VDD and VSS pins"),
    ("dromore_SS.spef", "parasitics for the slow corner"),
    ("dromore_TT.spef", "parasitics for the typical corner"),
    ("dromore_FF.spef", "parasitics for the fast corner"),
    ("sdc/func.sdc", "functional mode, as sign-off reads it, written out with every value resolved"),
    ("sdc/func_boundary_SS.sdc", "functional mode at SS for the block as a black box: port budgets from the clk pin"),
    ("sdc/func_boundary_TT.sdc", "functional mode at TT for the block as a black box: port budgets from the clk pin"),
    ("sdc/func_boundary_FF.sdc", "functional mode at FF for the block as a black box: port budgets from the clk pin"),
    ("sdc/shift.sdc", "shift mode, as sign-off reads it, written out with every value resolved"),
    ("sdc/capture.sdc", "capture mode, as sign-off reads it, written out with every value resolved"),
    ("sdc/source/func.sdc", "functional mode, the constraints file sign-off reads"),
    ("sdc/source/shift.sdc", "shift mode, the constraints file sign-off reads"),
    ("sdc/source/capture.sdc", "capture mode, the constraints file sign-off reads"),
    ("sdc/source/core_ports.sdc", "port budgets against clk, sourced by func.sdc and capture.sdc"),
    ("sdc/source/electrical.sdc", "port drive, load and derates, sourced by every mode"),
    ("sdc/source/shift_port_groups.tcl", "shift clock of each functional port, sourced by shift.sdc"),
    ("scan/scan_map.json", "chain and stagger-group map (flow/scan_map_final.tcl)"),
    ("scan/scan_table.rst", "chain and group tables (scripts/scan_table.py)"),
    ("scan/scan_chains.csv", "chain table as CSV (scripts/scan_table.py)"),
    ("ir/summary.txt", "static IR drop per rail at the functional and the shift load"),
    ("ir/ir-func.png", "drop map at the peak functional load (sign-off's ir check)"),
    ("ir/ir-shift.png", "drop map at the shift load (scripts/shift_ir.tcl)"),
]
DESCRIPTIONS = dict(EXPECTED)
DESCRIPTIONS.update({
    "trial/summary.txt": "the black-box trial: what a fresh session read and did not read",
    "trial/compare.txt": "the black-box trial against the block timed flat, per interface",
})


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff")
    args = parser.parse_args()

    missing = [name for name, _ in EXPECTED
               if not os.path.isfile(os.path.join(args.folder, name))
               or os.path.getsize(os.path.join(args.folder, name)) == 0]
    odb_sum = sha256(args.odb)
    signoff_line = "sign-off report: none given"
    if args.signoff and os.path.isfile(args.signoff):
        with open(args.signoff) as file:
            report = json.load(file)
        sums = [value for key, value in report.get("inputs", {}).items() if key.endswith("6_final.odb")]
        same = bool(sums) and sums[0] == odb_sum
        signoff_line = (f"sign-off report: {args.signoff}, verdict SIGNOFF {report.get('verdict', '?')}, "
                        f"{'read this database' if same else 'read ANOTHER database'}")
    lines = [
        "Dromore-LBS hand-off manifest",
        f"run: {args.run}",
        f"commit: {args.commit} (the scripts that wrote these views)",
        f"written: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        f"source database: {args.odb}, sha256 {odb_sum}",
        signoff_line,
        "Every file below was written from that database by make handoff-views, the part of make handoff after the flow stages.",
        "The three SPEF files hold the same extraction: the kit has one set of extraction rules.",
        "",
        f"{'size':>12}  {'sha256':16}  file: what it is",
    ]
    for base, folders, files in os.walk(args.folder):
        folders[:] = sorted(folder for folder in folders if not (base == args.folder and folder == "work"))
        for name in sorted(files):
            path = os.path.join(base, name)
            relative = os.path.relpath(path, args.folder)
            if relative == "MANIFEST.txt":
                continue
            what = DESCRIPTIONS.get(relative, "")
            if not what and relative.startswith("trial/"):
                what = "black-box trial log"
            if not what and relative.startswith("ir/"):
                what = "IR analysis output"
            lines.append(f"{os.path.getsize(path):>12}  {sha256(path)[:16]}  {relative}{': ' + what if what else ''}")
    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    if missing:
        print(f"handoff_manifest: FAIL missing or empty: {', '.join(missing)}")
        return 1
    print(f"handoff_manifest: PASS {len(lines) - 10} files listed in {args.folder}/MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
