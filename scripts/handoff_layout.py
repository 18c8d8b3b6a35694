#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checklib
import defpins
from checklib import CannotRun, need_file

# GDS layer numbers of the platform's metals; pins are datatype 251 and their labels datatype 2
GDS_METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
GDS_LABEL = 2
GDS_DIEAREA = (235, 0)
METAL_ORDER = [f"M{level}" for level in range(1, 10)]


def load(path, lef):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun(f"the klayout module is missing: {error}")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if lef:
        options.lefdef_config.produce_labels = True
        options.lefdef_config.produce_lef_labels = True
        options.lefdef_config.produce_obstructions = True
    layout.read(path, options)
    return db, layout


def lef_view(path):
    # labels, supply layers, obstructions and outline of a LEF abstract
    db, layout = load(path, True)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} holds {len(tops)} macros, not one")
    cell = tops[0]
    labels = {}
    obstructions = set()
    outline = None
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        shapes = cell.shapes(index)
        if name == "OUTLINE":
            outline = cell.bbox(index).to_dtype(layout.dbu)
        elif name.endswith(".OBS") and not shapes.is_empty():
            obstructions.add(name[:-4])
        elif name.endswith(".LABEL"):
            for shape in shapes.each():
                if shape.is_text():
                    text = shape.text.to_dtype(layout.dbu)
                    labels.setdefault(text.string, []).append((name[:-6], text.x, text.y))
    if outline is None:
        raise CannotRun(f"{path} has no outline")
    return cell.name, (outline.left, outline.bottom, outline.right, outline.top), labels, obstructions, layout, cell


def gds_view(path):
    db, layout = load(path, False)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} holds {len(tops)} top cells, not one")
    cell = tops[0]
    labels = {}
    outline = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index)
        if (info.layer, info.datatype) == GDS_DIEAREA and not shapes.is_empty():
            box = cell.bbox(index).to_dtype(layout.dbu)
            outline = (box.left, box.bottom, box.right, box.top)
        elif info.datatype == GDS_LABEL and info.layer in GDS_METALS:
            for shape in shapes.each():
                if shape.is_text():
                    text = shape.text.to_dtype(layout.dbu)
                    labels.setdefault(text.string, []).append((GDS_METALS[info.layer], text.x, text.y))
    if outline is None:
        raise CannotRun(f"{path} has no die area shape on {GDS_DIEAREA[0]}/{GDS_DIEAREA[1]}")
    return cell.name, outline, labels, layout, cell


def inside(point, rect, units):
    x, y = point
    x0, y0, x1, y1 = (value / units for value in rect)
    return x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3


def main():
    parser = argparse.ArgumentParser(prog="handoff_layout")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--lef", help="abstract to check")
    parser.add_argument("--gds", help="layout to check")
    parser.add_argument("--obstructions", help="highest metal that the abstract may block")
    parser.add_argument("--supply-layers", default="", help="metals of the abstract's supply pins")
    parser.add_argument("--merged", default="", help="cells that the GDS must hold with shapes")
    parser.add_argument("--empty", default="", help="cells that may stand empty in the GDS, as patterns")
    arguments = parser.parse_args()
    if bool(arguments.lef) == bool(arguments.gds):
        raise CannotRun("give exactly one of --lef and --gds")
    path = need_file(arguments.lef or arguments.gds, "LEF" if arguments.lef else "GDS")
    kind = "LEF" if arguments.lef else "GDS"

    units, die, pins = defpins.read_pins(arguments.def_path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", open(arguments.def_path).read(4000), re.M)
    report = checklib.Report(f"handoff {kind.lower()} {os.path.basename(path)}")
    if kind == "LEF":
        name, outline, labels, obstructions, layout, cell = lef_view(path)
    else:
        name, outline, labels, layout, cell = gds_view(path)
    report.info("cell", name)
    if design:
        report.item("cell named as the design", name == design.group(1), name, design.group(1))

    # outline against the die
    expected = tuple(value / units for value in die)
    if kind == "LEF":
        expected = (0.0, 0.0, expected[2] - expected[0], expected[3] - expected[1])
    gap = max(abs(a - b) for a, b in zip(outline, expected))
    report.item("outline against the DEF die", gap < 1e-3, " ".join(f"{value:.3f}" for value in outline),
                " ".join(f"{value:.3f}" for value in expected))

    # pins: names, count, layers and places
    signal = {pin_name: pin for pin_name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {pin_name: pin for pin_name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(pins) - set(labels))
    extra = sorted(set(labels) - set(pins))
    report.item("pin count against the DEF", len(labels) == len(pins), str(len(labels)), str(len(pins)))
    report.item("DEF pins without a label", not missing, str(len(missing)), "0")
    for pin_name in missing[:5]:
        report.detail(pin_name)
    report.item("labels that are no DEF pin", not extra, str(len(extra)), "0")
    for pin_name in extra[:5]:
        report.detail(pin_name)
    wrong_layer = []
    misplaced = []
    for pin_name, pin in signal.items():
        if pin_name not in labels:
            continue
        layers = {layer for layer, _, _ in labels[pin_name]}
        if layers != {pin["layer"]}:
            wrong_layer.append(f"{pin_name}: {' '.join(sorted(layers))} against {pin['layer']}")
        rect = defpins.placed_rect(pin)
        if rect is None:
            raise CannotRun(f"DEF pin {pin_name} has no placed shape")
        shift = (0, 0) if kind == "GDS" else (die[0], die[1])
        rect = (rect[0] - shift[0], rect[1] - shift[1], rect[2] - shift[0], rect[3] - shift[1])
        if not any(inside((x, y), rect, units) for _, x, y in labels[pin_name]):
            misplaced.append(pin_name)
    report.item("signal pins on another layer", not wrong_layer, str(len(wrong_layer)), "0")
    for text in wrong_layer[:5]:
        report.detail(text)
    report.item("signal pins away from their DEF place", not misplaced, str(len(misplaced)), "0")
    for pin_name in misplaced[:5]:
        report.detail(pin_name)
    used = sorted({layer for pin_name in signal if pin_name in labels for layer, _, _ in labels[pin_name]},
                  key=METAL_ORDER.index)
    report.info("signal pin layers", " ".join(used))

    # supply pins and, for an abstract, the blocked layers
    wanted = [layer for layer in re.split(r"[ ,]+", arguments.supply_layers) if layer]
    for pin_name, pin in supply.items():
        if pin_name not in labels:
            continue
        layers = sorted({layer for layer, _, _ in labels[pin_name]}, key=METAL_ORDER.index)
        if kind == "LEF" and wanted:
            report.item(f"{pin_name} pin layers", layers == wanted, " ".join(layers), " ".join(wanted))
        else:
            report.item(f"{pin_name} pin on its DEF layer", pin["layer"] in layers, " ".join(layers), pin["layer"])
    if kind == "LEF":
        if not arguments.obstructions:
            raise CannotRun("an abstract needs --obstructions")
        blocked = sorted((layer for layer in obstructions if layer in METAL_ORDER), key=METAL_ORDER.index)
        highest = blocked[-1] if blocked else "none"
        report.item("highest blocked metal", highest == arguments.obstructions, highest, arguments.obstructions)
        for layer in wanted:
            if METAL_ORDER.index(layer) > METAL_ORDER.index(arguments.obstructions):
                report.item(f"{layer} left to the supply pins", layer not in obstructions,
                            "blocked" if layer in obstructions else "open", "open")

    # partitions and macros inside a GDS
    if kind == "GDS":
        for cell_name in [value for value in arguments.merged.split(",") if value]:
            child = layout.cell(cell_name)
            report.item(f"{cell_name} merged with its layout", child is not None and not child.is_empty(),
                        "absent" if child is None else ("empty" if child.is_empty() else "has shapes"), "has shapes")
        patterns = [value for value in arguments.empty.split(",") if value]
        empty = sorted(child.name for child in layout.each_cell() if child.is_empty() and child.name != name)
        allowed = [cell_name for cell_name in empty if any(fnmatch.fnmatch(cell_name, pattern) for pattern in patterns)]
        others = [cell_name for cell_name in empty if cell_name not in allowed]
        if allowed:
            report.info("empty cells, no layout in the kit", " ".join(allowed))
        report.item("other empty cells", not others, str(len(others)), "0")
        for cell_name in others[:5]:
            report.detail(cell_name)
    return report.finish()


checklib.run(main)
