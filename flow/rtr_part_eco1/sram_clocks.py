#!/usr/bin/env python3
"""SRAM clock arrival and slew before and after ECO 1, at SS and FF, as a reStructuredText table.

Exits 1 where a pin's arrival moved by more than the allowed shift or its slew is over the SRAM view's limit.
"""
import argparse
import csv
import sys


def read_table(path):
    with open(path) as table:
        rows = [line for line in table if not line.startswith("#")]
    return {row["pin"]: row for row in csv.DictReader(rows, delimiter="\t")}


parser = argparse.ArgumentParser()
parser.add_argument("--before", nargs=2, required=True, metavar=("SS", "FF"))
parser.add_argument("--after", nargs=2, required=True, metavar=("SS", "FF"))
parser.add_argument("--shift-ps", type=float, default=10.0)
parser.add_argument("--slew-limit-ps", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

corners = ("SS", "FF")
before = [read_table(path) for path in args.before]
after = [read_table(path) for path in args.after]
misses = []
lines = []
for pin in sorted(before[0]):
    cells = [pin.replace("u_flowlet_pipe.u_table.", "").replace("u_path_select.", "")]
    for corner, old_rows, new_rows in zip(corners, before, after):
        if pin not in new_rows:
            misses.append(f"{pin}: no {corner} row after the ECO")
            cells += ["-"] * 4
            continue
        old, new = old_rows[pin], new_rows[pin]
        shift = float(new["arrival_ps"]) - float(old["arrival_ps"])
        cells += [old["arrival_ps"], new["arrival_ps"], f"{shift:+.1f}", f"{old['slew_ps']} / {new['slew_ps']}"]
        if abs(shift) > args.shift_ps:
            misses.append(f"{pin}: arrival at {corner} moved {shift:+.1f} ps")
        if float(new["slew_ps"]) > args.slew_limit_ps:
            misses.append(f"{pin}: slew at {corner} {new['slew_ps']} ps over {args.slew_limit_ps} ps")
    cells.append(after[0][pin]["driver"] if pin in after[0] else "-")
    lines.append(cells)

header = ["Pin"]
for corner in corners:
    header += [f"{corner} before", f"{corner} after", "Shift", f"{corner} slew before / after"]
header.append("Driver after")
widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
with open(args.out, "w") as out:
    out.write("SRAM clock pins, rising edge, late arrival and slew in ps\n\n")
    out.write(rule + "\n")
    out.write("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in lines:
        out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n")

for miss in misses:
    print("MISS", miss)
print(f"{len(lines)} SRAM clock pins, {len(misses)} misses")
sys.exit(1 if misses else 0)
