#!/usr/bin/env python3
"""Worst enable slack at the SRAM clock gates after ECO 1 beside the register files' enable pins at release 1.0."""
import argparse
import csv
import re

from rst_table import write_table

CLASSES = [
    ("bank read", r"g_bank\[\d\].*(u_read_gate.u_icg/ENA|u_macro/ren_in)$"),
    ("bank write", r"g_bank\[\d\].*(u_write_gate.u_icg/ENA|u_macro/wen_in)$"),
    ("replica read", r"g_replica\[\d\].*(u_read_gate.u_icg/ENA|u_macro/ren_in)$"),
    ("replica write", r"g_replica\[\d\].*(u_write_gate.u_icg/ENA|u_macro/wen_in)$"),
    ("test enable SE", r"_gate.u_icg/SE$"),
]


def worst(path, column, pattern):
    """The worst slack and the number of pins of one class in one table."""
    with open(path) as table:
        rows = list(csv.DictReader([line for line in table if not line.startswith("#")], delimiter="\t"))
    values = [float(row[column]) for row in rows if re.search(pattern, row["pin"])]
    if not values:
        return "-", 0
    if min(values) == float("inf"):
        return "untimed", len(values)
    return f"{min(values):+.1f}", len(values)


parser = argparse.ArgumentParser()
parser.add_argument("--before", nargs=4, required=True, metavar=("FUNC_SS", "FUNC_FF", "SHIFT_SS", "SHIFT_FF"))
parser.add_argument("--after", nargs=4, required=True, metavar=("FUNC_SS", "FUNC_FF", "SHIFT_SS", "SHIFT_FF"))
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The test enables are shown in shift mode, the functional enables in functional mode.
header = ["Pins", "Mode", "Count", "Setup SS, release 1.0", "Hold FF, release 1.0", "Setup SS, ECO 1", "Hold FF, ECO 1"]
lines = []
for name, pattern in CLASSES:
    shift = name.startswith("test")
    offset = 2 if shift else 0
    cells = [name, "shift" if shift else "func"]
    figures = []
    count = 0
    for paths in (args.before, args.after):
        setup, _ = worst(paths[offset], "setup_ps", pattern)
        hold, count = worst(paths[offset + 1], "hold_ps", pattern)
        figures += [setup, hold]
    lines.append(cells + [str(count)] + figures)
with open(args.out, "w") as out:
    write_table(out, "Worst slack at the gates' enable pins (ECO 1) and the register files' enable pins (release 1.0), ps",
                header, lines)
print(open(args.out).read())
