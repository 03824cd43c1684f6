#!/usr/bin/env python3
"""Black-box trial against the flat block"""

import argparse
import re
import sys

LINE = re.compile(
    r"^(?:handoff_blackbox: (?P<bb_corner>\w+) timing: |handoff_views: (?P<flat_corner>\w+) block )"
    r"(?P<interface>[a-z_ ]+): setup slack (?P<setup>\S+) ps, hold slack (?P<hold>\S+) ps$"
)


def read_slacks(path, kind, corner):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"handoff_compare: FAIL cannot read {path}: {error}")
    for line in lines:
        match = LINE.match(line)
        if not match or match.group(f"{kind}_corner") != corner:
            continue
        values = []
        for side in ("setup", "hold"):
            text = match.group(side)
            if text == "none":
                values.append(None)
                continue
            try:
                values.append(float(text))
            except ValueError:
                sys.exit(f"handoff_compare: FAIL unparsed slack '{text}' in {path}: {line}")
        slacks[match.group("interface")] = values
    if not slacks:
        sys.exit(f"handoff_compare: FAIL no {corner} interface slacks in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("CORNER", "BLACKBOX_LOG", "LIBERTY_LOG"),
                        required=True, help="a corner, its black-box trial log and its Liberty step log")
    parser.add_argument("--table", help="write the table of slacks and pessimism here as well")
    args = parser.parse_args()

    rows = ["corner  interface               check   flat ps  black box ps  pessimism ps"]
    failures = []
    for corner, blackbox_log, liberty_log in args.corner:
        print(f"handoff_compare: reading {corner} from {blackbox_log} and {liberty_log}")
        blackbox = read_slacks(blackbox_log, "bb", corner)
        flat = read_slacks(liberty_log, "flat", corner)
        if set(blackbox) != set(flat):
            failures.append(f"{corner}: interfaces differ, black box {sorted(blackbox)}, flat {sorted(flat)}")
            continue
        for interface in flat:
            for index, check in enumerate(("setup", "hold")):
                flat_slack = flat[interface][index]
                box_slack = blackbox[interface][index]
                if flat_slack is None and box_slack is None:
                    rows.append(f"{corner:<7} {interface:<23} {check:<7} {'none':>8} {'none':>13}")
                    continue
                if flat_slack is None or box_slack is None:
                    failures.append(f"{corner} {interface} {check}: timed on one side only (flat {flat_slack}, black box {box_slack})")
                    continue
                pessimism = flat_slack - box_slack
                rows.append(f"{corner:<7} {interface:<23} {check:<7} {flat_slack:>8.2f} {box_slack:>13.2f} {pessimism:>13.2f}")
                if pessimism < 0:
                    failures.append(f"{corner} {interface} {check}: the black box reads {box_slack:.2f} ps, "
                                    f"better than the block's {flat_slack:.2f} ps")
    print("\n".join(rows))
    if args.table:
        with open(args.table, "w") as table:
            table.write("\n".join(rows) + "\n")
    for failure in failures:
        print(f"handoff_compare: FAIL {failure}")
    if failures:
        return 1
    print("handoff_compare: every interface of the views is no better than the block timed flat")
    return 0


if __name__ == "__main__":
    sys.exit(main())
