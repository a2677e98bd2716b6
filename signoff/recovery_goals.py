"""The recovery goals, counted in the final DEFs.

    recovery_goals.py part LAYOUT.def ... tile LAYOUT.def ...

A partition holds at most 17,000 placed cells, at most 9.0% of them SLVT and at most 800 hold cells; a tile at
most 1,520 hold cells of its own. Placed cells are the standard cells less fill, decap and taps; hold cells are
the instances that hold repair names hold*. Prints one line a layout and exits 1 if a goal is missed.
"""
import os
import re
import sys

GOALS = {"part": {"placed": 17000, "slvt_pct": 9.0, "hold": 800}, "tile": {"hold": 1520}}


def count(path):
    if not os.path.exists(path):
        sys.exit(f"recovery goals: {path} is missing")
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"recovery goals: {path} has no COMPONENTS section")
    placed = slvt = hold = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        match = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL)$", master)
        if not match or re.match(r"(FILLER|DECAP|TAPCELL)", match.group(1)):
            continue
        placed += 1
        slvt += match.group(2) == "SL"
        hold += name.startswith("hold")
    if not placed:
        sys.exit(f"recovery goals: {path} places no standard cell")
    return {"placed": placed, "slvt_pct": 100.0 * slvt / placed, "hold": hold}


level = None
misses = 0
layouts = 0
for word in sys.argv[1:]:
    if word in GOALS:
        level = word
        continue
    if level is None:
        sys.exit("usage: recovery_goals.py part LAYOUT.def ... tile LAYOUT.def ...")
    figures = count(word)
    layouts += 1
    parts = []
    for name, limit in GOALS[level].items():
        value = figures[name]
        ok = value <= limit
        misses += not ok
        shown = f"{value:.1f}%" if name == "slvt_pct" else f"{value}"
        parts.append(f"{name} {shown} (at most {limit}){'' if ok else ' MISSED'}")
    print(f"{word}: " + ", ".join(parts))
if not layouts:
    sys.exit("recovery goals: no layout given")
print("RECOVERY GOALS PASS" if not misses else f"RECOVERY GOALS FAIL: {misses} missed")
sys.exit(1 if misses else 0)
