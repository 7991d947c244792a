# The hand-off LEF against the GDS: die size, pin names, and each pin's shapes
# usage: $PYTHON_EXE scripts/check_handoff_layout.py LEF GDS

import re
import sys

import klayout.db as db

# sky130 layer numbers; pins are drawn on datatype 16 and named by labels on datatype 5
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
BOUNDARY = (235, 4)
# Coordinates are compared in nm
DBU = 0.001


def fail(message):
    print(f"FAIL handoff/layout: {message}")
    sys.exit(1)


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE" and pin is None:
                size = (round(float(words[1]) / DBU), round(float(words[3]) / DBU))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = set()
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif keyword == "LAYER" and pin is not None:
                layer = words[1]
            elif keyword == "RECT" and pin is not None and not in_obstruction:
                box = tuple(round(float(value) / DBU) for value in words[1:5])
                pins[pin].add((layer, box))
    if size is None:
        fail(f"no SIZE in {path}")
    return size, pins


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    scale = layout.dbu / DBU
    boundary = layout.find_layer(*BOUNDARY)
    box = top.bbox_per_layer(boundary) if boundary is not None else top.bbox()
    if box.empty():
        box = top.bbox()
    size = (round(box.width() * scale), round(box.height() * scale))
    origin = (box.left, box.bottom)

    pins = {}
    for name, number in METAL_LAYERS.items():
        shape_layer = layout.find_layer(number, PIN_DATATYPE)
        label_layer = layout.find_layer(number, LABEL_DATATYPE)
        if shape_layer is None or label_layer is None:
            continue
        boxes = [shape.box for shape in top.shapes(shape_layer).each() if shape.is_box()]
        for label in top.shapes(label_layer).each():
            if not label.is_text():
                continue
            point = label.text.trans.disp
            inside = [found for found in boxes if found.contains(point)]
            if not inside:
                fail(f"label {label.text.string} on {name} lies on no pin shape in {path}")
            for found in inside:
                rectangle = tuple(round(value * scale) for value in
                                  (found.left - origin[0], found.bottom - origin[1],
                                   found.right - origin[0], found.top - origin[1]))
                pins.setdefault(label.text.string, set()).add((name, rectangle))
    return top.name, size, pins


def main():
    if len(sys.argv) != 3:
        fail("usage: check_handoff_layout.py LEF GDS")
    lef_path, gds_path = sys.argv[1:]
    lef_size, lef_pins = read_lef(lef_path)
    top_name, gds_size, gds_pins = read_gds(gds_path)

    faults = []
    if lef_size != gds_size:
        faults.append("die size %.3f x %.3f um in the LEF, %.3f x %.3f um in the GDS"
                      % (lef_size[0] * DBU, lef_size[1] * DBU, gds_size[0] * DBU, gds_size[1] * DBU))
    only_lef = sorted(set(lef_pins) - set(gds_pins))
    only_gds = sorted(set(gds_pins) - set(lef_pins))
    if only_lef:
        faults.append(f"pins only in the LEF ({len(only_lef)}): {' '.join(only_lef[:8])}")
    if only_gds:
        faults.append(f"pins only in the GDS ({len(only_gds)}): {' '.join(only_gds[:8])}")
    moved = sorted(name for name in set(lef_pins) & set(gds_pins) if lef_pins[name] != gds_pins[name])
    if moved:
        faults.append(f"pins with other shapes or layers in the GDS ({len(moved)}): {' '.join(moved[:8])}")

    shapes = sum(len(shapes) for shapes in lef_pins.values())
    summary = (f"{top_name} die {lef_size[0] * DBU:.3f} x {lef_size[1] * DBU:.3f} um, "
               f"{len(lef_pins)} pins with {shapes} shapes in {lef_path}")
    if faults:
        fail(f"{summary}; {'; '.join(faults)}")
    print(f"PASS handoff/layout: {summary}, the same in {gds_path}")


main()
