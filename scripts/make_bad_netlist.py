#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checklib
from checklib import CannotRun, need_file

CELL = re.compile(r"^(\s*)([A-Za-z0-9]+_ASAP7_75t_)(R|L)(\s)", re.M)
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)


def to_slvt(text, share):
    # every n-th RVT or LVT cell to SLVT
    cells = len(re.findall(r"^\s*[A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL|SRAM)\s", text, re.M))
    if cells == 0:
        raise CannotRun("the netlist holds no standard cell")
    step = max(1, int(1.0 / share))
    counter = {"seen": 0}

    def rename(match):
        counter["seen"] += 1
        if counter["seen"] % step:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}SL{match.group(4)}"

    text = CELL.sub(rename, text)
    print(f"renamed one in {step} RVT and LVT cells to SLVT, of {cells} cells")
    return text


def cut_scan_input(text, index):
    flops = list(SCAN_FLOP.finditer(text))
    if index >= len(flops):
        raise CannotRun(f"the netlist holds {len(flops)} scan flops, not {index + 1}")
    flop = flops[index]
    connections = flop.group(2)
    cut, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", ".SI(1'b0)", connections)
    if count != 1:
        raise CannotRun(f"scan flop {flop.group(1)} has no SI connection")
    print(f"tied {flop.group(1)}/SI low, scan flop {index} of {len(flops)}")
    return text[:flop.start(2)] + cut + text[flop.end(2):]


def main():
    parser = argparse.ArgumentParser(prog="make_bad_netlist")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--to-slvt", type=float, metavar="SHARE", help="share of RVT and LVT cells to rename")
    parser.add_argument("--cut-scan-input", type=int, metavar="INDEX", help="tie this scan flop's SI low, -1 the middle one")
    arguments = parser.parse_args()

    need_file(arguments.input, "netlist")
    with open(arguments.input) as handle:
        text = handle.read()
    if arguments.to_slvt:
        text = to_slvt(text, arguments.to_slvt)
    if arguments.cut_scan_input is not None:
        index = arguments.cut_scan_input
        if index < 0:
            index = len(list(SCAN_FLOP.finditer(text))) // 2
        text = cut_scan_input(text, index)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


checklib.run(main)
