import re

from checklib import CannotRun, need_file

# pin shape orientations
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_pins(path):
    # die outline and first shape of each pin
    need_file(path, "DEF")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CannotRun(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    declared = int(section.group(1))
    pins = {}
    for statement in section.group(2).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise CannotRun(f"unparsed PINS statement in {path}: {statement.strip()[:80]}")
        name = unescape(tokens[1])
        pin = {"name": name, "layer": None, "rect": None, "point": None, "orient": None, "use": "SIGNAL",
               "direction": None}
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword == "LAYER" and pin["layer"] is None:
                    numbers = [int(value) for value in tokens[index + 3:index + 13] if re.fullmatch(r"-?\d+", value)]
                    if len(numbers) < 4:
                        raise CannotRun(f"unparsed LAYER of pin {name} in {path}")
                    pin["layer"] = tokens[index + 2]
                    pin["rect"] = numbers[:4]
                elif keyword in ("PLACED", "FIXED", "COVER") and pin["point"] is None:
                    pin["point"] = (int(tokens[index + 3]), int(tokens[index + 4]))
                    pin["orient"] = tokens[index + 6]
                elif keyword == "USE":
                    pin["use"] = tokens[index + 2]
                elif keyword == "DIRECTION":
                    pin["direction"] = tokens[index + 2]
            index += 1
        pins[name] = pin
    if len(pins) != declared:
        raise CannotRun(f"{path} declares {declared} pins and holds {len(pins)}")
    outline = tuple(int(value) for value in die.groups())
    return int(units.group(1)), outline, pins


def placed_rect(pin):
    if pin["rect"] is None or pin["point"] is None:
        return None
    if pin["orient"] not in TRANSFORMS:
        raise CannotRun(f"pin {pin['name']} has the unknown orientation {pin['orient']}")
    transform = TRANSFORMS[pin["orient"]]
    x0, y0, x1, y1 = pin["rect"]
    corners = [transform(x0, y0), transform(x1, y1)]
    px, py = pin["point"]
    xs = [px + x for x, _ in corners]
    ys = [py + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)
