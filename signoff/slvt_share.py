import os
import re
import sys

# Fill, decap and taps are not logic, and macros have no threshold flavour.
if len(sys.argv) < 2:
    raise SystemExit("usage: slvt_share.py LAYOUT.def ...")
failures = 0
for path in sys.argv[1:]:
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    flavours = {}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        match = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if not match or re.match(r"(FILLER|DECAP|TAPCELL)", match.group(1)):
            continue
        flavours[match.group(2)] = flavours.get(match.group(2), 0) + 1
    cells = sum(flavours.values())
    share = 100.0 * flavours.get("SL", 0) / cells if cells else 100.0
    ok = cells > 0 and share <= 35.0
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'}  {path}: SLVT {share:.1f}% of {cells} cells, at most 35% ({flavours})")
print("SLVT SHARE PASS" if failures == 0 else f"SLVT SHARE FAIL: {failures}")
sys.exit(1 if failures else 0)
