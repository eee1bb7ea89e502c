#!/usr/bin/env python3
"""A level's GDS read back with KLayout against its LEF abstract."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from decimal import Decimal
from pathlib import Path

import klayout.db as db

MAP_ENTRY = re.compile(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'")


def layer_map(tech):
    """Layer names of the kit's LEF/DEF reader to (layer, datatype), and the outline layer's name."""
    root = ElementTree.parse(tech).getroot()
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None:
        raise ValueError(f"{tech} has no LEF/DEF reader options")
    entries = MAP_ENTRY.findall(lefdef.findtext("layer-map", ""))
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    suffixes = {kind: lefdef.findtext(f"{kind}-suffix", "") for kind in ("pins", "labels")}
    return layers, lefdef.findtext("cell-outline-layer", ""), suffixes


def read_lef(path, name):
    """SIZE, ORIGIN, FOREIGN and pins of one macro, in the file's own numbers."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    tokens = text.replace(";", " ; ").split()
    macro = None
    pin = None
    layer = None
    skip = None
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens) and tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    while position < len(tokens):
        word = tokens[position]
        if skip:
            position += 1
            if word == "END" and position < len(tokens) and tokens[position] == skip:
                skip = None
                position += 1
            continue
        if word == "MACRO":
            if tokens[position + 1] == name:
                macro = {"size": None, "origin": ("0", "0"), "foreign": None, "pins": {}}
            else:
                skip = tokens[position + 1]
            position += 2
        elif macro is None:
            if word in ("UNITS", "PROPERTYDEFINITIONS"):
                skip = word
                position += 1
            else:
                statement()
        elif word == "PIN":
            pin = {"name": tokens[position + 1], "rects": []}
            macro["pins"][pin["name"]] = pin
            position += 2
        elif word == "OBS":
            skip_to = position + 1
            while tokens[skip_to] != "END":
                skip_to += 1
            position = skip_to + 1
        elif word == "PORT":
            position += 1
        elif word == "END":
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if pin and following == pin["name"]:
                pin = None
                layer = None
                position += 2
            elif following == name:
                return macro
            else:
                position += 1
        else:
            words = statement()
            if pin is not None:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    numbers = words[3:] if words[1] == "MASK" else words[1:]
                    if len(numbers) != 4 or layer is None:
                        raise ValueError(f"{path}: pin {pin['name']}: unreadable RECT {' '.join(words)}")
                    pin["rects"].append((layer, tuple(numbers)))
                elif words[0] in ("POLYGON", "VIA"):
                    raise ValueError(f"{path}: pin {pin['name']}: {words[0]} shapes are not read")
            elif words[0] == "SIZE":
                macro["size"] = (words[1], words[3])
            elif words[0] == "ORIGIN":
                macro["origin"] = (words[1], words[2])
            elif words[0] == "FOREIGN":
                macro["foreign"] = (words[1], *(words[2:4] or ["0", "0"]))
    raise ValueError(f"{path} holds no macro {name}")


def to_dbu(value, dbu, faults):
    units = Decimal(value) / Decimal(repr(dbu))
    if units != units.to_integral_value():
        faults.append(f"{value} um is off the {dbu} um grid")
    return int(units)


def net_name(layout, shape):
    values = dict(layout.properties(shape.prop_id)) if shape.prop_id else {}
    return values.get(1)


def box_text(box):
    return f"{box.left} {box.bottom} {box.right} {box.top}"


def check(args):
    level = args.level
    layers, outline_name, suffixes = layer_map(args.tech)
    macro = read_lef(args.lef, level)
    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu

    def say(item, text):
        print(f"views {level} gds {item}: {text}")

    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(level)
    say("cell", f"top {' '.join(tops)} dbu {dbu} um")
    if top is None:
        say("end", f"no cell {level}")
        return

    # Outline
    faults = []
    width, height = (to_dbu(value, dbu, faults) for value in macro["size"])
    origin_x, origin_y = (to_dbu(value, dbu, faults) for value in macro["origin"])
    lef_box = db.Box(0, 0, width, height)
    foreign = macro["foreign"]
    say("lef", f"size {macro['size'][0]} x {macro['size'][1]} origin {' '.join(macro['origin'])} "
               f"foreign {' '.join(foreign) if foreign else '-'} pins {len(macro['pins'])}")
    if outline_name in layers:
        layer, datatype = layers[outline_name]
        outlines = [shape.bbox() for shape in top.shapes(layout.layer(layer, datatype)).each()
                    if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())]
        box = outlines[0] if len(outlines) == 1 else None
        say("outline", f"{outline_name} {layer}/{datatype} shapes {len(outlines)} box "
                       f"{box_text(box) if box else '-'} lef {box_text(lef_box)}")
    else:
        say("outline", f"bbox - shapes 1 box {box_text(top.bbox())} lef {box_text(lef_box)}")
    say("bbox", box_text(top.bbox()))
    if not lef_box.contains(top.bbox().p1) or not lef_box.contains(top.bbox().p2):
        reach = max(top.bbox().width(), top.bbox().height())
        margins = [db.Box(lef_box.left - reach, lef_box.bottom - reach, lef_box.left, lef_box.top + reach),
                   db.Box(lef_box.right, lef_box.bottom - reach, lef_box.right + reach, lef_box.top + reach),
                   db.Box(lef_box.left, lef_box.bottom - reach, lef_box.right, lef_box.bottom),
                   db.Box(lef_box.left, lef_box.top, lef_box.right, lef_box.top + reach)]
        for index in layout.layer_indexes():
            count = 0
            for margin in margins:
                shapes = top.begin_shapes_rec_overlapping(index, margin)
                while not shapes.at_end():
                    count += 1
                    shapes.next()
            if count:
                info = layout.get_info(index)
                say("beyond", f"{info.layer}/{info.datatype} {count} shapes")
    for fault in faults:
        say("grid", fault)

    # Pins at the LEF's rectangles
    shift = db.Vector(origin_x, origin_y)
    found = {"exact": 0, "covered": 0, "missing": 0}
    labelled = 0
    names = set(macro["pins"])
    metals = sorted(name for name in layers
                    if name + suffixes["pins"] in layers and name + suffixes["labels"] in layers)
    unmapped = {layer for pin in macro["pins"].values() for layer, _ in pin["rects"]} - set(metals)
    if unmapped:
        raise ValueError(f"{args.tech}: no pin and label layers for {' '.join(sorted(unmapped))}")
    regions = {}
    pin_shapes = {}
    labels = {}
    for metal in metals:
        pin_layer = layout.layer(*layers[metal + suffixes["pins"]])
        pin_shapes[metal] = [(shape.bbox(), net_name(layout, shape)) for shape in top.shapes(pin_layer).each()
                             if not shape.is_text()]
        drawn = layout.layer(*layers[metal])
        label_layer = layout.layer(*layers[metal + suffixes["labels"]])
        regions[metal] = (db.Region(top.shapes(pin_layer)) + db.Region(top.shapes(drawn))).merged()
        labels[metal] = [(shape.text_string, shape.text_pos) for index in (label_layer, pin_layer)
                         for shape in top.shapes(index).each() if shape.is_text()]
    exact_boxes = {metal: {box for box, _ in shapes} for metal, shapes in pin_shapes.items()}

    lef_rects = {metal: [] for metal in metals}
    for name, pin in sorted(macro["pins"].items()):
        boxes = []
        for lef_layer, numbers in pin["rects"]:
            grid = []
            left, bottom, right, upper = (to_dbu(value, dbu, grid) for value in numbers)
            box = db.Box(left, bottom, right, upper).moved(shift)
            boxes.append((lef_layer, box))
            lef_rects[lef_layer].append(box)
            for fault in grid:
                say("grid", f"{name} {fault}")
            if box in exact_boxes[lef_layer]:
                found["exact"] += 1
            elif (db.Region(box) - regions[lef_layer]).is_empty():
                found["covered"] += 1
            else:
                found["missing"] += 1
                say("missing", f"{name} {lef_layer} {box_text(box)}")
        if any(text == name and box.contains(point) for lef_layer, box in boxes
               for text, point in labels[lef_layer]):
            labelled += 1
        else:
            say("unlabelled", name)

    # Pin shapes that no LEF rectangle of their layer holds, by the net that
    # the DEF reader gave them
    extra_shapes = {}
    for metal, shapes in pin_shapes.items():
        exact_rects = set(lef_rects[metal])
        for box, name in shapes:
            if box not in exact_rects and not any(rect.contains(box.p1) and rect.contains(box.p2)
                                                  for rect in lef_rects[metal]):
                key = (metal, name or "-")
                extra_shapes[key] = extra_shapes.get(key, 0) + 1
    for (metal, net), count in sorted(extra_shapes.items()):
        say("extra pin shapes", f"{metal} {net} {count}")

    extra = sorted({text for texts in labels.values() for text, _ in texts} - names)
    for text in extra:
        say("extra label", text)
    rects = sum(len(pin["rects"]) for pin in macro["pins"].values())
    say("pins", f"lef {len(names)} rects {rects} exact {found['exact']} covered {found['covered']} "
                f"missing {found['missing']} extra shapes {sum(extra_shapes.values())}")
    say("labels", f"labelled {labelled} unlabelled {len(names) - labelled} extra {len(extra)}")
    say("end", "read back")


def shrink(args):
    """A copy of the GDS whose outline is smaller by the given amount at its upper right."""
    layers, outline_name, _ = layer_map(args.tech)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.level)
    shapes = top.shapes(layout.layer(*layers[outline_name]))
    outlines = [shape for shape in shapes.each() if shape.is_box()]
    if len(outlines) != 1:
        raise ValueError(f"{args.gds}: {len(outlines)} outline boxes")
    box = outlines[0].box
    cut = round(args.by / layout.dbu)
    shapes.replace(outlines[0], db.Box(box.left, box.bottom, box.right - cut, box.top - cut))
    layout.write(args.out)
    print(f"read_views: wrote {args.out} with the outline {args.by} um smaller at the upper right")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds", help="read the GDS back against the LEF")
    gds.add_argument("--level", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)
    gds.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
    cut = commands.add_parser("shrink", help="write a copy with a smaller outline, for the check's test")
    cut.add_argument("--level", required=True)
    cut.add_argument("--gds", required=True)
    cut.add_argument("--tech", required=True)
    cut.add_argument("--by", type=float, default=0.054, help="um off the right and top edges")
    cut.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in [args.gds, args.tech] + ([args.lef] if args.command == "gds" else []):
        if not Path(path).is_file():
            print(f"views {args.level} gds end: {path} is missing")
            return 1
    if args.command == "gds":
        check(args)
    else:
        shrink(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
