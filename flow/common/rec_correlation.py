"""Sets a level's final-stage endpoint slacks against sign-off's own, mode by mode.

    rec_correlation.py --runs FOLDER --signoff SIGNOFF_TIMING_FOLDER --label NAME --out TABLE

FOLDER holds MODE_CORNER/ends.tsv for the modes func and shift at ss (setup) and ff (hold), as
rec_correlation.tcl writes them; SIGNOFF_TIMING_FOLDER is the sign-off run's timing folder. Over the union of
the 100 worst endpoints of each reading, the table gives flow minus sign-off (mean, median, range) and the
endpoints that read more than 3 ps better in the flow. It exits 1 if there is one, or if a reading cannot be
read or the two share too few endpoints.
"""
import argparse
import pathlib
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from correlation import read_case, read_signoff  # noqa: E402

WORST = 100
OPTIMISM_PS = 3.0
CHECKS = (("func", "ss", "max", "SS", "setup"), ("func", "ff", "min", "FF", "hold"),
          ("shift", "ss", "max", "SS", "setup"), ("shift", "ff", "min", "FF", "hold"))

parser = argparse.ArgumentParser()
parser.add_argument("--runs", type=pathlib.Path, required=True)
parser.add_argument("--signoff", type=pathlib.Path, required=True)
parser.add_argument("--label", required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()

rows = []
misses = []
for mode, corner, side, upper, check in CHECKS:
    flow = read_case(args.runs / f"{mode}_{corner}" / "ends.tsv", side)
    signoff = read_signoff(args.signoff / mode / upper / "sta.tsv", side)
    shared = [end for end in flow if end in signoff]
    if len(shared) < WORST:
        sys.exit(f"rec_correlation: {args.label} {mode} {check}: only {len(shared)} endpoints timed in both")
    worst = set(sorted(shared, key=flow.get)[:WORST]) | set(sorted(shared, key=signoff.get)[:WORST])
    gaps = {end: flow[end] - signoff[end] for end in worst}
    values = list(gaps.values())
    optimistic = sorted((end for end in worst if gaps[end] > OPTIMISM_PS), key=gaps.get, reverse=True)
    rows.append((mode, f"{check} at {upper}", len(worst), statistics.mean(values), statistics.median(values),
                 min(values), max(values), len(optimistic), min(flow[end] for end in shared),
                 min(signoff[end] for end in shared)))
    for end in optimistic:
        misses.append(f"{args.label} {mode} {check}: {end} flow {flow[end]:+.1f} ps, sign-off {signoff[end]:+.1f} ps")

lines = [f"{args.label}: flow minus sign-off over the union of the {WORST} worst endpoints of each reading (ps)",
         "mode\tcheck\tendpoints\tmean\tmedian\tleast\tmost\tover +3 ps\tflow worst\tsign-off worst"]
for row in rows:
    mode, check, count, mean, median, least, most, over, flow_worst, signoff_worst = row
    lines.append(f"{mode}\t{check}\t{count}\t{mean:+.1f}\t{median:+.1f}\t{least:+.1f}\t{most:+.1f}\t{over}\t"
                 f"{flow_worst:+.1f}\t{signoff_worst:+.1f}")
lines.extend(misses)
args.out.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
