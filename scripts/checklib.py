import os
import re
import subprocess
import sys


class CannotRun(Exception):
    pass


def read_open_items(path, title):
    # Known misses that stay open, one a line: check title | item | recorded value | reason.
    # A listed item reads OPEN while its value is no worse than the recorded one; a worse value is a MISS.
    need_file(path, "list of open items")
    items = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 4 or not all(fields):
                raise CannotRun(f"{path} line {number}: not 'check | item | recorded value | reason'")
            try:
                recorded = float(fields[2])
            except ValueError:
                raise CannotRun(f"{path} line {number}: recorded value {fields[2]!r} is no number")
            if fields[0] == title:
                items[fields[1]] = (recorded, fields[3])
    return items


class Report:
    def __init__(self, title, open_items=None):
        self.title = title
        self.items = 0
        self.misses = []
        self.open = {} if open_items is None else read_open_items(open_items, title)
        self.seen_open = set()

    def item(self, name, ok, measured, limit, value=None):
        # value: the measured figure as a number, where a higher one is worse; needed for an item listed as open
        self.items += 1
        verdict = "ok" if ok else "MISS"
        note = None
        if name in self.open:
            self.seen_open.add(name)
            recorded, reason = self.open[name]
            if ok:
                verdict = "MISS"
                note = "listed as open but met: take it off the list of open items"
            elif value is None:
                raise CannotRun(f"item {name!r} is listed as open but the check gives no value to hold it to")
            elif value <= recorded:
                verdict = "OPEN"
                note = f"open at {recorded:g} as recorded: {reason}"
            else:
                note = f"worse than the {recorded:g} recorded for this open item"
        if verdict == "MISS":
            self.misses.append(name)
        print(f"{verdict:4s}  {name:40s}  {measured:>24s}  limit {limit}", flush=True)
        if note:
            self.detail(note)
        return ok

    def info(self, name, measured):
        print(f"{'info':4s}  {name:40s}  {measured:>24s}", flush=True)

    def detail(self, text):
        print(f"      {text}", flush=True)

    def finish(self):
        if self.items == 0:
            raise CannotRun("no item was measured")
        unmeasured = sorted(set(self.open) - self.seen_open)
        if unmeasured:
            raise CannotRun(f"open items that no check measured: {', '.join(unmeasured)}")
        opened = len(self.seen_open) - len([name for name in self.seen_open if name in self.misses])
        print(f"{self.title}: {self.items} items, {len(self.misses)} missed, {opened} open", flush=True)
        return 0 if not self.misses else 1


def run(main):
    # every failure to read or parse ends as exit 2, never as a pass
    try:
        code = main()
    except CannotRun as error:
        print(f"ERROR  cannot run: {error}", flush=True)
        code = 2
    except Exception as error:
        print(f"ERROR  cannot run: {type(error).__name__}: {error}", flush=True)
        code = 2
    sys.exit(code)


def need_file(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"{what} {path!r} is missing or empty")
    return path


def flow_settings(config, names):
    # values as the flow's own make sees them
    need_file(config, "flow config")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not os.path.isfile(os.path.join(flow_home, "Makefile")):
        raise CannotRun("FLOW_HOME does not hold the flow's Makefile")
    command = ["make", "--no-print-directory", "-s", "-f", os.path.join(flow_home, "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath(config)}"]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise CannotRun(f"the flow could not evaluate {config}: {result.stderr.strip()[-400:]}")
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^([A-Za-z_0-9]+): ?(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise CannotRun(f"the flow printed no value for {' '.join(missing)}")
    return values


def lef_list(settings):
    paths = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
    return list(dict.fromkeys(path for path in paths if path))
