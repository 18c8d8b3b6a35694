#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checklib
from checklib import CannotRun, need_file


def main():
    # every capacitance scaled
    parser = argparse.ArgumentParser(prog="make_bad_spef")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, required=True)
    arguments = parser.parse_args()

    need_file(arguments.input, "SPEF")
    scaled = 0
    section = None
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    line = f"*D_NET {words[1]} {float(words[2]) * arguments.scale:.6g}\n"
            elif section == "*CAP" and len(words) in (3, 4) and re.fullmatch(r"[-+.\deE]+", words[-1]):
                words[-1] = f"{float(words[-1]) * arguments.scale:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
            target.write(line)
    if scaled == 0:
        raise CannotRun(f"{arguments.input} has no capacitance to scale")
    print(f"scaled {scaled} capacitances by {arguments.scale:g}")
    return 0


checklib.run(main)
