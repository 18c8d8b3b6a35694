#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checklib
import netlist
from checklib import CannotRun


def main():
    # leaf cells whose master matches
    parser = argparse.ArgumentParser(prog="count_cells")
    parser.add_argument("--pattern", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    pattern = re.compile(arguments.pattern)
    total = sum(number for name, number in netlist.leaf_counts(arguments.netlists).items() if pattern.search(name))
    if total == 0:
        raise CannotRun(f"no cell matches {arguments.pattern}")
    print(total)
    return 0


checklib.run(main)
