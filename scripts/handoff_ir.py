#!/usr/bin/env python3
"""Static drop of each supply rail at 1.25 times peak-load power, against 2% of the supply.

Usage: handoff_ir.py IR_DIR

IR_DIR is the sign-off's ir folder, with NET.voltage.csv and NET.log for each supply net.
"""

import csv
import re
import sys
from pathlib import Path

LOAD_SCALE = 1.25
LIMIT_SHARE = 0.02
NETS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
WORST_POINTS = 5
# Worst points are listed one per tile, so that one hot spot does not fill the list.
TILE = 100.0


class CheckError(Exception):
    pass


def supply_of(log_path):
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", Path(log_path).read_text(), re.M)
    if not match:
        raise CheckError(f"{log_path} gives no supply voltage")
    return float(match.group(1))


def read_drops(csv_path, level):
    """Every pin's distance from its rail's level in volts, largest first."""
    drops = []
    with open(csv_path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise CheckError(f"unexpected header in {csv_path}")
        for row in reader:
            if len(row) != 6:
                raise CheckError(f"unparsed line in {csv_path}: {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise CheckError(f"unparsed line in {csv_path}: {row}") from None
            drops.append((abs(level - volts), row[0], row[1], row[2], x, y))
    if not drops:
        raise CheckError(f"{csv_path} has no pins")
    drops.sort(reverse=True)
    return drops


def main(argv):
    if len(argv) != 2:
        print(__doc__)
        return 2
    ir_dir = Path(argv[1])
    failed = False
    try:
        # The ground net's log gives 0 V, so the supply is the largest level of the nets.
        levels = {net: supply_of(ir_dir / f"{net}.log") for net in NETS}
        supply = max(levels.values())
        if supply <= 0.0:
            raise CheckError("no net has a supply voltage above 0 V")
        limit = LIMIT_SHARE * supply
        for net in NETS:
            drops = read_drops(ir_dir / f"{net}.voltage.csv", levels[net])
            worst = drops[0][0] * LOAD_SCALE
            average = sum(entry[0] for entry in drops) / len(drops) * LOAD_SCALE
            print(f"IR {net}: {len(drops)} pins, worst {1000 * drops[0][0]:.2f} mV at the workload's power, "
                  f"{1000 * worst:.2f} mV ({100 * worst / supply:.2f}% of {supply:.2f} V) at {LOAD_SCALE} times, "
                  f"average {1000 * average:.2f} mV, limit {1000 * limit:.2f} mV ({100 * LIMIT_SHARE:.0f}%)")
            tiles = set()
            for drop, instance, terminal, layer, x, y in drops:
                tile = (int(x // TILE), int(y // TILE))
                if tile in tiles:
                    continue
                tiles.add(tile)
                if len(tiles) > WORST_POINTS:
                    break
                print(f"IR {net}:   {1000 * drop * LOAD_SCALE:6.2f} mV at {instance}/{terminal} on {layer} "
                      f"({x:.2f}, {y:.2f})")
            failed |= worst > limit
    except (CheckError, OSError) as error:
        print(f"IR FAIL: {error}")
        return 1
    print("IR FAIL" if failed else "IR PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
