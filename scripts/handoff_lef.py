#!/usr/bin/env python3
"""LEF abstract against the GDS: outline, and every pin's shapes, layers and labels; and every cell that the GDS
places has a layout of its own.

Usage: handoff_lef.py LEF GDS LAYER_MAP
"""

import re
import sys
from collections import defaultdict

import klayout.db as kdb


class CheckError(Exception):
    pass


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path} has no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path} has no SIZE")
    pins = defaultdict(list)
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise CheckError(f"unparsed line in pin {pin} of {path}: {line.strip()}")
                pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
        if not pins[pin]:
            raise CheckError(f"pin {pin} of {path} has no shape")
    return name, (float(size.group(1)), float(size.group(2))), pins


def read_map(path):
    """GDS layer and datatype of the outline, and of each metal's pin shapes and labels."""
    pin_layers, label_layers, outline = {}, {}, None
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purpose, layer, datatype = words
        number = (int(layer), int(datatype))
        if name == "DIEAREA":
            outline = number
        elif name == "NAME" and purpose.endswith("/PIN"):
            label_layers[purpose[:-4]] = number
        elif purpose == "PIN,LEFPIN":
            pin_layers[name] = number
    if outline is None or not pin_layers or not label_layers:
        raise CheckError(f"{path} gives no outline, pin or label layers")
    return outline, pin_layers, label_layers


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    lef_path, gds_path, map_path = argv[1:]
    failed = []
    try:
        name, (width, height), pins = read_lef(lef_path)
        outline, pin_layers, label_layers = read_map(map_path)
        layout = kdb.Layout()
        layout.read(gds_path)
        dbu = layout.dbu
        tops = [cell for cell in layout.top_cells()]
        if [cell.name for cell in tops] != [name]:
            raise CheckError(f"the GDS's top cells are {[cell.name for cell in tops]}, the LEF's macro is {name}")
        top = tops[0]

        def shapes(number):
            index = layout.find_layer(*number)
            return [] if index is None else list(top.shapes(index).each())

        # Outline
        boxes = [shape.bbox() for shape in shapes(outline)]
        if len(boxes) != 1:
            raise CheckError(f"the GDS has {len(boxes)} outline shapes on {outline}")
        box = boxes[0]
        gds_size = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
        print(f"LEF: size {width} by {height} um, GDS outline {gds_size[2] - gds_size[0]:.3f} by "
              f"{gds_size[3] - gds_size[1]:.3f} um at ({gds_size[0]:.3f}, {gds_size[1]:.3f})")
        if any(abs(a - b) > dbu for a, b in zip(gds_size, (0.0, 0.0, width, height))):
            failed.append("the outline differs")

        # Pins: each LEF shape is a pin shape of the GDS on the same layer, with the pin's label on it
        gds_pins = defaultdict(set)
        labels = defaultdict(list)
        for layer, number in pin_layers.items():
            for shape in shapes(number):
                gds_pins[layer].add(tuple(round(value * dbu, 3) for value in
                                          (shape.bbox().left, shape.bbox().bottom, shape.bbox().right,
                                           shape.bbox().top)))
        for layer, number in label_layers.items():
            for shape in shapes(number):
                if shape.is_text():
                    labels[(layer, shape.text.string)].append((shape.text.x * dbu, shape.text.y * dbu))
        shape_count, by_layer = 0, defaultdict(int)
        for pin, rects in sorted(pins.items()):
            for layer, rect in rects:
                shape_count += 1
                by_layer[layer] += 1
                if tuple(round(value, 3) for value in rect) not in gds_pins[layer]:
                    failed.append(f"{pin}: no GDS pin shape on {layer} at {rect}")
                    continue
                if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for x, y in labels[(layer, pin)]):
                    failed.append(f"{pin}: no label {pin} on {layer} inside {rect}")
        label_names = {text for (_, text) in labels}
        extra = sorted(label_names - set(pins))
        if extra:
            failed.append(f"GDS pin labels without a LEF pin: {', '.join(extra[:5])}")
        gds_count = sum(len(found) for found in gds_pins.values())
        print(f"LEF: {len(pins)} pins with {shape_count} shapes "
              f"({', '.join(f'{layer} {count}' for layer, count in sorted(by_layer.items()))}), "
              f"GDS {gds_count} pin shapes and {len(label_names)} pin names")
        if gds_count != shape_count:
            failed.append(f"the GDS has {gds_count} pin shapes and the LEF {shape_count}")

        # Layouts of the placed cells, the SRAMs among them
        empty = []
        placed = set()
        for instance in top.each_inst():
            placed.add(instance.cell_index)
        for index in placed:
            cell = layout.cell(index)
            if cell.bbox().empty():
                empty.append(cell.name)
        macros = sorted(layout.cell(index).name for index in placed if layout.cell(index).name.startswith("RM_"))
        print(f"GDS: {len(placed)} placed cells, macros {', '.join(macros)}, {len(empty)} without layout")
        if empty:
            failed.append(f"cells without layout: {', '.join(sorted(empty)[:5])}")
    except (CheckError, OSError, RuntimeError) as error:
        print(f"LEF FAIL: {error}")
        return 1
    for message in failed[:10]:
        print(f"LEF: {message}")
    print("LEF FAIL" if failed else "LEF PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
