#!/usr/bin/env python3
"""Tabulate where each unit of a placed nextpnr-ecp5 netlist lies, and what each block RAM row holds."""

import argparse
import collections
import json
import statistics
import sys

from placement_png import tile_of, unit_of


def fail(message):
    sys.stderr.write(f"floorplan: {message}\n")
    sys.exit(1)


def spread(values):
    ordered = sorted(values)
    low = ordered[len(ordered) // 10]
    high = ordered[(len(ordered) * 9) // 10]
    return low, high


def table(rows, header):
    widths = [max(len(str(row[n])) for row in rows + [header]) for n in range(len(header))]
    line = "  ".join("=" * w for w in widths)
    out = [line, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), line]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    out.append(line)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by nextpnr --write")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--strip", default="u_core", help="leading instance left out of unit names")
    parser.add_argument("--run", default="", help="name of the run, printed above the tables")
    args = parser.parse_args()

    try:
        design = json.load(open(args.netlist, encoding="utf-8"))
        modules = design["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
    if len(tops) != 1:
        fail(f"{args.netlist} holds {len(tops)} top modules")

    # CELLS BY UNIT
    positions = collections.defaultdict(list)
    kinds = collections.defaultdict(collections.Counter)
    ebr_rows = collections.defaultdict(collections.Counter)
    unplaced = 0
    for name, cell in tops[0].get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            unplaced += 1
            continue
        try:
            x, y = tile_of(bel)
        except ValueError:
            fail(f"cell {name} has a bel name not understood: {bel}")
        unit = unit_of(name, args.depth, args.strip)
        kind = cell["type"]
        positions[unit].append((x, y))
        kinds[unit][kind] += 1
        if kind == "DP16KD":
            ebr_rows[y][unit] += 1
    if not positions:
        fail(f"no placed cell in {args.netlist}")
    if unplaced:
        fail(f"{unplaced} cells without NEXTPNR_BEL, the netlist is not placed")

    # UNIT TABLE
    rows = []
    for unit in sorted(positions, key=lambda u: -len(positions[u])):
        xs = [p[0] for p in positions[unit]]
        ys = [p[1] for p in positions[unit]]
        x_low, x_high = spread(xs)
        y_low, y_high = spread(ys)
        rows.append((unit, kinds[unit]["TRELLIS_COMB"], kinds[unit]["TRELLIS_FF"], kinds[unit]["DP16KD"],
                     f"{statistics.mean(xs):.0f}, {statistics.mean(ys):.0f}",
                     f"{x_low} to {x_high}", f"{y_low} to {y_high}"))
    if args.run:
        print(f"Run: {args.run}\n")
    print(table(rows, ("Unit", "LUT4 sites", "FF", "EBR", "Centre (X, Y)", "X, 80 %", "Y, 80 %")))

    # BLOCK RAM ROWS
    print()
    rows = []
    for y in sorted(ebr_rows):
        total = sum(ebr_rows[y].values())
        held = ", ".join(f"{unit} {count}" for unit, count in ebr_rows[y].most_common())
        rows.append((y, total, held))
    if not rows:
        fail("no placed DP16KD")
    print(table(rows, ("EBR row (Y)", "Blocks", "Units")))


if __name__ == "__main__":
    main()
