#!/usr/bin/env python3
# Drop map and drop by layer
#
# From a pin voltage file (sign-off's ir/NET.voltage.csv, or one of flow/ir_layers.tcl) writes a map of each cell
# pin's drop as a PNG and prints the worst drop in each quarter of the die. Given the logs of flow/ir_layers.tcl
# runs with the layers from the top down made ideal in turn (--levels LAYER=LOG ...), prints how much of the worst
# drop each layer carries.

import argparse
import re
import struct
import sys
import zlib

import numpy as np


def fail(message):
    print(f"ir_layers: FAIL {message}")
    sys.exit(1)


def write_png(path, grid, high):
    height, width = grid.shape
    rows = []
    for row in range(height - 1, -1, -1):
        line = bytearray([0])
        for value in grid[row]:
            if np.isnan(value):
                line += bytes((255, 255, 255))
                continue
            share = min(max(value / high, 0.0), 1.0)
            # Blue for no drop, through green and yellow, to red for the most
            red = int(255 * min(1.0, 2 * share))
            green = int(255 * min(1.0, 2 * (1 - share)))
            blue = int(255 * max(0.0, 1 - 3 * share))
            line += bytes((red, green, blue))
        rows.append(bytes(line))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
        image.write(chunk(b"IEND", b""))


def read_worst(log):
    with open(log) as text:
        for line in text:
            match = re.search(r"Percentage drop\s*:\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    fail(f"no drop in {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", help="pin voltage CSV")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--die", nargs=2, type=float, default=[224.856, 162.0])
    parser.add_argument("--scale", type=float, default=4.4, help="drop in %% shown in red")
    parser.add_argument("--map", help="PNG to write, 4 pixels a um")
    parser.add_argument("--levels", nargs="*", default=[], help="LAYER=LOG, from the top layer down")
    args = parser.parse_args()
    ground = args.net.upper().startswith("VSS")

    if args.voltage:
        print(f"ir_layers: reading {args.voltage}")
        table = np.genfromtxt(args.voltage, delimiter=",", skip_header=1, usecols=(3, 4, 5))
        if table.size == 0:
            fail(f"no pins in {args.voltage}")
        x, y, volts = table[:, 0], table[:, 1], table[:, 2]
        drop = (volts if ground else args.supply - volts) / args.supply * 100
        worst = np.argmax(drop)
        print(f"{args.net}: {len(drop)} pins, worst drop {drop[worst]:.2f}% at ({x[worst]:.1f}, {y[worst]:.1f}) um")
        middle_x, middle_y = args.die[0] / 2, args.die[1] / 2
        for name, inside in (("south-west", (x < middle_x) & (y < middle_y)),
                             ("south-east", (x >= middle_x) & (y < middle_y)),
                             ("north-west", (x < middle_x) & (y >= middle_y)),
                             ("north-east", (x >= middle_x) & (y >= middle_y))):
            print(f"  {name:10}  worst {drop[inside].max():5.2f}%  mean {drop[inside].mean():5.2f}%")
        if args.map:
            width = int(args.die[0]) + 1
            height = int(args.die[1]) + 1
            grid = np.full(width * height, -np.inf)
            cells = np.floor(y).astype(int).clip(0, height - 1) * width + np.floor(x).astype(int).clip(0, width - 1)
            np.maximum.at(grid, cells, drop)
            grid[np.isinf(grid)] = np.nan
            grid = np.kron(grid.reshape(height, width), np.ones((4, 4)))
            write_png(args.map, grid, args.scale)
            print(f"ir_layers: wrote {args.map} (blue 0%, red {args.scale}% and over)")

    if args.levels:
        print(f"{args.net}: worst drop with the layers from the top down made ideal, and the share of each")
        previous = None
        for level in args.levels:
            layer, log = level.split("=", 1)
            remaining = read_worst(log)
            share = "" if previous is None else f"{previous - remaining:5.2f}"
            print(f"  {layer:22}  {remaining:5.2f}%  {share}")
            previous = remaining


if __name__ == "__main__":
    main()
