#!/usr/bin/env python3
import argparse
import csv
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checklib
from checklib import CannotRun, need_file


def main():
    # a level's worst slack over the read-back sessions of its hand-off constraints, against sign-off's record
    parser = argparse.ArgumentParser(prog="handoff_slack")
    parser.add_argument("--level", required=True)
    parser.add_argument("--record", required=True, help="the sign-off figures, name,figure,value")
    parser.add_argument("--tolerance", type=float, required=True, help="in ps")
    parser.add_argument("facts", nargs="+", help="facts of each mode and corner")
    arguments = parser.parse_args()

    recorded = {}
    with open(need_file(arguments.record, "sign-off record")) as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == arguments.level:
                recorded[row["figure"]] = float(row["value"]) * 1000.0
    for figure in ("setup_slack_ns", "hold_slack_ns"):
        if figure not in recorded:
            raise CannotRun(f"{arguments.record} has no {figure} of {arguments.level}")

    worst = {}
    sessions = set()
    for path in arguments.facts:
        with open(need_file(path, "read-back facts")) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5 or fields[0] != arguments.level or fields[3] not in ("setup", "hold"):
                    continue
                sessions.add((fields[1], fields[2]))
                value = float(fields[4])
                key = fields[3]
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, fields[1], fields[2])
    if set(worst) != {"setup", "hold"}:
        raise CannotRun(f"the facts hold no setup and hold slack of {arguments.level}")

    report = checklib.Report(f"handoff slack {arguments.level}")
    report.info("sessions read", " ".join(f"{mode}/{corner}" for mode, corner in sorted(sessions)))
    for key in ("setup", "hold"):
        value, mode, corner = worst[key]
        signed = recorded[f"{key}_slack_ns"]
        report.item(f"worst {key} against sign-off", abs(value - signed) <= arguments.tolerance,
                    f"{value:.1f} ({mode}/{corner}) against {signed:.1f} ps", f"within {arguments.tolerance:g} ps")
    return report.finish()


checklib.run(main)
