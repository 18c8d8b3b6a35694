#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checklib
import defpins
from checklib import CannotRun, need_file


def read_order(path):
    # an edge and a port a line; name[a:b] runs from bit a to bit b
    need_file(path, "pin order")
    order = []
    listed = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in ("north", "south", "east", "west"):
                raise CannotRun(f"{path}:{number}: expected an edge and a port, got {line.strip()!r}")
            listed += 1
            if words[0] != "north":
                continue
            text = words[1]
            bus = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+):(\d+)\]", text)
            single = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", text)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                order += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            elif single:
                order.append(text)
            else:
                raise CannotRun(f"{path}:{number}: unparsed line {text!r}")
    if not order:
        raise CannotRun(f"{path} lists no pin")
    duplicates = sorted({name for name in order if order.count(name) > 1}) if len(set(order)) != len(order) else []
    if duplicates:
        raise CannotRun(f"{path} lists {duplicates[0]} more than once")
    return order


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(prog="check_pin_order")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the placed top level")
    parser.add_argument("--order", required=True, help="the written north-edge order, west to east")
    arguments = parser.parse_args()

    order = read_order(arguments.order)
    units, outline, pins = defpins.read_pins(arguments.def_path)
    report = checklib.Report("pin order")
    north = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rect = defpins.placed_rect(pin)
        if rect is not None and abs(rect[3] - outline[3]) <= units // 10:
            north.append(((rect[0] + rect[2]) / 2, pin["name"]))
    north.sort()
    placed = [name for _, name in north]

    missing = [name for name in order if name not in pins]
    report.item("listed pins in the design", not missing, f"{len(order) - len(missing)} of {len(order)}", "all")
    for name in missing[:10]:
        report.detail(f"{name} is not a pin of the design")
    elsewhere = [name for name in order if name in pins and name not in placed]
    report.item("listed pins on the north edge", not elsewhere, f"{len(order) - len(elsewhere)} of {len(order)}", "all")
    for name in elsewhere[:10]:
        report.detail(f"{name} is not on the north edge")
    unlisted = [name for name in placed if name not in order]
    report.item("north-edge pins not listed", not unlisted, f"{len(unlisted)}", "0")
    for name in unlisted[:10]:
        report.detail(name)

    positions = [x for x, _ in north]
    shared = sum(1 for left, right in zip(positions, positions[1:]) if left == right)
    report.item("north-edge pins sharing an x position", shared == 0, f"{shared}", "0")

    # bit for bit
    listed_placed = [name for name in placed if name in order]
    wanted = [name for name in order if name in listed_placed]
    wrong = [index for index, (got, want) in enumerate(zip(listed_placed, wanted)) if got != want]
    whole = not wrong and listed_placed == wanted and len(wanted) == len(order)
    report.item("north-edge order, bit for bit", whole,
                f"{len(wrong)} of {len(wanted)} positions differ, {len(order) - len(wanted)} absent", "0 and 0")
    scale = units
    where = {name: x for x, name in north}
    for index in wrong[:10]:
        report.detail(f"position {index}: {listed_placed[index]} at x {where[listed_placed[index]] / scale:.3f} um, "
                      f"the order wants {wanted[index]}")
    if len(wrong) > 10:
        report.detail(f"and {len(wrong) - 10} more")

    groups = []
    for name in order:
        if not groups or groups[-1][0] != group_of(name):
            groups.append((group_of(name), []))
        groups[-1][1].append(name)
    for group, names in groups:
        xs = [where[name] / scale for name in names if name in where]
        if xs:
            report.info(f"group {group}", f"{len(names)} bits, x {min(xs):.2f} to {max(xs):.2f} um")
    return report.finish()


checklib.run(main)
