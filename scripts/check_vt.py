#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checklib
import netlist
from checklib import CannotRun, need_file

SLVT_LIMIT_PCT = 35.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "COVER")


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        need_file(path, "LEF")
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            classes[name] = " ".join(found.group(1).split()) if found else ""
    if not classes:
        raise CannotRun("the LEF files define no cell")
    return classes


def def_masters(path):
    need_file(path, "DEF")
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    masters = collections.Counter()
    statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    for tokens in statements:
        if tokens[0] != "-" or len(tokens) < 3:
            raise CannotRun(f"unparsed component in {path}: {' '.join(tokens)[:80]}")
        masters[tokens[2]] += 1
    if sum(masters.values()) != int(section.group(1)):
        raise CannotRun(f"{path} declares {section.group(1)} components and holds {sum(masters.values())}")
    return masters


def main():
    parser = argparse.ArgumentParser(prog="check_vt")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[], help="a cell or macro LEF")
    parser.add_argument("--config", help="the flow's config.mk, whose LEF lists are read")
    arguments = parser.parse_args()

    lefs = list(arguments.lef)
    if arguments.config:
        settings = checklib.flow_settings(arguments.config, ["SC_LEF", "ADDITIONAL_LEFS"])
        lefs += [settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
    if not lefs:
        raise CannotRun("no LEF given, so cells cannot be told from macros and physical cells")
    classes = read_lef_classes(lefs)
    masters = netlist.leaf_counts([arguments.netlist]) if arguments.netlist else def_masters(arguments.def_path)

    counts = collections.Counter()
    unknown = []
    for master, number in masters.items():
        kind = classes.get(master)
        if kind is None:
            unknown.append(master)
        elif kind.startswith("BLOCK"):
            counts["macro"] += number
        elif kind.startswith(PHYSICAL_CLASSES):
            counts["physical"] += number
        else:
            suffix = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
            if not suffix or suffix.group(1) not in FLAVOURS:
                unknown.append(master)
            else:
                counts[FLAVOURS[suffix.group(1)]] += number
    if unknown:
        raise CannotRun(f"no LEF class or threshold flavour for {', '.join(sorted(unknown)[:5])}")
    cells = sum(counts[flavour] for flavour in FLAVOURS.values())
    if cells == 0:
        raise CannotRun("no standard cell was counted")

    report = checklib.Report("threshold flavours")
    for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
        report.info(f"{flavour} cells", f"{counts[flavour]} ({100.0 * counts[flavour] / cells:.1f} %)")
    report.info("left out: macros", f"{counts['macro']}")
    report.info("left out: taps, fill, decap", f"{counts['physical']}")
    share = 100.0 * counts["SLVT"] / cells
    report.item("SLVT share of cells", share <= SLVT_LIMIT_PCT, f"{share:.1f} % of {cells}", f"<= {SLVT_LIMIT_PCT:g} %")
    return report.finish()


checklib.run(main)
