import collections
import re

from checklib import CannotRun, need_file

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
            "localparam", "defparam", "specify", "initial", "always", "genvar", "integer"}


def leaf_counts(paths):
    # leaf cells through the hierarchy
    text = ""
    for path in paths:
        need_file(path, "netlist")
        with open(path) as handle:
            text += handle.read() + "\n"
    path = " ".join(paths)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        children = collections.Counter()
        statements = body.split(";")[1:]
        for statement in statements:
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                continue
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                             statement, re.S)
            if not found:
                raise CannotRun(f"unparsed statement in module {name} of {path}: {' '.join(words)[:80]}")
            children[found.group(1)] += 1
        modules[name] = children
    if not modules:
        raise CannotRun(f"{path} defines no module")
    instantiated = {child for children in modules.values() for child in children}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top modules: {' '.join(tops[:5])}")
    flat = collections.Counter()

    def expand(name, count):
        for child, number in modules[name].items():
            if child in modules:
                expand(child, count * number)
            else:
                flat[child] += count * number

    expand(tops[0], 1)
    return flat
