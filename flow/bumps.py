#!/usr/bin/env python3
# Bump array and feed points
#
# Prints the assumed flip-chip bump array over the block and, for each rail, the feed points on its M9 straps as
# power.sources lines for signoff/*.toml. Bumps stand in rows 50 um apart that hold both rails, VDD and VSS
# alternating every 27 um, and each row starts with the other rail than the row below, so each rail has a bump every
# 54 um along a row and every 100 um in a column, and both rails reach every edge alike. A bump feeds every strap of
# its rail that its 16 um pad covers, at three points along the strap.

import argparse

DIE = (224.856, 162.0)
ROWS_Y = (31.0, 81.0, 131.0)
COLUMN_PITCH = 27.0
COLUMNS = 8
PAD = 16.0
POINTS = (-6.0, 0.0, 6.0)


def strap_centres(first, pitch, width):
    centre = first
    while centre - width / 2 < DIE[0]:
        yield centre
        centre += pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd-first", type=float, required=True, help="centre of the first VDD strap on M9 (um)")
    parser.add_argument("--vss-first", type=float, required=True, help="centre of the first VSS strap on M9 (um)")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of each rail's M9 straps (um)")
    parser.add_argument("--width", type=float, required=True, help="width of the M9 straps (um)")
    args = parser.parse_args()

    first_x = (DIE[0] - (COLUMNS - 1) * COLUMN_PITCH) / 2
    bumps = {"VDD": [], "VSS": []}
    for row, y in enumerate(ROWS_Y):
        for column in range(COLUMNS):
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps[rail].append((round(first_x + column * COLUMN_PITCH, 3), y))

    straps = {"VDD": list(strap_centres(args.vdd_first, args.pitch, args.width)),
              "VSS": list(strap_centres(args.vss_first, args.pitch, args.width))}
    for rail in ("VDD", "VSS"):
        print(f"# {rail} bumps: " + ", ".join(f"({x:g}, {y:g})" for x, y in bumps[rail]))
    for rail in ("VDD", "VSS"):
        points = []
        for x, y in bumps[rail]:
            covered = [centre for centre in straps[rail] if abs(centre - x) + args.width / 2 <= PAD / 2]
            if not covered:
                raise SystemExit(f"bumps: the {rail} bump at ({x}, {y}) covers no strap of its rail")
            for centre in covered:
                points += [f'["M9", {centre:.2f}, {y + offset:.2f}]' for offset in POINTS]
        print(f"sources.{rail} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
