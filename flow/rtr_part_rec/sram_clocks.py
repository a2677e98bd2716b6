"""Sets each SRAM clock pin of the recovery layout beside release 1.0's, at SS and FF.

    sram_clocks.py --before SS FF --after SS FF --slew-limit-ps PS --out FILE

The tables are flow/rtr_part_rec/sram_clocks.tcl's. A fresh clock tree has its own insertion delay, which the
tile takes up when it times the partition's clock against its port registers, so each pin is judged by its
arrival less the mean arrival of the partition's register clock pins: a pin whose offset moved more than
--shift-ps (10) from release 1.0's, or whose slew is over the limit, is a miss, and the script exits 1. The
absolute arrivals are given beside.
"""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", nargs=2, required=True, metavar=("SS", "FF"))
parser.add_argument("--after", nargs=2, required=True, metavar=("SS", "FF"))
parser.add_argument("--shift-ps", type=float, default=10.0)
parser.add_argument("--slew-limit-ps", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_table(path):
    with open(path) as table:
        rows = [line for line in table if not line.startswith("#")]
    pins, mean = {}, None
    for row in csv.DictReader(rows, delimiter="\t"):
        if row["kind"] == "sram":
            pins[row["pin"]] = (float(row["arrival_ps"]), float(row["slew_ps"]))
        elif row["kind"] == "registers":
            mean = float(row["arrival_ps"])
    if not pins or mean is None:
        sys.exit(f"sram clocks: {path} has no SRAM pin or no register mean")
    return pins, mean


lines = ["SRAM clock pins, rising edge, in ps: late arrival, its offset from the mean register clock arrival, and slew",
         ""]
misses = []
for corner, before_path, after_path in (("SS", args.before[0], args.after[0]), ("FF", args.before[1], args.after[1])):
    before, before_mean = read_table(before_path)
    after, after_mean = read_table(after_path)
    if set(before) != set(after):
        sys.exit(f"sram clocks: the tables at {corner} name different pins")
    lines.append(f"{corner}: mean register clock arrival {before_mean:.1f} in release 1.0, {after_mean:.1f} in the recovery layout")
    lines.append("pin\tarrival 1.0\tarrival rec\toffset 1.0\toffset rec\toffset moved\tslew rec")
    for pin in sorted(before):
        (arrival_before, _), (arrival_after, slew_after) = before[pin], after[pin]
        offset_before, offset_after = arrival_before - before_mean, arrival_after - after_mean
        moved = offset_after - offset_before
        lines.append(f"{pin}\t{arrival_before:.1f}\t{arrival_after:.1f}\t{offset_before:+.1f}\t{offset_after:+.1f}\t"
                     f"{moved:+.1f}\t{slew_after:.1f}")
        if abs(moved) > args.shift_ps:
            misses.append(f"MISS {pin}: offset at {corner} moved {moved:+.1f} ps")
        if slew_after > args.slew_limit_ps:
            misses.append(f"MISS {pin}: slew at {corner} {slew_after:.1f} ps over {args.slew_limit_ps} ps")
    lines.append("")
lines.extend(misses)
lines.append(f"{len(before)} SRAM clock pins, {len(misses)} misses")
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[-len(misses) - 1:]))
sys.exit(1 if misses else 0)
