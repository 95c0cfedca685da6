# ==============================================================================
# handoff_pins.py : abstract's pins against the layout's labels
# ==============================================================================

import argparse
import collections
import sys

import klayout.db as db


def read_layer_map(path):
    """Returns, for each metal layer, the GDS layer and datatype of its pin
    shapes and of its labels, and those of the die area."""
    shapes = {}
    labels = {}
    outline = None
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purpose, layer, datatype = words
        if name == "NAME" and purpose.endswith("/PIN"):
            labels[purpose[:-4]] = (int(layer), int(datatype))
        elif purpose == "PIN,LEFPIN":
            shapes[name] = (int(layer), int(datatype))
        elif name == "DIEAREA":
            outline = (int(layer), int(datatype))
    if not shapes or not labels or outline is None:
        sys.exit("handoff_pins: %s gives no pin, label or die area layers" % path)
    return shapes, labels, outline


def read_lef(path, macro):
    """Returns the macro's size and, for each pin, its rectangles by layer."""
    size = None
    pins = collections.defaultdict(lambda: collections.defaultdict(list))
    inside = False
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin][layer].append(tuple(float(value) for value in words[1:5]))
        elif pin and words[0] == "POLYGON":
            sys.exit("handoff_pins: %s has a polygon pin shape, which this check cannot read" % pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    return size, pins


def contains(rectangle, point, tolerance):
    x0, y0, x1, y1 = rectangle
    x, y = point
    return x0 - tolerance <= x <= x1 + tolerance and y0 - tolerance <= y <= y1 + tolerance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="CELL=COUNT",
                        help="placements of a cell that the layout must hold, over all levels")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    shape_layers, label_layers, outline_layer = read_layer_map(options.layer_map)
    size, pins = read_lef(options.lef, options.top)
    faults = []
    if size is None:
        faults.append("the LEF has no macro %s" % options.top)

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        sys.exit("handoff_pins: %s has no cell %s" % (options.gds, options.top))
    unit = layout.dbu
    tolerance = unit / 2

    # Labels and pin shapes of the top cell alone, in microns
    labels = collections.defaultdict(list)
    shapes = collections.defaultdict(list)
    for metal, (layer, datatype) in label_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels[text.string].append((metal, (text.x * unit, text.y * unit)))
    for metal, (layer, datatype) in shape_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            box = shape.bbox()
            shapes[metal].append((box.left * unit, box.bottom * unit, box.right * unit, box.top * unit))

    # Each LEF pin, on each of its layers, needs a label of its name there
    # that lies on one of its LEF rectangles and on a pin shape of the layout.
    matched = 0
    rectangles = 0
    for pin, layers in sorted(pins.items()):
        good = True
        for metal, boxes in layers.items():
            rectangles += len(boxes)
            found = [point for label_metal, point in labels.get(pin, []) if label_metal == metal]
            if not found:
                faults.append("%s: no label on %s" % (pin, metal))
                good = False
            for point in found:
                if not any(contains(box, point, tolerance) for box in boxes):
                    faults.append("%s: label at (%.3f, %.3f) on %s lies off the LEF pin" % ((pin,) + point + (metal,)))
                    good = False
                elif not any(contains(box, point, tolerance) for box in shapes[metal]):
                    faults.append("%s: label at (%.3f, %.3f) on %s lies off the layout's pin shapes"
                                  % ((pin,) + point + (metal,)))
                    good = False
        matched += good

    # Every label of the top cell names a LEF pin on its layer
    label_count = 0
    for name, found in sorted(labels.items()):
        for metal, point in found:
            label_count += 1
            if metal not in pins.get(name, {}):
                faults.append("label %s on %s at (%.3f, %.3f) has no LEF pin there" % ((name, metal) + point))

    # The layout's outline is the LEF's size
    index = layout.find_layer(*outline_layer)
    outline = None
    if index is not None:
        boxes = [shape.bbox() for shape in top.shapes(index).each()]
        if len(boxes) == 1:
            box = boxes[0]
            outline = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
    if size is not None:
        if outline is None:
            faults.append("the layout has no single outline shape on %d/%d" % outline_layer)
        elif abs(outline[0]) > tolerance or abs(outline[1]) > tolerance or \
                abs(outline[2] - size[0]) > tolerance or abs(outline[3] - size[1]) > tolerance:
            faults.append("the layout's outline (%.3f, %.3f) to (%.3f, %.3f) is not the LEF's size %.3f by %.3f"
                          % (outline + size))

    # Placements of the hardened blocks and memories
    placements = collections.Counter()
    for placement in top.begin_instances_rec():
        placements[placement.inst_cell().name] += 1
    for expectation in options.expect:
        name, count = expectation.split("=")
        if placements[name] != int(count):
            faults.append("%d placements of %s, where %s are expected" % (placements[name], name, count))

    lines = [
        "lef      %s" % options.lef,
        "gds      %s" % options.gds,
        "pins     %d in the LEF (%d rectangles), %d matched" % (len(pins), rectangles, matched),
        "labels   %d in the top cell" % label_count,
        "outline  %s" % ("%.3f x %.3f um" % (outline[2] - outline[0], outline[3] - outline[1]) if outline else "none"),
    ]
    for expectation in options.expect:
        name = expectation.split("=")[0]
        lines.append("cells    %s placed %d times" % (name, placements[name]))
    verdict = "%s %s: %s" % ("PASS" if not faults else "FAIL", options.top,
                             "every pin labelled on its shape" if not faults else "%d faults" % len(faults))
    faults = ["fault    %s" % fault for fault in faults]
    with open(options.report, "w") as report:
        report.write("\n".join(lines + faults + [verdict]) + "\n")

    # The first faults go to the log, and all of them to the report
    print("\n".join(lines + faults[:20] + [verdict]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
