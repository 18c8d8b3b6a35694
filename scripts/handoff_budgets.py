#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checklib
from checklib import CannotRun, need_file

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+-clock \[get_clocks \{(\S+)\}\]\s+-(min|max)\b.*"
                   r"\[get_ports \{([^}]+)\}\]\s*$")


def main():
    # the bank's port budgets as a table, one row a port or bus, from its hand-off constraints
    parser = argparse.ArgumentParser(prog="handoff_budgets")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    groups = {}
    with open(need_file(arguments.sdc, "SDC")) as handle:
        for line in handle:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line.strip())
            if not match:
                raise CannotRun(f"unparsed line in {arguments.sdc}: {line.strip()[:100]}")
            direction, delay, clock, bound, port = match.groups()
            name = re.sub(r"\[\d+\]$", "", port)
            entry = groups.setdefault(name, {"direction": direction, "clock": clock, "bits": set()})
            entry["bits"].add(port)
            previous = entry.get(bound)
            if previous is not None and previous != float(delay):
                raise CannotRun(f"{name} has bits with different {bound} budgets")
            entry[bound] = float(delay)
    if not groups:
        raise CannotRun(f"{arguments.sdc} sets no port delay")

    with open(arguments.output, "w") as handle:
        handle.write("port,direction,bits,clock,budget_max_ps,budget_min_ps\n")
        for name in sorted(groups):
            entry = groups[name]
            if "max" not in entry or "min" not in entry:
                raise CannotRun(f"{name} lacks a max or min budget")
            handle.write(f"{name},{entry['direction']},{len(entry['bits'])},{entry['clock']},"
                         f"{entry['max']:g},{entry['min']:g}\n")
    print(f"info  {len(groups)} ports and buses written to {arguments.output}")
    return 0


checklib.run(main)
