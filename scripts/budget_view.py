#!/usr/bin/env python3
# The bank's slow timing view for the top's flow, with every input held to its budget. A setup
# constraint is raised to what the input's budget leaves the bank, counted from the bank's mean
# register clock arrival, wherever the bank's own constraint is lower. The top's repair then sees
# the budget at each bank input, not the slack that the bank happens to have behind it. Outputs
# keep the bank's own clock-to-output delays, and sign-off keeps the bank's own views.
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def read_budgets(path):
    settings = {}
    budgets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 2 and words[0] in ("period", "setup_uncertainty", "clock_mean"):
                settings[words[0]] = float(words[1])
            elif len(words) == 3 and words[0] in ("input", "output"):
                budgets[words[1]] = (words[0], float(words[2]))
            else:
                sys.exit(f"budget_view: {path} line {number} is not understood: {line.strip()}")
    for name in ("period", "setup_uncertainty", "clock_mean"):
        if name not in settings:
            sys.exit(f"budget_view: {path} gives no {name}")
    if not budgets:
        sys.exit(f"budget_view: {path} gives no port budget")
    return settings, budgets


def main():
    parser = argparse.ArgumentParser(prog="budget_view")
    parser.add_argument("--view", required=True, help="the bank's slow Liberty view")
    parser.add_argument("--budgets", required=True, help="the budget table written beside it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    settings, budgets = read_budgets(arguments.budgets)
    cycle = settings["period"] - settings["setup_uncertainty"]

    # floor of an input's setup constraint
    def floor(pin, timing_type):
        direction, budget = budgets[pin]
        if direction == "input" and timing_type == "setup_rising":
            return cycle - budget - settings["clock_mean"]
        return None

    pin = None
    related = None
    timing_type = None
    table = None
    limit = None
    raised = {}
    seen = set()
    lines = []
    with open(arguments.view) as handle:
        for line in handle:
            stripped = line.strip()
            found = re.match(r'pin\("?([^")]+)"?\)', stripped)
            if found:
                pin = found.group(1)
                related = timing_type = table = limit = None
            elif stripped.startswith("timing()"):
                related = timing_type = table = limit = None
            elif stripped.startswith("related_pin"):
                related = stripped.split(":")[1].strip(' ";')
            elif stripped.startswith("timing_type"):
                timing_type = stripped.split(":")[1].strip(' ;')
            elif re.match(r"(rise_constraint|fall_constraint)\(", stripped):
                table = stripped.split("(")[0]
                limit = None
                if pin in budgets and related == "clk" and timing_type is not None:
                    limit = floor(pin, timing_type)
                    if limit is not None:
                        seen.add(pin)
            elif table is not None and limit is not None and ("values" in stripped or stripped.startswith('"')):
                def lift(match):
                    value = float(match.group(0))
                    if value < limit:
                        raised[pin] = max(raised.get(pin, 0.0), limit - value)
                        return f"{limit:.2f}"
                    return match.group(0)
                head, quote, rest = line.partition('"')
                line = head + quote + NUMBER.sub(lift, rest)
                if stripped.endswith(");"):
                    table = None
            lines.append(line)

    missing = sorted(name for name in budgets if name not in seen and budgets[name][0] == "input")
    if missing:
        sys.exit(f"budget_view: no setup constraint to clk in the view for {len(missing)} budgeted inputs, "
                 f"such as {missing[0]}")
    with open(arguments.output, "w") as handle:
        handle.write("".join(lines))
    print(f"budget view: {len(seen)} inputs with a budget, {len(raised)} of them raised, by up to "
          f"{max(raised.values(), default=0.0):.1f} ps, clock mean {settings['clock_mean']:.1f} ps")
    return 0


sys.exit(main())
