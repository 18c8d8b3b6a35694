#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checklib


def main():
    # flow variables or LEF list, for make rules
    parser = argparse.ArgumentParser(prog="flow_value")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lefs", action="store_true")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    if arguments.lefs:
        settings = checklib.flow_settings(arguments.config, ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"])
        print(" ".join(checklib.lef_list(settings)))
    for name in arguments.names:
        print(checklib.flow_settings(arguments.config, [name])[name])
    return 0


checklib.run(main)
