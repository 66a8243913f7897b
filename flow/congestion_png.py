#!/usr/bin/env python3
"""Render one iteration of router2's congestion heatmap (--router2-heatmap) as a small PNG."""

import argparse
import csv
import sys

from placement_png import SCALE, write_png


def fail(message):
    sys.stderr.write(f"congestion_png: {message}\n")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="heat_congestion_by_coordinate_<iteration>.csv, one row per X")
    parser.add_argument("png")
    parser.add_argument("--full", type=int, default=12, help="overused wires of a tile drawn in full red")
    parser.add_argument("--region", help="X0,Y0 of a corner region whose share is printed, to the far corner")
    args = parser.parse_args()

    # Rows are X, columns Y, each a count of overused wires in that tile
    try:
        with open(args.csv, newline="", encoding="utf-8") as handle:
            grid = [[int(cell) for cell in row if cell.strip() != ""] for row in csv.reader(handle)]
    except (OSError, ValueError) as error:
        fail(f"{args.csv}: not understood ({error})")
    if not grid or any(len(row) != len(grid[0]) for row in grid):
        fail(f"{args.csv}: rows of unequal length or no rows")

    width, height = len(grid), len(grid[0])
    pixels = []
    for y in range(height):
        for _ in range(SCALE):
            for x in range(width):
                level = min(grid[x][y], args.full) / args.full
                colour = (255, int(255 * (1 - level)), int(255 * (1 - level))) if grid[x][y] else (235, 235, 235)
                pixels.extend([colour] * SCALE)
    write_png(args.png, width * SCALE, height * SCALE, pixels)

    total = sum(map(sum, grid))
    print(f"overused wires {total} in {sum(1 for row in grid for cell in row if cell)} tiles")
    if args.region:
        x0, y0 = (int(value) for value in args.region.split(","))
        share = sum(grid[x][y] for x in range(x0, width) for y in range(y0, height))
        print(f"from X {x0}, Y {y0} to the far corner: {share} ({100 * share / max(total, 1):.1f} %)")


if __name__ == "__main__":
    main()
