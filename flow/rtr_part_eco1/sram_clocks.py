#!/usr/bin/env python3
"""SRAM clock arrival and slew before and after ECO 1, at SS and FF, as reStructuredText tables, with the
register leaves that shared a net with an SRAM clock driver at release 1.0.

Exits 1 where a pin's arrival, or that of a leaf on a net that the ECO split, moved by more than the
allowed shift, or where a pin's slew is over the SRAM view's limit.
"""
import argparse
import csv
import sys

from rst_table import write_table


def read_table(path):
    with open(path) as table:
        rows = [line for line in table if not line.startswith("#")]
    return {row["pin"]: row for row in csv.DictReader(rows, delimiter="\t")}


parser = argparse.ArgumentParser()
parser.add_argument("--before", nargs=2, required=True, metavar=("SS", "FF"))
parser.add_argument("--after", nargs=2, required=True, metavar=("SS", "FF"))
parser.add_argument("--shift-ps", type=float, default=10.0)
parser.add_argument("--slew-limit-ps", type=float, required=True)
parser.add_argument("--split-nets", nargs="*", default=[], metavar="NET")
parser.add_argument("--out", required=True)
args = parser.parse_args()

corners = ("SS", "FF")
before = [read_table(path) for path in args.before]
after = [read_table(path) for path in args.after]
misses = []


def compare(keys, label, judged):
    """Table rows of KEYS at both corners, with each miss of the shift or slew limit among JUDGED noted."""
    lines = []
    for key in keys:
        cells = [key.replace("u_flowlet_pipe.u_table.", "").replace("u_path_select.", "")]
        for corner, old_rows, new_rows in zip(corners, before, after):
            if key not in new_rows:
                misses.append(f"{key}: no {corner} row after the ECO")
                cells += ["-"] * 4
                continue
            old, new = old_rows[key], new_rows[key]
            shift = float(new["arrival_ps"]) - float(old["arrival_ps"])
            cells += [old["arrival_ps"], new["arrival_ps"], f"{shift:+.1f}", f"{old['slew_ps']} / {new['slew_ps']}"]
            if abs(shift) > args.shift_ps and key in judged:
                misses.append(f"{label} {key}: arrival at {corner} moved {shift:+.1f} ps")
            if label == "pin" and float(new["slew_ps"]) > args.slew_limit_ps:
                misses.append(f"{key}: slew at {corner} {new['slew_ps']} ps over {args.slew_limit_ps} ps")
        cells.append(after[0][key]["driver"] if key in after[0] else "-")
        lines.append(cells)
    return lines


def clock_header(first, last=()):
    header = [first]
    for corner in corners:
        header += [f"{corner} before", f"{corner} after", "Shift", f"{corner} slew before / after"]
    return header + ["Driver after"] + list(last)


# Register leaves are tabled where release 1.0 hung them beside an SRAM clock driver, and held to the shift
# where the ECO split that net, to show that the copied buffer gives them back their own load.
pins = sorted(key for key, row in before[0].items() if row.get("kind", "sram") == "sram")
leaves = sorted(key for key, row in before[0].items() if row.get("kind") == "leaf" and row["beside_sram"] != "-")
split = {key for key in leaves if before[0][key]["beside_sram"] in args.split_nets}
pin_lines = compare(pins, "pin", set(pins))
leaf_lines = compare(leaves, "leaf", split)
for key, line in zip(leaves, leaf_lines):
    line.append(before[0][key]["beside_sram"] + (" (split)" if key in split else ""))
with open(args.out, "w") as out:
    write_table(out, "SRAM clock pins, rising edge, late arrival and slew in ps", clock_header("Pin"), pin_lines)
    if leaf_lines:
        out.write("\n")
        write_table(out, "Register leaves beside the SRAM clock drivers, latest register clock pin, rising edge, in ps",
                    clock_header("Leaf net", ["Beside SRAMs on"]), leaf_lines)

for miss in misses:
    print("MISS", miss)
print(f"{len(pin_lines)} SRAM clock pins, {len(leaf_lines)} register leaves ({len(split)} on split nets), "
      f"{len(misses)} misses")
sys.exit(1 if misses else 0)
