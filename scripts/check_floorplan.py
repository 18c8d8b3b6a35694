import argparse
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0])))

import checklib
import layout
import netlist
from checklib import CannotRun

UTILIZATION_PCT = 63.0
UTILIZATION_BAND_PCT = 1.0
SOUTH_EDGE_UM = 10.0
ASPECT = (1.8, 2.2)
CHANNEL_UM = 12.0
PORT_REGISTER_UM = {"input": 400.0, "ready": 400.0, "output": 60.0}
PORTS = 4
MIRRORED = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}

SETTINGS = ["MAX_ROUTING_LAYER", "CORE_UTILIZATION", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]


def parse_arguments():
    parser = argparse.ArgumentParser(prog="check_floorplan")
    parser.add_argument("--level", required=True, choices=["ipf_bank", "basalt_ipf"])
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--placed", required=True, help="DEF of the placed design, after scan stitching")
    parser.add_argument("--synthesized", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF read after the flow's own")
    parser.add_argument("--open-items", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "open_items.txt"),
                        help="known misses that stay open, each held to its recorded value")
    return parser.parse_args(sys.argv[1:])


def box_um(block, box):
    scale = block.getDbUnitsPerMicron()
    return box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale


def check_utilization(report, settings, database, block, synthesized):
    # the netlist as floorplanned, each flop at its scan twin's size
    setting = settings["CORE_UTILIZATION"]
    if setting:
        report.item("utilization setting", float(setting) == UTILIZATION_PCT, f"{setting} %", f"{UTILIZATION_PCT:g} %")
    else:
        report.info("utilization setting", "none, the outline script sizes the core")
    if not synthesized:
        raise CannotRun("the starting utilization needs the synthesized netlist (--synthesized)")
    master_scale = database.getTech().getDbUnitsPerMicron()
    design_area = 0.0
    for name, number in netlist.leaf_counts([synthesized]).items():
        twin = re.sub(r"^DFFHQN(x\d_ASAP7_75t_[A-Z]+)$", r"SDFH\1", name)
        master = database.findMaster(twin)
        if master is None:
            raise CannotRun(f"no LEF view of {twin}")
        if not layout.is_physical(master):
            design_area += number * master.getWidth() * master.getHeight() / master_scale ** 2
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / block.getDbUnitsPerMicron() ** 2
    if core_area == 0:
        raise CannotRun("the core area is empty")
    measured = 100.0 * design_area / core_area
    low = UTILIZATION_PCT - UTILIZATION_BAND_PCT
    high = UTILIZATION_PCT + UTILIZATION_BAND_PCT
    report.item("starting utilization", low <= measured <= high,
                f"{measured:.1f} % of {core_area:.0f} um2", f"{low:g} to {high:g} %")


def check_pins(report, block, classes):
    placed = {}
    for bterm in layout.signal_bterms(block):
        name = bterm.getName()
        wanted = None
        for edge, test in classes:
            if test(name):
                wanted = edge
                break
        placed.setdefault(wanted, []).append((name, layout.pin_edge(block, bterm)))
    if None in placed:
        names = [name for name, _ in placed[None]]
        report.item("pins of no known interface", False, f"{len(names)} pins", "0")
        for name in names[:20]:
            report.detail(name)
    for edge, _ in classes:
        pins = placed.get(edge, [])
        if not pins:
            raise CannotRun(f"no pin of the design belongs on the {edge} edge")
        wrong = [(name, found) for name, found in pins if found != edge]
        report.item(f"pins on the {edge} edge", not wrong, f"{len(pins) - len(wrong)} of {len(pins)}", "all")
        for name, found in wrong[:20]:
            report.detail(f"{name} is on {found or 'no edge (unplaced)'}")
        if len(wrong) > 20:
            report.detail(f"and {len(wrong) - 20} more")


def check_layers(report, database, block, settings, limit):
    setting = settings["MAX_ROUTING_LAYER"]
    report.item("MAX_ROUTING_LAYER", setting == limit, setting, limit)
    top = layout.routing_level(database, limit)
    high_pins = [bterm.getName() for bterm in layout.signal_bterms(block)
                 for box in layout.pin_boxes(bterm) if box.getTechLayer().getRoutingLevel() > top]
    report.item(f"signal pins above {limit}", not high_pins, f"{len(high_pins)}", "0")
    for name in high_pins[:10]:
        report.detail(name)
    routed = 0
    high_nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        levels = layout.wire_levels(net)
        if levels:
            routed += 1
        if levels and max(levels) > top:
            high_nets.append(net.getName())
    report.item(f"signal nets routed above {limit}", not high_nets, f"{len(high_nets)} of {routed} routed", "0")
    for name in high_nets[:10]:
        report.detail(name)


def keepout(block, inst):
    # widest of halo, hard blockage and row gap
    box = inst.getBBox()
    halo = inst.getHalo()
    widths = {}
    for side in ("west", "south", "east", "north"):
        width = 0
        if halo is not None:
            width = {"west": halo.xMin(), "south": halo.yMin(), "east": halo.xMax(), "north": halo.yMax()}[side]
        for blockage in block.getBlockages():
            other = blockage.getBBox()
            if blockage.isSoft():
                continue
            if side in ("west", "east") and other.yMin() <= box.yMin() and other.yMax() >= box.yMax():
                if side == "west" and other.xMin() < box.xMin() <= other.xMax():
                    width = max(width, box.xMin() - other.xMin())
                if side == "east" and other.xMin() <= box.xMax() < other.xMax():
                    width = max(width, other.xMax() - box.xMax())
            if side in ("south", "north") and other.xMin() <= box.xMin() and other.xMax() >= box.xMax():
                if side == "south" and other.yMin() < box.yMin() <= other.yMax():
                    width = max(width, box.yMin() - other.yMin())
                if side == "north" and other.yMin() <= box.yMax() < other.yMax():
                    width = max(width, other.yMax() - box.yMax())
        gap = math.inf
        for row in block.getRows():
            other = row.getBBox()
            if side in ("west", "east") and (other.yMax() <= box.yMin() or other.yMin() >= box.yMax()):
                continue
            if side in ("south", "north") and (other.xMax() <= box.xMin() or other.xMin() >= box.xMax()):
                continue
            if side == "west" and other.xMin() < box.xMin():
                gap = min(gap, max(0, box.xMin() - other.xMax()))
            if side == "east" and other.xMax() > box.xMax():
                gap = min(gap, max(0, other.xMin() - box.xMax()))
            if side == "south" and other.yMin() < box.yMin():
                gap = min(gap, max(0, box.yMin() - other.yMax()))
            if side == "north" and other.yMax() > box.yMax():
                gap = min(gap, max(0, other.yMin() - box.yMax()))
        widths[side] = max(width, gap)
    return widths


def pin_side(block, inst):
    # edge of the signal pins
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
    if not xs:
        return "none"
    middle = sum(xs) / len(xs)
    width = box.xMax() - box.xMin()
    if middle < box.xMin() + width / 4:
        return "west"
    if middle > box.xMax() - width / 4:
        return "east"
    return "middle"


def check_bank_macros(report, block):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        raise CannotRun("the bank holds no macro")
    for inst in macros:
        widths = keepout(block, inst)
        narrowest = min(widths.values())
        side = min(widths, key=widths.get)
        shown = "at core edge" if narrowest == math.inf else f"{narrowest / scale:.2f} um ({side})"
        report.item(f"keep-out {inst.getName()}", narrowest > 0, shown, "> 0 um on every side")

    data = sorted([inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"],
                  key=lambda inst: inst.getBBox().xMin())
    report.item("data SRAMs", len(data) == 4, f"{len(data)}", "4")
    if len(data) == 4:
        heights = [(inst.getBBox().yMin() - core.yMin()) / scale for inst in data]
        report.item("data SRAMs above the south core edge", max(heights) <= SOUTH_EDGE_UM and min(heights) >= 0,
                    f"{min(heights):.2f} to {max(heights):.2f} um", f"0 to {SOUTH_EDGE_UM:g} um")
        bottoms = {inst.getBBox().yMin() for inst in data}
        report.item("data SRAMs in one row", len(bottoms) == 1, f"{len(bottoms)} lower edges", "1")
        overlaps = sum(1 for left, right in zip(data, data[1:]) if left.getBBox().xMax() > right.getBBox().xMin())
        report.item("data SRAMs side by side", overlaps == 0, f"{overlaps} overlaps", "0")
        for index in (0, 2):
            left, right = data[index], data[index + 1]
            sides = (pin_side(block, left), pin_side(block, right))
            report.item(f"pair {left.getName()} {right.getName()} pins", sides == ("east", "west"),
                        f"{sides[0]}, {sides[1]}", "east, west (facing)")
            orients = (left.getOrient(), right.getOrient())
            report.item(f"pair {left.getName()} {right.getName()} mirrored", MIRRORED.get(orients[0]) == orients[1],
                        f"{orients[0]}, {orients[1]}", "one mirrored about the vertical axis")

    tags = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x28"]
    report.item("tag SRAMs", len(tags) == 4, f"{len(tags)}", "4")
    middle = (core.yMin() + core.yMax()) / 2
    for inst in tags:
        above = (inst.getBBox().yMin() - middle) / scale
        report.item(f"{inst.getName()} in the north half", above >= 0, f"{above:.2f} um above the middle", ">= 0 um")


def check_top_outline(report, block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report.item("outline width to height", ASPECT[0] <= aspect <= ASPECT[1],
                f"{aspect:.2f} ({die.dx() / scale:.1f} x {die.dy() / scale:.1f} um)", f"{ASPECT[0]} to {ASPECT[1]}")

    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "ipf_bank"]
    report.item("bank instances", len(banks) == 4, f"{len(banks)}", "4")
    if len(banks) != 4:
        return
    names = [inst.getName() for inst in sorted(banks, key=lambda inst: inst.getBBox().xMin())]
    report.item("banks west to east", names == [f"u_bank{index}" for index in range(4)], " ".join(names),
                "u_bank0 to u_bank3")
    ordered = sorted(banks, key=lambda inst: inst.getBBox().xMin())
    tops = {inst.getBBox().yMax() for inst in ordered}
    report.item("banks in one row", len(tops) == 1, f"{len(tops)} north edges", "1")
    orients = {inst.getOrient() for inst in ordered}
    shown = ", ".join(sorted(orients))
    report.item("banks in one orientation", len(orients) == 1, shown, "one")
    report.item("banks north edge up", orients <= {"R0", "MY"}, shown, "R0 or MY")
    for left, right in zip(ordered, ordered[1:]):
        gap = (right.getBBox().xMin() - left.getBBox().xMax()) / scale
        report.item(f"channel {left.getName()} {right.getName()}", 0 <= gap <= CHANNEL_UM, f"{gap:.2f} um",
                    f"0 to {CHANNEL_UM:g} um")
    strip = (die.yMax() - max(tops)) / scale
    report.item("strip above the banks", strip > 0, f"{strip:.1f} um", "> 0 um")


def driving_register(net):
    # back through repeaters to the flop that drives the net
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if layout.SCAN_FLOP.match(name) or layout.PLAIN_FLOP.match(name):
            return inst
        if not (layout.BUFFER.match(name) or layout.INVERTER.match(name)):
            return None
        net = inst.findITerm("A").getNet()
    return None


def loaded_registers(net, depth=16):
    # forward through gates to the flops whose data input the net reaches
    found = {}
    front = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in front:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                name = master.getName()
                if layout.SCAN_FLOP.match(name) or layout.PLAIN_FLOP.match(name):
                    if iterm.getMTerm().getName() == "D":
                        found[inst.getId()] = inst
                    continue
                if master.isBlock() or layout.CLOCK_GATE.match(name) or layout.LATCH.match(name):
                    continue
                if inst.getId() in seen:
                    continue
                seen.add(inst.getId())
                for output in layout.output_iterms(inst):
                    if output.getNet() is not None:
                        following.append(output.getNet())
        front = following
        if not front:
            return list(found.values())
    raise CannotRun(f"the input cone of {net.getName()} is deeper than {depth} gates")


def port_register_groups(block, port):
    # the registers of one fetch port, each with the pins that it serves: input registers that its
    # request pins load, the ready register that drives fetchP_req_ready and the output registers that
    # drive its return pins; the crossbar stage behind the output registers is none of them
    pins = [bterm for bterm in layout.signal_bterms(block) if bterm.getName().startswith(f"fetch{port}_")]
    if not pins:
        raise CannotRun(f"the design has no pin of fetch port {port}")
    groups = {kind: {} for kind in PORT_REGISTER_UM}
    unregistered = []
    for bterm in pins:
        net = bterm.getNet()
        if net is None:
            raise CannotRun(f"pin {bterm.getName()} is not connected")
        if bterm.getIoType() == "INPUT":
            registers = loaded_registers(net)
            kind = "input"
        else:
            registers = [inst for inst in [driving_register(net)] if inst is not None]
            kind = "ready" if bterm.getName() == f"fetch{port}_req_ready" else "output"
        if not registers:
            unregistered.append(bterm.getName())
        for inst in registers:
            groups[kind].setdefault(inst.getId(), (inst, []))[1].append(bterm)
    return pins, groups, unregistered


def check_port_registers(report, block):
    # each register against the farthest of the pins that it serves, one limit for each kind
    scale = block.getDbUnitsPerMicron()
    for port in range(PORTS):
        pins, groups, unregistered = port_register_groups(block, port)
        report.item(f"fetch port {port} pins without a register", not unregistered,
                    f"{len(unregistered)} of {len(pins)}", "0")
        for name in unregistered[:5]:
            report.detail(name)
        for kind, registers in groups.items():
            if not registers:
                raise CannotRun(f"fetch port {port} has no {kind} register")
            worst = (-1.0, None, None)
            for inst, served in registers.values():
                box = inst.getBBox()
                x = (box.xMin() + box.xMax()) / 2
                y = (box.yMin() + box.yMax()) / 2
                for bterm in served:
                    pin = bterm.getBBox()
                    distance = abs(x - (pin.xMin() + pin.xMax()) / 2) + abs(y - (pin.yMin() + pin.yMax()) / 2)
                    if distance / scale > worst[0]:
                        worst = (distance / scale, inst, bterm)
            distance, inst, bterm = worst
            limit = PORT_REGISTER_UM[kind]
            report.item(f"fetch port {port} {kind} registers from their pins", distance <= limit,
                        f"{distance:.1f} um", f"{limit:g} um", value=round(distance, 1))
            report.detail(f"{len(registers)} registers, the farthest {inst.getName()} from {bterm.getName()}")


def check_chains(report, block, chains):
    flops = [inst for inst in block.getInsts() if layout.SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst for inst in block.getInsts() if layout.PLAIN_FLOP.match(inst.getMaster().getName())]
    report.item("flops without scan", not plain, f"{len(plain)} of {len(plain) + len(flops)}", "0")
    for inst in plain[:10]:
        report.detail(f"{inst.getName()} ({inst.getMaster().getName()})")
    if not flops:
        raise CannotRun("the design holds no scan flop, so the chains are not stitched yet")

    on_chain = set()
    for name, start, finish, clock in chains:
        result = layout.walk_chain(block, start, finish)
        count = len(result["flops"])
        polarity = "inverting" if result["inverted"] else "non-inverting"
        if result["fault"]:
            report.item(f"chain {name}", False, f"{count} flops", f"{start} to {finish}")
            report.detail(result["fault"])
        else:
            report.item(f"chain {name}", True, f"{count} flops, {polarity}", f"{start} to {finish}")
        on_chain.update(inst.getId() for inst in result["flops"])
        if clock is not None and result["flops"]:
            others = []
            for inst in result["flops"]:
                source = layout.trace_back(inst.findITerm("CLK").getNet())
                if source != ("port", clock):
                    others.append((inst.getName(), source))
            report.item(f"chain {name} clock", not others, f"{count - len(others)} of {count} on {clock}", "all")
            for inst_name, source in others[:5]:
                report.detail(f"{inst_name}: {source[0]} {source[1]}")
    off_chain = [inst for inst in flops if inst.getId() not in on_chain]
    report.item("scan flops on no chain", not off_chain, f"{len(off_chain)} of {len(flops)}", "0")
    for inst in off_chain[:10]:
        report.detail(inst.getName())

    enables = [inst.findITerm("SE") for inst in block.getInsts()
               if layout.SCAN_FLOP.match(inst.getMaster().getName()) or layout.CLOCK_GATE.match(inst.getMaster().getName())]
    enables += [iterm for inst in block.getInsts() if inst.getMaster().isBlock()
                for iterm in inst.getITerms() if iterm.getMTerm().getName() == "scan_en"]
    wrong = []
    for iterm in enables:
        source = layout.trace_back(iterm.getNet()) if iterm.getNet() is not None else ("unconnected", "")
        if source != ("port", "scan_en"):
            wrong.append((iterm, source))
    report.item("scan enables from scan_en", not wrong, f"{len(enables) - len(wrong)} of {len(enables)}", "all")
    for iterm, source in wrong[:10]:
        report.detail(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}: {source[0]} {source[1]}")


def main():
    arguments = parse_arguments()
    settings = checklib.flow_settings(arguments.config, SETTINGS)
    lefs = checklib.lef_list(settings) + arguments.lef
    report = checklib.Report(f"floorplan {arguments.level}", arguments.open_items)
    database, block = layout.load_def(arguments.placed, lefs)
    if block.getName() != arguments.level:
        raise CannotRun(f"{arguments.placed} holds {block.getName()}, not {arguments.level}")

    if arguments.level == "ipf_bank":
        check_utilization(report, settings, database, block, arguments.synthesized)
        scan = lambda name: name == "scan_en" or name.startswith(("scan_in[", "scan_out["))
        check_pins(report, block, [("south", scan), ("north", lambda name: not scan(name))])
        check_bank_macros(report, block)
        check_layers(report, database, block, settings, "M6")
        chains = [(f"{index}", f"scan_in[{index}]", f"scan_out[{index}]", "clk") for index in range(4)]
        check_chains(report, block, chains)
    else:
        check_top_outline(report, block)
        north = lambda name: name.startswith(("fetch", "l2_"))
        west = lambda name: name.startswith(("launch_", "cfg_")) or name == "rst_n"
        south = lambda name: name == "clk" or name.startswith("scan_")
        check_pins(report, block, [("north", north), ("west", west), ("south", south)])
        check_port_registers(report, block)
        check_layers(report, database, block, settings, "M7")
        chains = [(f"{index}", f"scan_in[{index}]", f"scan_out[{index}]", "clk") for index in range(4)]
        chains.append(("4", "scan_in[4]", "scan_out[4]", "cfg_clk"))
        for bank in range(4):
            for chain in range(4):
                pin = 5 + 4 * bank + chain
                chains.append((f"{pin} in", f"scan_in[{pin}]", f"u_bank{bank}/scan_in[{chain}]", None))
                chains.append((f"{pin} out", f"u_bank{bank}/scan_out[{chain}]", f"scan_out[{pin}]", None))
        check_chains(report, block, chains)
    return report.finish()


checklib.run(main)
