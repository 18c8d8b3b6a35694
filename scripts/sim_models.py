#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checklib
from checklib import CannotRun

FLAVOURS = ("R", "L", "SL", "SRAM")


def main():
    # platform models for every flavour
    parser = argparse.ArgumentParser(prog="sim_models")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(path for path in glob.glob(os.path.join(folder, "*.v")) if os.path.basename(path) != "dff.v")
    if not any("SEQ" in path for path in sources) or not any("empty" in path for path in sources):
        raise CannotRun(f"no sequential or physical cell models in {folder!r}")

    parts = []
    for flavour in FLAVOURS:
        for path in sources:
            with open(path) as handle:
                text = handle.read()
            if "_ASAP7_75t_R" not in text:
                raise CannotRun(f"{path} names no RVT cell")
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            if "SEQ" in os.path.basename(path):
                # a flop's output lags its clock by 10 ps, because with zero delays a flop
                # behind a shallower branch of the clock tree would update before its neighbour samples
                text, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", text, flags=re.M)
                if count == 0:
                    raise CannotRun(f"no flop output found in {path}")
            parts.append(f"// from {os.path.basename(path)}, flavour {flavour}\n{text}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(parts))
    print(f"wrote {arguments.output} from {len(sources)} model files in {len(FLAVOURS)} flavours")
    return 0


checklib.run(main)
