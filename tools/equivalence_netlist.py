#!/usr/bin/env python3
import argparse
import re
import sys

sys.dont_write_bytecode = True


class Refused(Exception):
    pass


def top_header(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise Refused(f"no module {top}")
    return match


def remove_port(text, top, port):
    header = top_header(text, top)
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        raise Refused(f"module {top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    # the port becomes a wire, so that its drivers stay connected
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        raise Refused(f"output {port} is declared {count} times")
    print(f"removed output {port}")
    return text


def change_gate(text, change):
    old, new = change.split(":")
    instance = re.compile(r"^(\s*)" + re.escape(old) + r"(_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    match = instance.search(text)
    if not match:
        raise Refused(f"no {old} gate in the netlist")
    print(f"{match.group(3)}: {old}{match.group(2)} to {new}{match.group(2)}")
    return text[:match.start()] + f"{match.group(1)}{new}{match.group(2)} {match.group(3)} (" + text[match.end():]


def main():
    parser = argparse.ArgumentParser(prog="equivalence_netlist")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="NAME")
    parser.add_argument("--change-gate", metavar="OLD:NEW", help="give the first OLD gate the function of NEW")
    arguments = parser.parse_args()

    try:
        with open(arguments.input) as handle:
            text = handle.read()
        for port in arguments.remove_port:
            text = remove_port(text, arguments.top, port)
        if arguments.change_gate:
            text = change_gate(text, arguments.change_gate)
    except (OSError, Refused, ValueError) as error:
        print(f"equivalence_netlist: {error}", file=sys.stderr)
        return 2

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
