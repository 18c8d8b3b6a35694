import os
import re

import odb

from checklib import CannotRun, need_file

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "COVER", "PAD_SPACER")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


def load_def(def_path, lefs):
    need_file(def_path, "DEF")
    database = odb.dbDatabase.create()
    for lef in lefs:
        need_file(lef, "LEF")
        if odb.read_lef(database, lef) is None and database.getTech() is None:
            raise CannotRun(f"could not read LEF {lef}")
    chip = odb.read_def(database.getTech(), def_path)
    if chip is None or database.getChip() is None:
        raise CannotRun(f"could not read DEF {def_path}")
    block = database.getChip().getBlock()
    if block is None or len(block.getInsts()) == 0:
        raise CannotRun(f"DEF {def_path} holds no instances")
    return database, block


def is_physical(master):
    return master.getType().startswith(PHYSICAL_TYPES)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def routing_level(database, name):
    layer = database.getTech().findLayer(name)
    if layer is None or layer.getRoutingLevel() == 0:
        raise CannotRun(f"{name} is not a routing layer of the technology")
    return layer.getRoutingLevel()


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def pin_edge(block, bterm):
    # edge that the pin shapes touch
    die = block.getDieArea()
    tolerance = block.getDbUnitsPerMicron() // 10
    edges = set()
    for box in pin_boxes(bterm):
        if abs(box.yMax() - die.yMax()) <= tolerance:
            edges.add("north")
        elif abs(box.yMin() - die.yMin()) <= tolerance:
            edges.add("south")
        elif abs(box.xMin() - die.xMin()) <= tolerance:
            edges.add("west")
        elif abs(box.xMax() - die.xMax()) <= tolerance:
            edges.add("east")
        else:
            edges.add("inside")
    if len(edges) != 1:
        return None if not edges else "several"
    return edges.pop()


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def wire_levels(net):
    # routing levels of a net's wire
    wire = net.getWire()
    if wire is None:
        return set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    levels = set()
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > 0:
            levels.add(layer.getRoutingLevel())
    return levels


def output_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def input_iterm(inst, name):
    iterm = inst.findITerm(name)
    return iterm


def passes_through(inst):
    # repeaters and lockup latches: input pin and inversion
    name = inst.getMaster().getName()
    if BUFFER.match(name):
        return "A", False
    if INVERTER.match(name):
        return "A", True
    if LATCH.match(name):
        return "D", False
    return None


def trace_back(net, stop_at_gates=False):
    # back to the source port
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return ("undriven" if not drivers else "several drivers", net.getName())
        inst = drivers[0].getInst()
        master = inst.getMaster()
        name = master.getName()
        through = passes_through(inst)
        if through is not None and not LATCH.match(name):
            net = inst.findITerm(through[0]).getNet()
        elif CLOCK_GATE.match(name) and not stop_at_gates:
            net = inst.findITerm("CLK").getNet()
        elif master.isBlock():
            return ("macro", f"{inst.getName()}/{drivers[0].getMTerm().getName()}")
        else:
            return ("cell", f"{inst.getName()} ({name})")
    return ("loop", net.getName() if net is not None else "none")


def trace_forward(net, inverted, seen):
    # scan inputs and scan ports reached through repeaters
    ends = []
    pending = [(net, inverted)]
    while pending:
        net, inverted = pending.pop()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                ends.append(("port", bterm.getName(), inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master.getName()):
                if pin == "SI":
                    ends.append(("flop", inst, inverted))
                continue
            if master.isBlock():
                if pin.startswith("scan_in"):
                    ends.append(("macro", f"{inst.getName()}/{pin}", inverted))
                continue
            through = passes_through(inst)
            if through is None or pin != through[0] or inst.getId() in seen:
                continue
            seen.add(inst.getId())
            outputs = output_iterms(inst)
            if len(outputs) == 1 and outputs[0].getNet() is not None:
                pending.append((outputs[0].getNet(), inverted ^ through[1]))
    return ends


def walk_chain(block, start, finish):
    # from a port or a macro's scan output to the pin that ends the chain
    if "/" in start:
        inst_name, pin = start.split("/", 1)
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(pin) if inst is not None else None
        net = iterm.getNet() if iterm is not None else None
    else:
        bterm = block.findBTerm(start)
        net = bterm.getNet() if bterm is not None else None
    if net is None:
        return {"flops": [], "inverted": False, "fault": f"{start} is not connected"}
    flops = []
    seen = set()
    inverted = False
    while True:
        ends = trace_forward(net, inverted, seen)
        if len(ends) != 1:
            where = flops[-1].getName() if flops else start
            if not ends:
                fault = f"broken after {where}"
            else:
                names = ", ".join(end[1] if isinstance(end[1], str) else end[1].getName() for end in ends[:4])
                fault = f"forks after {where} into {names}"
            return {"flops": flops, "inverted": inverted, "fault": fault}
        kind, target, inverted = ends[0]
        if kind in ("port", "macro"):
            fault = None if target == finish else f"ends at {target}"
            return {"flops": flops, "inverted": inverted, "fault": fault}
        if target.getId() in seen:
            return {"flops": flops, "inverted": inverted, "fault": f"loops at {target.getName()}"}
        seen.add(target.getId())
        flops.append(target)
        outputs = output_iterms(target)
        if len(outputs) != 1 or outputs[0].getNet() is None:
            return {"flops": flops, "inverted": inverted, "fault": f"{target.getName()} drives no net"}
        net = outputs[0].getNet()
        if outputs[0].getMTerm().getName() == "QN":
            inverted = not inverted
