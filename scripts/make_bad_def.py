import argparse
import fnmatch
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0])))

import checklib
import layout
import odb
from checklib import CannotRun

MIRROR = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}


def move_pin(block, name, edge):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise CannotRun(f"no pin {name}")
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            width = box.xMax() - box.xMin()
            height = box.yMax() - box.yMin()
            middle_x = (die.xMin() + die.xMax()) // 2
            middle_y = (die.yMin() + die.yMax()) // 2
            if edge == "east":
                rect = (die.xMax() - height, middle_y, die.xMax(), middle_y + width)
            elif edge == "west":
                rect = (die.xMin(), middle_y, die.xMin() + height, middle_y + width)
            elif edge == "south":
                rect = (middle_x, die.yMin(), middle_x + width, die.yMin() + height)
            else:
                rect = (middle_x, die.yMax() - height, middle_x + width, die.yMax())
            odb.dbBox_destroy(box)
            odb.dbBox_create(bpin, layer, *rect)
    print(f"moved pin {name} to the {edge} edge")


def swap_pins(block, first, second):
    terms = [block.findBTerm(name) for name in (first, second)]
    if None in terms:
        raise CannotRun(f"no pin {first} or {second}")
    shapes = []
    for bterm in terms:
        boxes = layout.pin_boxes(bterm)
        if len(boxes) != 1:
            raise CannotRun(f"pin {bterm.getName()} has {len(boxes)} shapes")
        box = boxes[0]
        shapes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm, shape in zip(terms, reversed(shapes)):
        bpin = bterm.getBPins()[0]
        odb.dbBox_destroy(layout.pin_boxes(bterm)[0])
        odb.dbBox_create(bpin, *shape)
    print(f"swapped pins {first} and {second}")


def mirror(block, master, index):
    insts = sorted([inst for inst in block.getInsts() if inst.getMaster().getName() == master],
                   key=lambda inst: inst.getBBox().xMin())
    if index >= len(insts):
        raise CannotRun(f"fewer than {index + 1} instances of {master}")
    inst = insts[index]
    box = inst.getBBox()
    x, y = box.xMin(), box.yMin()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(MIRROR[inst.getOrient()])
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)
    print(f"mirrored {inst.getName()} to {inst.getOrient()}")


def move_inst(block, name, dx, dy):
    inst = block.findInst(name)
    if inst is None:
        raise CannotRun(f"no instance {name}")
    scale = block.getDbUnitsPerMicron()
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + int(dx * scale), y + int(dy * scale))
    inst.setPlacementStatus(status)
    print(f"moved {name} by {dx} um, {dy} um")


def move_group(block, pattern, dx, dy):
    # every instance whose name matches the pattern
    scale = block.getDbUnitsPerMicron()
    moved = 0
    for inst in block.getInsts():
        if not fnmatch.fnmatchcase(inst.getName(), pattern):
            continue
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + int(dx * scale), y + int(dy * scale))
        inst.setPlacementStatus(status)
        moved += 1
    if not moved:
        raise CannotRun(f"no instance matches {pattern}")
    print(f"moved {moved} instances matching {pattern} by {dx} um, {dy} um")


def cut_chain(block, start, finish):
    result = layout.walk_chain(block, start, finish)
    if result["fault"] or len(result["flops"]) < 2:
        raise CannotRun(f"the chain from {start} is not whole, so it cannot be cut: {result['fault']}")
    victim = result["flops"][len(result["flops"]) // 2]
    victim.findITerm("SI").disconnect()
    print(f"cut the chain from {start} at {victim.getName()}/SI")


def disconnect(block, name):
    inst_name, pin = name.rsplit("/", 1)
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(pin) if inst is not None else None
    if iterm is None or iterm.getNet() is None:
        raise CannotRun(f"no connected pin {name}")
    iterm.disconnect()
    print(f"disconnected {name}")


def raise_wire(block, layer_name):
    # one signal net rerouted on the layer
    layer = block.getTech().findLayer(layer_name)
    if layer is None:
        raise CannotRun(f"no layer {layer_name}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getWire() is None:
            continue
        iterms = list(net.getITerms())
        if not iterms:
            continue
        box = iterms[0].getBBox()
        odb.dbWire_destroy(net.getWire())
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(box.xMin(), box.yMin())
        encoder.addPoint(box.xMin() + 2 * layer.getPitch(), box.yMin())
        encoder.end()
        print(f"rerouted {net.getName()} on {layer_name}")
        return
    raise CannotRun("no routed signal net")


def main():
    parser = argparse.ArgumentParser(prog="make_bad_def")
    parser.add_argument("--config", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--move-pin", nargs=2, metavar=("PIN", "EDGE"))
    parser.add_argument("--swap-pins", nargs=2, metavar=("PIN", "PIN"))
    parser.add_argument("--mirror", nargs=2, metavar=("MASTER", "INDEX"))
    parser.add_argument("--move-inst", nargs=3, metavar=("INST", "DX_UM", "DY_UM"))
    parser.add_argument("--move-group", nargs=3, metavar=("PATTERN", "DX_UM", "DY_UM"))
    parser.add_argument("--cut-chain", nargs=2, metavar=("FROM", "TO"))
    parser.add_argument("--disconnect", metavar="INST/PIN")
    parser.add_argument("--raise-wire", metavar="LAYER")
    arguments = parser.parse_args(sys.argv[1:])

    settings = checklib.flow_settings(arguments.config, ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"])
    database, block = layout.load_def(arguments.input, checklib.lef_list(settings) + arguments.lef)
    if arguments.move_pin:
        move_pin(block, *arguments.move_pin)
    if arguments.swap_pins:
        swap_pins(block, *arguments.swap_pins)
    if arguments.mirror:
        mirror(block, arguments.mirror[0], int(arguments.mirror[1]))
    if arguments.move_inst:
        move_inst(block, arguments.move_inst[0], float(arguments.move_inst[1]), float(arguments.move_inst[2]))
    if arguments.move_group:
        move_group(block, arguments.move_group[0], float(arguments.move_group[1]), float(arguments.move_group[2]))
    if arguments.cut_chain:
        cut_chain(block, *arguments.cut_chain)
    if arguments.disconnect:
        disconnect(block, arguments.disconnect)
    if arguments.raise_wire:
        raise_wire(block, arguments.raise_wire)
    if odb.write_def(block, arguments.output) != 1:
        raise CannotRun(f"could not write {arguments.output}")
    return 0


checklib.run(main)
