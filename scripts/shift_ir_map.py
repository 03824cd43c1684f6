#!/usr/bin/env python3
"""Drop maps and worst nodes of the rails from analyze_power_grid voltage files.

    shift_ir_map.py VDD=VOLTAGES.csv [VSS=VOLTAGES.csv] --die WIDTH HEIGHT [--png MAP.png]
                    [--title TEXT] [--supply 0.7] [--limit-pct 2.4] [--um-per-bin 1] [--zoom 2]

VOLTAGES.csv is what analyze_power_grid -voltage_file writes (and sign-off keeps as
ir/NET.voltage.csv): Instance,Terminal,Layer,X location,Y location,Voltage. The drop
is supply minus voltage on a power net and the voltage itself on a ground net.

The picture shows the largest drop in each pixel of the die, on one colour scale
from no drop (dark blue) to the limit (red; 2.4% of the supply unless told), so
that pictures of different loads compare, one map a rail side by side. Pixels
without a node stay grey. Each worst node is ringed. The script prints a line a rail:
'NET worst drop D mV (P%) at (X, Y) on LAYER, INSTANCE/TERMINAL; N nodes'.
It needs only the Python standard library.
"""

import argparse
import math
import struct
import sys
import zlib

# 5x7 glyphs, one string of five bits a row
FONT = {
    " ": ["00000"] * 7,
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "+": ["00000", "00100", "00100", "11111", "00100", "00100", "00000"],
    "/": ["00001", "00010", "00010", "00100", "01000", "01000", "10000"],
    "=": ["00000", "00000", "11111", "00000", "11111", "00000", "00000"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "J": ["00111", "00010", "00010", "00010", "00010", "10010", "01100"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
}

# colour scale from no drop to the limit, and the other palette entries
STOPS = [(0.0, (20, 24, 82)), (0.25, (30, 90, 200)), (0.5, (40, 180, 120)),
         (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
LEVELS = 240
BACKGROUND, GREY, WHITE, BLACK = LEVELS, LEVELS + 1, LEVELS + 2, LEVELS + 3


def palette():
    colours = []
    for level in range(LEVELS):
        value = level / (LEVELS - 1)
        for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
            if low <= value <= high:
                share = (value - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * share) for a, b in zip(first, second)))
                break
    colours += [(250, 250, 250), (150, 150, 150), (255, 255, 255), (0, 0, 0)]
    return colours


def write_png(path, width, height, rows, colours):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in colours)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def draw_text(rows, x, y, text, colour, scale=2):
    for char in text.upper():
        glyph = FONT.get(char, FONT[" "])
        for gy, line in enumerate(glyph):
            for gx, bit in enumerate(line):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            py, px = y + gy * scale + dy, x + gx * scale + dx
                            if 0 <= py < len(rows) and 0 <= px < len(rows[0]):
                                rows[py][px] = colour
        x += 6 * scale


def read_rail(path, net, supply):
    ground = net.upper() in ("VSS", "GND")
    nodes = []
    worst = None
    with open(path) as file:
        header = file.readline()
        if "Voltage" not in header:
            sys.exit(f"shift_ir_map: {path} has no voltage header")
        for line in file:
            fields = line.rstrip("\n").split(",")
            if len(fields) < 6:
                continue
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            drop = volts if ground else supply - volts
            nodes.append((x, y, drop))
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, fields[2], fields[0], fields[1])
    if worst is None:
        sys.exit(f"shift_ir_map: {path} holds no nodes")
    return nodes, worst


def draw_rail(rows, left, top, nodes, worst, net, args):
    """Draws one rail's map with its two label lines above it; returns its width."""
    width_um, height_um = args.die
    step, zoom = args.um_per_bin, args.zoom
    bins_w, bins_h = int(width_um / step) + 1, int(height_um / step) + 1
    map_w, map_h = bins_w * zoom, bins_h * zoom
    best = [[-1.0] * bins_w for _ in range(bins_h)]
    for x, y, value in nodes:
        col, row = min(int(x / step), bins_w - 1), min(int(y / step), bins_h - 1)
        if value > best[row][col]:
            best[row][col] = value
    limit = args.limit_pct / 100.0 * args.supply
    for row in range(map_h):
        target = rows[top + (map_h - 1 - row)]
        source = best[row // zoom]
        for col in range(map_w):
            value = source[col // zoom]
            target[left + col] = GREY if value < 0 else min(LEVELS - 1, int(max(value, 0) / limit * (LEVELS - 1)))
    for col in range(map_w):
        rows[top][left + col] = rows[top + map_h - 1][left + col] = BLACK
    for row in range(map_h):
        rows[top + row][left] = rows[top + row][left + map_w - 1] = BLACK
    drop, wx, wy, layer = worst[:4]
    cx, cy = left + int(wx / step * zoom), top + (map_h - 1 - int(wy / step * zoom))
    for radius in (9, 10):
        for angle in range(360):
            px = cx + round(radius * math.cos(math.radians(angle)))
            py = cy + round(radius * math.sin(math.radians(angle)))
            if 0 <= py < len(rows) and 0 <= px < len(rows[0]):
                rows[py][px] = WHITE if radius == 9 else BLACK
    pct = 100.0 * drop / args.supply
    draw_text(rows, left, top - 36, f"{net} WORST {drop * 1e3:.2f} MV {pct:.2f}%", BLACK)
    draw_text(rows, left, top - 18, f"AT {wx:.1f} {wy:.1f} ON {layer}", BLACK)
    return map_w, map_h


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("rails", nargs="+", metavar="NET=VOLTAGES.csv")
    parser.add_argument("--png")
    parser.add_argument("--title", default="")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--um-per-bin", type=float, default=1.0)
    parser.add_argument("--zoom", type=int, default=2, help="pixels a bin, each way")
    args = parser.parse_args()

    rails = []
    for item in args.rails:
        net, _, path = item.partition("=")
        if not path:
            sys.exit(f"shift_ir_map: give each rail as NET=FILE, not {item}")
        nodes, worst = read_rail(path, net, args.supply)
        drop, wx, wy, layer, instance, terminal = worst
        print(f"{net} worst drop {drop * 1e3:.2f} mV ({100.0 * drop / args.supply:.3f}%) at ({wx:.3f}, {wy:.3f}) "
              f"on {layer}, {instance}/{terminal}; {len(nodes)} nodes")
        rails.append((net, nodes, worst))
    if not args.png:
        return 0

    map_w = (int(args.die[0] / args.um_per_bin) + 1) * args.zoom
    map_h = (int(args.die[1] / args.um_per_bin) + 1) * args.zoom
    margin, gap, top, bar = 10, 20, 64, 60
    width = 2 * margin + len(rails) * map_w + (len(rails) - 1) * gap
    height = top + map_h + bar
    rows = [[BACKGROUND] * width for _ in range(height)]
    draw_text(rows, margin, 4, args.title[: (width - 2 * margin) // 12], BLACK)
    for index, (net, nodes, worst) in enumerate(rails):
        draw_rail(rows, margin + index * (map_w + gap), top, nodes, worst, net, args)
    bar_top = top + map_h + 8
    bar_w = width - 2 * margin
    for col in range(bar_w):
        level = int(col / (bar_w - 1) * (LEVELS - 1))
        for row in range(bar_top, bar_top + 14):
            rows[row][margin + col] = level
    limit = args.limit_pct / 100.0 * args.supply
    draw_text(rows, margin, bar_top + 20, "0", BLACK)
    draw_text(rows, margin + 40, bar_top + 20, "GREY: NO NODE", BLACK)
    label = f"{limit * 1e3:.1f} MV = {args.limit_pct:g}% LIMIT"
    draw_text(rows, margin + bar_w - 12 * len(label), bar_top + 20, label, BLACK)
    write_png(args.png, width, height, rows, palette())
    return 0


if __name__ == "__main__":
    sys.exit(main())
