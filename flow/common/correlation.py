"""Sets the partition's endpoint slacks in each correlation case against sign-off's own."""

import argparse
import pathlib
import statistics
import sys

SIDES = {"ss": ("max", "SS", "setup"), "ff": ("min", "FF", "hold")}
CASES = ["flow", "spef", "sdc", "libs", "session", "aim", "share", "coupling", "stacks", "placed", "plain", "eco", "signoff"]
WORST = 100


def read_case(path, side):
    slacks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["side", "endpoint", "slack_ps", "startpoint"]:
            sys.exit(f"correlation: {path} has no header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] != side:
                sys.exit(f"correlation: {path}:{number} cannot be read")
            slacks[fields[1]] = float(fields[2])
    if not slacks:
        sys.exit(f"correlation: {path} holds no endpoint")
    return slacks


def read_signoff(path, side):
    slacks = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                sys.exit(f"correlation: {path}:{number} cannot be read")
            # Sign-off keeps the worst check of each endpoint, in ns.
            slack = float(fields[4]) * 1000
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        sys.exit(f"correlation: {path} holds no {side} slack")
    return slacks


def read_paths(path):
    """Each report's points as (pin, slew, delay, time), and its summary lines by name."""
    reports = []
    for text in path.read_text().split("Startpoint:")[1:]:
        points, totals = [], {}
        for line in text.splitlines():
            words = line.split()
            if "(" in line and ("^" in words or "v" in words):
                edge = words.index("^") if "^" in words else words.index("v")
                numbers = [float(word) for word in words[:edge]]
                if len(numbers) < 3:
                    sys.exit(f"correlation: {path} has a point without slew, delay and time: {line.strip()}")
                points.append((words[edge + 1], *numbers[-3:]))
            for name in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                         "library hold time", "data arrival time", "slack"):
                if line.rstrip().endswith(name) or f"{name} (" in line:
                    totals[name] = float(words[0]) if name != "data arrival time" else float(words[-4])
        if not points or "slack" not in totals:
            sys.exit(f"correlation: a path in {path} cannot be read")
        reports.append((points, totals))
    return reports


def steps(label, flow_path, eco_path):
    """The same path in the flow's reading and in the ECO's, point by point and by its parts."""
    (flow_points, flow_totals), (eco_points, eco_totals) = flow_path, eco_path
    lines = [f"{label}: point, flow slew, eco slew, flow delay, eco delay, delay gap"]
    eco_by_pin = {}
    for point in eco_points:
        eco_by_pin.setdefault(point[0], []).append(point)
    seen = {}
    for pin, slew, delay, time in flow_points:
        count = seen[pin] = seen.get(pin, -1) + 1
        if len(eco_by_pin.get(pin, [])) <= count:
            sys.exit(f"correlation: {label} passes {pin} in the flow's reading alone")
        _, eco_slew, eco_delay, _ = eco_by_pin[pin][count]
        lines.append(f"  {pin}\t{slew:.1f}\t{eco_slew:.1f}\t{delay:.1f}\t{eco_delay:.1f}\t{delay - eco_delay:+.1f}")
    # The launch register's clock pin is the last clock point ahead of the data.
    launch = next(index for index, point in enumerate(flow_points) if point[0].endswith("/CLK"))
    capture = len(flow_points) - 1
    lines.append(f"  launch clock at the register\t{flow_points[launch][3]:.1f}\t{eco_points[launch][3]:.1f}")
    data = [point for point in flow_points if "u_macro/" in point[0] and "clk" not in point[0]]
    eco_data = [point for point in eco_points if "u_macro/" in point[0] and "clk" not in point[0]]
    if not data or not eco_data:
        sys.exit(f"correlation: {label} has no data pin at the macro")
    lines.append(f"  data arrival at the macro\t{data[0][3]:.1f}\t{eco_data[0][3]:.1f}")
    lines.append(f"  clock arrival at the macro\t{flow_points[capture][3]:.1f}\t{eco_points[capture][3]:.1f}")
    for name in ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time", "slack"):
        if name in flow_totals:
            lines.append(f"  {name}\t{flow_totals[name]:.1f}\t{eco_totals[name]:.1f}")
    return lines


def summary(label, ends, case, signoff):
    gaps = [case[end] - signoff[end] for end in ends]
    return (f"  {label:<9} {statistics.mean(gaps):+8.1f} {statistics.median(gaps):+8.1f} "
            f"{min(gaps):+8.1f} {max(gaps):+8.1f} {sum(abs(gap) <= 5 for gap in gaps):>5}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    lines = []
    for corner, (side, upper, check) in SIDES.items():
        signoff = read_signoff(arguments.signoff / upper / "sta.tsv", side)
        cases = {name: read_case(arguments.runs / f"{corner}_{name}" / "ends.tsv", side) for name in CASES}

        # NAMED ENDPOINTS
        lines.append(f"{check} at {upper}, named endpoints (ps): case, then slack and its gap to sign-off")
        for pin in arguments.pins:
            if pin not in signoff:
                sys.exit(f"correlation: sign-off has no {side} slack at {pin}")
            lines.append(f"  {pin}: sign-off {signoff[pin]:+.1f}")
            for name, slacks in cases.items():
                if pin not in slacks:
                    sys.exit(f"correlation: case {name} has no {side} slack at {pin}")
                lines.append(f"    {name:<9} {slacks[pin]:+8.1f} {slacks[pin] - signoff[pin]:+8.1f}")

        # WORST ENDPOINTS
        # The 100 worst of the flow's reading, which are the ones its repairs worked on, and the 100 worst of
        # sign-off's reading, each compared in every case on the endpoints that both time.
        shared = [end for end in cases["flow"] if end in signoff]
        if len(shared) < WORST:
            sys.exit(f"correlation: only {len(shared)} {side} endpoints are timed in both")
        flow_worst = sorted(shared, key=cases["flow"].get)[:WORST]
        signoff_worst = sorted((end for end in signoff if all(end in slacks for slacks in cases.values())),
                               key=signoff.get)[:WORST]
        for title, ends in (("flow's", flow_worst), ("sign-off's", signoff_worst)):
            lines.append(f"{check} at {upper}, {WORST} worst endpoints of the {title} reading, "
                         "case minus sign-off (ps): mean, median, least, most, within 5 ps")
            for name, slacks in cases.items():
                if any(end not in slacks for end in ends):
                    lines.append(f"  {name:<9} times other endpoints")
                    continue
                lines.append(summary(name, ends, slacks, signoff))

        # SAME PATH STEP BY STEP
        # The named startpoints are sign-off's worst at setup, so only setup is set out point by point.
        flow_paths = read_paths(arguments.runs / f"{corner}_flow" / "paths.rpt")
        eco_paths = read_paths(arguments.runs / f"{corner}_eco" / "paths.rpt")
        if len(flow_paths) != 2 * len(arguments.pins) or len(eco_paths) != len(flow_paths):
            sys.exit(f"correlation: the path reports at {upper} do not hold two paths an endpoint")
        for number, pin in enumerate(arguments.pins if side == "max" else []):
            lines.extend(steps(f"{check} at {upper}, path to {pin} from sign-off's startpoint (ps)",
                               flow_paths[2 * number + 1], eco_paths[2 * number + 1]))

        lines.append(f"{check} at {upper}, {WORST} worst endpoints of the flow's reading (ps)")
        lines.append("  endpoint\tflow\teco\tsign-off\tflow - sign-off\teco - sign-off")
        for end in flow_worst:
            flow, eco, final = cases["flow"][end], cases["eco"][end], signoff[end]
            lines.append(f"  {end}\t{flow:+.1f}\t{eco:+.1f}\t{final:+.1f}\t{flow - final:+.1f}\t{eco - final:+.1f}")
        lines.append("")

    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if "\t" not in line))


if __name__ == "__main__":
    main()
