"""Sets a partition's endpoint slacks at the placement and clock tree stages, under each aim, against the
final layout's sign-off slacks.

    stage_correlation.py --runs FOLDER --signoff SIGNOFF_TIMING_FOLDER --out TABLE

FOLDER holds STAGE_AIM_CORNER/ends.tsv from stage_correlation.tcl. For each stage, aim and check (setup at SS,
hold at FF, functional mode), the table gives the stage's reading minus sign-off's over the 100 worst endpoints
of the stage's reading: mean, median, least and most, and how many lie within 5 ps.
"""
import argparse
import pathlib
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from correlation import read_case, read_signoff  # noqa: E402

WORST = 100
parser = argparse.ArgumentParser()
parser.add_argument("--runs", type=pathlib.Path, required=True)
parser.add_argument("--signoff", type=pathlib.Path, required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()

runs = sorted(path.name for path in args.runs.iterdir() if (path / "ends.tsv").is_file())
if not runs:
    sys.exit(f"stage correlation: no run in {args.runs}")
lines = [f"stage reading minus sign-off's final reading over the {WORST} worst endpoints of the stage (ps)",
         "stage\taim\tcheck\tmean\tmedian\tleast\tmost\twithin 5 ps"]
for run in runs:
    stage, aim, corner = run.split("_")
    side, upper, check = ("max", "SS", "setup") if corner == "ss" else ("min", "FF", "hold")
    reading = read_case(args.runs / run / "ends.tsv", side)
    signoff = read_signoff(args.signoff / "func" / upper / "sta.tsv", side)
    shared = [end for end in reading if end in signoff]
    if len(shared) < WORST:
        sys.exit(f"stage correlation: {run} shares only {len(shared)} endpoints with sign-off")
    gaps = [reading[end] - signoff[end] for end in sorted(shared, key=reading.get)[:WORST]]
    lines.append(f"{stage}\t{aim}\t{check} at {upper}\t{statistics.mean(gaps):+.1f}\t{statistics.median(gaps):+.1f}\t"
                 f"{min(gaps):+.1f}\t{max(gaps):+.1f}\t{sum(abs(gap) <= 5 for gap in gaps)}")
args.out.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
