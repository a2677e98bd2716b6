import collections
import os
import re
import sys


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


Pin = collections.namedtuple("Pin", "shapes places net direction")


def read(path):
    with open(path) as file:
        text = file.read()
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not area:
        raise SystemExit(f"{path}: no DIEAREA")
    die = [int(v) for v in area.groups()]
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        shapes = tuple(re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement))
        places = tuple(re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement))
        if not places:
            raise SystemExit(f"{path}: pin {name} is not placed")
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        pins[name] = Pin(shapes, places, net.group(1) if net else None, direction.group(1) if direction else None)
    return die, pins


def microns(path):
    with open(path) as file:
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", file.read(), re.M)
    if not units:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS")
    return int(units.group(1))


def side(die, pin):
    x, y = int(pin[1][0][0]), int(pin[1][0][1])
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


# South, east and west pins keep their exact shapes and places; north pins keep their order.
def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        raise SystemExit("usage: pin_revisions.py BASE.def SHRUNK.def [BASE.def SHRUNK.def ...]")
    failures = 0
    for base_path, shrunk_path in zip(sys.argv[1::2], sys.argv[2::2]):
        absent = [path for path in (base_path, shrunk_path) if not os.path.exists(path)]
        if absent:
            print(f"FAIL  {shrunk_path}: {' and '.join(absent)} missing")
            failures += 1
            continue
        base_die, base = read(base_path)
        shrunk_die, shrunk = read(shrunk_path)
        moved = [name for name, pin in base.items() if side(base_die, pin) != "north" and shrunk.get(name) != pin]
        added = sorted(set(shrunk) - set(base))
        base_north = sorted((int(pin[1][0][0]), name) for name, pin in base.items() if side(base_die, pin) == "north")
        shrunk_north = sorted((int(pin[1][0][0]), name) for name, pin in shrunk.items() if side(shrunk_die, pin) == "north")
        reordered = [b for (_, b), (_, s) in zip(base_north, shrunk_north) if b != s]
        if len(base_north) != len(shrunk_north):
            reordered.append(f"{len(base_north)} north pins against {len(shrunk_north)}")
        for label, items in (("south, east and west pins moved or changed", moved), ("pins added", added), ("north pins out of order", reordered)):
            print(f"{'PASS' if not items else 'FAIL'}  {shrunk_path}: {len(items)} {label} {items[:8]}")
            failures += bool(items)
    print("PIN REVISIONS PASS" if failures == 0 else f"PIN REVISIONS FAIL: {failures}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
