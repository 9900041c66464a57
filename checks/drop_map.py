#!/usr/bin/env python3
"""Coarse map of a sign-off static drop run, as an RST table.

Reads the per-terminal voltages that sign-off's ir check leaves in
OUT/ir/NET.voltage.csv and prints the worst drop of each tile, in percent of
the supply, with the die's north at the top.

    python3 checks/drop_map.py build/signoff/sre_front-1ghz VSS --tiles 3x8
"""

import argparse
import csv
import os
import sys

SUPPLY_V = 0.7


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("net")
    parser.add_argument("--tiles", default="4x4", help="columns x rows")
    arguments = parser.parse_args()
    columns, rows = (int(value) for value in arguments.tiles.split("x"))
    path = os.path.join(arguments.run, "ir", f"{arguments.net}.voltage.csv")
    try:
        with open(path) as handle:
            points = [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                      for row in csv.DictReader(handle)]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"drop map: cannot read {path}: {error}")
    if not points:
        sys.exit(f"drop map: {path} has no points")

    ground = arguments.net.upper().startswith("VSS")
    width = max(x for x, _, _ in points) or 1.0
    height = max(y for _, y, _ in points) or 1.0
    worst = [[0.0] * columns for _ in range(rows)]
    for x, y, volts in points:
        drop = volts if ground else SUPPLY_V - volts
        column = min(int(x / width * columns), columns - 1)
        row = min(int(y / height * rows), rows - 1)
        worst[row][column] = max(worst[row][column], drop / SUPPLY_V * 100.0)

    tile_width = width / columns
    print(f"Worst {arguments.net} drop in % of {SUPPLY_V} V, tiles of {tile_width:.1f} by "
          f"{height / rows:.1f} um, north at the top ({path}):")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - y (um)")
    for column in range(columns):
        print(f"     - x {column * tile_width:.0f}")
    for row in reversed(range(rows)):
        print(f"   * - {row * height / rows:.0f}")
        for column in range(columns):
            print(f"     - {worst[row][column]:.3f}")


if __name__ == "__main__":
    main()
