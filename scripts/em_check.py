#!/usr/bin/env python3
"""Supply current density on every strap, rail and via, against 70% of the technology LEF's DC limit at 1.25
times the load, with the worst strap and via of each layer and the current of each supply tap.

Usage: em_check.py IR_DIR SHAPES TECH_LEF

IR_DIR holds NET.current.csv and NET.log for each supply net (the sign-off's ir folder), and SHAPES is the list
of supply wires, vias, SRAM supply pins and block supply pins that scripts/em_shapes.tcl writes from the same
database.
"""

import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

LOAD_SCALE = 1.25
LIMIT_SHARE = 0.70
NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 50.0
VIA_MARGIN = 1.0
# The tap currents must add up to the net's current (total power over supply voltage) within this share.
TAP_BALANCE = 0.01


class CheckError(Exception):
    pass


def read_limits(lef_path):
    """DCCURRENTDENSITY AVERAGE of each layer (mA per um of width, or mA per cut), and the layer order."""
    text = Path(lef_path).read_text()
    limits, order, types = {}, [], {}
    for name, body in re.findall(r"\nLAYER (\S+)(.*?)\nEND \1", text, re.S):
        kind = re.search(r"\n\s*TYPE\s+(\S+)\s*;", body)
        if not kind:
            continue
        types[name] = kind.group(1)
        order.append(name)
        value = re.search(r"\n\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body)
        if value:
            limits[name] = float(value.group(1))
    if not limits:
        raise CheckError(f"{lef_path} has no DCCURRENTDENSITY")
    return limits, order, types


def read_shapes(path, order):
    """Shapes by net and layer in buckets, the via arrays and the supply taps. A via array's box also stands for
    its metal on the layers below and above its cut layer, where the solver puts the nodes of a via stack."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("units "):
        raise CheckError(f"{path} has no units line")
    units = float(lines[0].split()[1])
    shapes = defaultdict(lambda: defaultdict(list))
    vias = []
    taps = defaultdict(list)
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 8:
            raise CheckError(f"unparsed line in {path}: {line}")
        net, kind, layer = fields[:3]
        x0, y0, x1, y1 = (int(value) / units for value in fields[3:7])
        cuts = int(fields[7])
        if kind == "tap":
            # A tap is metal of its net as well: the solver puts nodes along it from the strap to the die edge.
            taps[net].append((layer, x0, y0, x1, y1))
        if kind == "via":
            if cuts == 0 or layer == "none":
                raise CheckError(f"a via of {net} at ({x0}, {y0}) has no cut")
            entry = (x0, y0, x1, y1, len(vias))
            vias.append((net, layer, cuts, (x0 + x1) / 2, (y0 + y1) / 2))
        elif kind in ("wire", "pin", "tap"):
            entry = (x0, y0, x1, y1, None)
        else:
            raise CheckError(f"unknown shape kind in {path}: {line}")
        layers = [(layer, entry)]
        if kind == "via":
            position = order.index(layer)
            layers += [(order[position - 1], entry[:4] + (None,)), (order[position + 1], entry[:4] + (None,))]
        for on, shape in layers:
            for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
                for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                    shapes[(net, on)][(bx, by)].append(shape)
    return shapes, vias, taps


def shapes_at(shapes, net, layer, x, y, margin=0.0):
    bucket = shapes.get((net, layer), {}).get((int(x // BUCKET), int(y // BUCKET)), [])
    return [shape for shape in bucket
            if shape[0] - margin <= x <= shape[2] + margin and shape[1] - margin <= y <= shape[3] + margin]


def arrays_between(shapes, net, cut_layer, x0, y0, x1, y1):
    """The via array of a cut layer that the box spanned by a segment's two nodes meets, if it is the only one."""
    left, right, bottom, top = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
    met = {}
    for bx in range(int(left // BUCKET), int(right // BUCKET) + 1):
        for by in range(int(bottom // BUCKET), int(top // BUCKET) + 1):
            for shape in shapes.get((net, cut_layer), {}).get((bx, by), []):
                if (shape[4] is not None and shape[0] - VIA_MARGIN <= right and left <= shape[2] + VIA_MARGIN
                        and shape[1] - VIA_MARGIN <= top and bottom <= shape[3] + VIA_MARGIN):
                    met[shape[4]] = shape
    return list(met.values()) if len(met) == 1 else []


def read_net_current(log_path):
    """Total power over supply voltage from the solver's report, in mA, and the supply voltage."""
    text = Path(log_path).read_text()
    power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    volts = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    if not power or not volts:
        raise CheckError(f"{log_path} has no total power or supply voltage")
    return float(power.group(1)), float(volts.group(1))


def check_net(net, csv_path, shapes, vias, taps, limits, order, types):
    """The worst share of the allowed current on each layer's segments and via arrays, and each tap's current."""
    routing = [name for name in order if types[name] == "ROUTING"]

    def cut_between(lower, upper):
        if routing.index(lower) > routing.index(upper):
            lower, upper = upper, lower
        between = order[order.index(lower) + 1:order.index(upper)]
        cuts = [name for name in between if types[name] == "CUT"]
        if len(cuts) != 1:
            raise CheckError(f"no single cut layer between {lower} and {upper}")
        return cuts[0]

    def tap_of(layer, x, y):
        for index, (tap_layer, tx0, ty0, tx1, ty1) in enumerate(taps):
            if layer == tap_layer and tx0 <= x <= tx1 and ty0 <= y <= ty1:
                return index
        return None

    worst = {}
    segments, unmatched, cell_pins = 0, [], 0
    via_current = defaultdict(float)
    tap_current = [0.0] * len(taps)
    with open(csv_path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise CheckError(f"unexpected header in {csv_path}")
        for row in reader:
            if len(row) != 7:
                raise CheckError(f"unparsed line in {csv_path}: {row}")
            try:
                x0, y0, x1, y1, amperes = (float(row[i]) for i in (1, 2, 4, 5, 6))
            except ValueError:
                raise CheckError(f"unparsed line in {csv_path}: {row}") from None
            layer0, layer1 = row[0], row[3]
            milliamps = abs(amperes) * 1000 * LOAD_SCALE
            segments += 1

            # The solver gives magnitudes only. Every node of a source is at the supply voltage and every other
            # node is below it, so each segment that leaves a tap carries current away from it.
            tap0, tap1 = tap_of(layer0, x0, y0), tap_of(layer1, x1, y1)
            if tap0 != tap1:
                for tap in (tap0, tap1):
                    if tap is not None:
                        tap_current[tap] += milliamps

            if layer0 == layer1:
                # A wire segment: the width is the narrower side of the widest shape that holds both ends.
                width = 0.0
                for sx0, sy0, sx1, sy1, _ in shapes_at(shapes, net, layer0, x0, y0):
                    if sx0 <= x1 <= sx1 and sy0 <= y1 <= sy1:
                        width = max(width, (sy1 - sy0) if y0 == y1 else (sx1 - sx0))
                if width == 0.0:
                    # The solver also models the supply pins inside the standard cells, from a rail node to pin
                    # nodes that lie off the rail. No grid shape holds them, and they are the library's.
                    if layer0 == "Metal1":
                        cell_pins += 1
                    else:
                        unmatched.append(row)
                    continue
                if layer0 not in limits:
                    raise CheckError(f"the technology LEF gives no DC limit for {layer0}")
                allowed = LIMIT_SHARE * limits[layer0] * width
                share = milliamps / allowed
                if share > worst.get(layer0, (0.0,))[0]:
                    worst[layer0] = (share, milliamps, allowed, f"{width:.2f} um", f"({x0:.2f}, {y0:.2f})")
            else:
                # The solver splits a via array into several resistors, so the current of every segment that
                # lands on one array is added up.
                cut_layer = cut_between(layer0, layer1)
                found = [shape for shape in shapes_at(shapes, net, cut_layer, x1, y1) if shape[4] is not None]
                found = found or [shape for shape in shapes_at(shapes, net, cut_layer, x0, y0) if shape[4] is not None]
                # The solver may put a via's node just off the array's edge.
                for x, y in ((x1, y1), (x0, y0)):
                    found = found or [shape for shape in shapes_at(shapes, net, cut_layer, x, y, VIA_MARGIN)
                                      if shape[4] is not None]
                # It may also put the two nodes of a large array apart, each a few microns off the array: the
                # node on the strap below beside the strap above and the other way round (a TopVia2 array of 6 by
                # 12 um had its nodes 2.3 and 3 um off its edges). The array is then the one that the box spanned
                # by the two nodes meets, if there is exactly one.
                if not found:
                    found = arrays_between(shapes, net, cut_layer, x0, y0, x1, y1)
                if not found:
                    unmatched.append(row)
                    continue
                via_current[found[0][4]] += milliamps
    for index, milliamps in via_current.items():
        _, cut_layer, cuts, x, y = vias[index]
        if cut_layer not in limits:
            raise CheckError(f"the technology LEF gives no DC limit for {cut_layer}")
        allowed = LIMIT_SHARE * limits[cut_layer] * cuts
        share = milliamps / allowed
        if share > worst.get(cut_layer, (0.0,))[0]:
            worst[cut_layer] = (share, milliamps, allowed, f"{cuts} cuts", f"({x:.2f}, {y:.2f})")
    if segments == 0:
        raise CheckError(f"{csv_path} has no segments")
    return worst, tap_current, segments, unmatched, cell_pins


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    ir_dir, shapes_path, lef_path = argv[1:]
    failed = False
    try:
        limits, order, types = read_limits(lef_path)
        shapes, vias, taps = read_shapes(shapes_path, order)
        for net in NETS:
            csv_path = Path(ir_dir) / f"{net}.current.csv"
            if not csv_path.is_file():
                raise CheckError(f"no current file {csv_path}")
            if not taps[net]:
                raise CheckError(f"{shapes_path} has no supply pin of {net}")
            watts, _ = read_net_current(Path(ir_dir) / f"{net}.log")
            supply = max(read_net_current(Path(ir_dir) / f"{name}.log")[1] for name in NETS)
            worst, tap_current, segments, unmatched, cell_pins = check_net(
                net, csv_path, shapes, vias, taps[net], limits, order, types)
            for row in unmatched[:5]:
                print(f"EM: no {net} shape in the database holds the segment {','.join(row)}")
            if unmatched:
                print(f"EM: {len(unmatched)} of {segments} segments of {net} have no shape in the database")
                failed = True
            print(f"EM {net}: {cell_pins} segments inside standard cells not judged")

            # Worst strap and via of each layer
            print(f"EM {net}: {'layer':<10} {'mA':>8} {'allowed':>8} {'share':>7}  {'size':<11} location")
            for layer in [name for name in order if name in worst]:
                share, milliamps, allowed, size, where = worst[layer]
                print(f"EM {net}: {layer:<10} {milliamps:8.3f} {allowed:8.3f} {100 * share:6.1f}%  {size:<11} {where}")
            share, layer = max((entry[0], name) for name, entry in worst.items())
            print(f"EM {net}: {segments - cell_pins} segments, worst {100 * share:.1f}% of 70% of the DC limit "
                  f"at {LOAD_SCALE} times load, {worst[layer][1]:.3f} mA on {layer} "
                  f"({worst[layer][3]}) at {worst[layer][4]}")
            failed |= share > 1.0

            # Supply taps, from the database's pins
            for (layer, x0, y0, x1, y1), milliamps in zip(taps[net], tap_current):
                print(f"EM {net}: tap at ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f}) on {layer}, "
                      f"{milliamps:.2f} mA at {LOAD_SCALE} times load")
            expected = LOAD_SCALE * 1000 * watts / supply
            print(f"EM {net}: taps carry {sum(tap_current):.2f} mA of the net's {expected:.2f} mA")
            if abs(sum(tap_current) - expected) > TAP_BALANCE * expected:
                print(f"EM: the {net} pins of the database are not where the solver fed the net")
                failed = True
            if min(tap_current) == 0.0:
                print(f"EM: a {net} pin of the database carries no current")
                failed = True
    except (CheckError, OSError) as error:
        print(f"EM FAIL: {error}")
        return 1
    print("EM FAIL" if failed else "EM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
