#!/usr/bin/env python3
"""Cut a VCD to a time window"""

import gzip
import re
import sys

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


def open_text(path, mode):
    return gzip.open(path, mode + "t") if path.endswith(".gz") else open(path, mode)


def write_start(out, start, values):
    out.write(f"#{start}\n$dumpvars\n")
    out.writelines(f"{value}\n" for value in values.values())
    out.write("$end\n")


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: vcd_window.py INPUT.vcd OUTPUT.vcd [FROM_NS TO_NS]")
    source, target = sys.argv[1], sys.argv[2]
    from_ns = to_ns = None
    if len(sys.argv) == 5:
        from_ns, to_ns = float(sys.argv[3]), float(sys.argv[4])
        if not 0 <= from_ns < to_ns:
            sys.exit(f"vcd window: FROM_NS {from_ns} must be below TO_NS {to_ns}")

    with open_text(source, "r") as vcd, open_text(target, "w") as out:
        # copy the header and find the time unit
        header = ""
        for line in vcd:
            out.write(line)
            header += line
            if "$enddefinitions" in line:
                break
        else:
            sys.exit(f"vcd window: {source} has no $enddefinitions")
        match = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us|ms|s)\s+\$end", header)
        if not match:
            sys.exit(f"vcd window: {source} has no readable $timescale")
        tick_ns = int(match.group(1)) * UNITS[match.group(2)]
        start = None if from_ns is None else round(from_ns / tick_ns)
        end = None if to_ns is None else round(to_ns / tick_ns)

        # Fold every change up to the start into the first values, then copy the
        # changes inside the window. Without a window, the window is the dumped span.
        # Stop at $dumpoff, because the simulator marks every signal unknown there and
        # read_vcd would count that as half a transition on each.
        values = {}
        time = 0
        dump_start = None
        stopped = None
        beyond = False
        opened = False
        changes = 0
        for line in vcd:
            text = line.strip()
            if not text:
                continue
            if text[0] == "$":
                keyword = text.split()[0]
                if keyword == "$dumpvars" and dump_start is None:
                    dump_start = time
                if keyword == "$dumpoff":
                    stopped = time
                    break
                continue
            if text[0] == "#":
                stamp = int(text[1:])
                if end is not None and stamp > end:
                    beyond = True
                    break
                time = stamp
                if not opened and dump_start is not None and time > (dump_start if start is None else start):
                    if start is None:
                        start = dump_start
                    elif start < dump_start:
                        sys.exit(f"vcd window: the window starts at {from_ns} ns, before the dump starts "
                                 f"at {dump_start * tick_ns:.1f} ns")
                    write_start(out, start, values)
                    opened = True
                if opened:
                    out.write(line)
                continue
            if text[0] in "bBrR":
                parts = text.split()
                if len(parts) != 2:
                    sys.exit(f"vcd window: unreadable line in {source}: {text}")
                identifier = parts[1]
            elif text[0] in "01xXzZuU":
                identifier = text[1:]
            else:
                sys.exit(f"vcd window: unreadable line in {source}: {text}")
            if opened:
                out.write(line)
                changes += 1
            else:
                values[identifier] = text

        # close the window
        if dump_start is None:
            sys.exit(f"vcd window: {source} has no $dumpvars")
        if end is None:
            end = time
        elif not beyond and time < end:
            where = "stops dumping" if stopped is not None else "ends"
            sys.exit(f"vcd window: {source} {where} at {time * tick_ns:.1f} ns, before the window ends at {to_ns} ns")
        if start is None:
            start = dump_start
        if start < dump_start:
            sys.exit(f"vcd window: the window starts at {from_ns} ns, before the dump starts at {dump_start * tick_ns:.1f} ns")
        if end <= start:
            sys.exit(f"vcd window: {source} holds no time after {start * tick_ns:.1f} ns")
        if not opened:
            write_start(out, start, values)
        if time != end:
            out.write(f"#{end}\n")
    print(f"vcd window: {start * tick_ns:.1f} to {end * tick_ns:.1f} ns, {len(values)} signals, "
          f"{changes} changes, written to {target}")


if __name__ == "__main__":
    main()
