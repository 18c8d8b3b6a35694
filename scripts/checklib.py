import os
import re
import subprocess
import sys


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, title):
        self.title = title
        self.items = 0
        self.misses = []

    def item(self, name, ok, measured, limit):
        self.items += 1
        if not ok:
            self.misses.append(name)
        verdict = "ok" if ok else "MISS"
        print(f"{verdict:4s}  {name:40s}  {measured:>24s}  limit {limit}", flush=True)
        return ok

    def info(self, name, measured):
        print(f"{'info':4s}  {name:40s}  {measured:>24s}", flush=True)

    def detail(self, text):
        print(f"      {text}", flush=True)

    def finish(self):
        if self.items == 0:
            raise CannotRun("no item was measured")
        print(f"{self.title}: {self.items} items, {len(self.misses)} missed", flush=True)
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
