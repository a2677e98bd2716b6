import hashlib
import os
import shutil
import sys


def digest(path):
    sums = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sums.update(block)
    return sums.hexdigest()


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: handoff.py FOLDER RELEASE COMMIT NAME:SOURCE:RECORD ...")
    folder, release, commit = sys.argv[1:4]
    if not release:
        raise SystemExit("handoff: no release given")
    if not commit:
        raise SystemExit("handoff: no commit given; the hand-off is made from a git checkout")
    files = [entry.split(":") for entry in sys.argv[4:]]
    for entry in files:
        if len(entry) != 3:
            raise SystemExit(f"handoff: {':'.join(entry)} is not NAME:SOURCE:RECORD")
        missing = [path for path in entry[1:] if path != "committed" and not os.path.isfile(path)]
        if missing:
            raise SystemExit(f"handoff: {entry[0]}: {' and '.join(missing)} missing")

    os.makedirs(os.path.join(folder, "records"), exist_ok=True)

    rows = []
    records = {}
    for name, source, record in files:
        shutil.copyfile(source, os.path.join(folder, name))
        if record != "committed" and record not in records:
            records[record] = os.path.join("records", os.path.basename(record))
            if list(records.values()).count(records[record]) > 1:
                raise SystemExit(f"handoff: two stage records named {records[record]}")
            shutil.copyfile(record, os.path.join(folder, records[record]))
        rows.append((name, source, records.get(record, f"committed at {commit}")))
    rows += [(copy, record, "stage record") for record, copy in records.items()]

    sums = {name: digest(os.path.join(folder, name)) for name, _, _ in rows}
    for name, source, _ in rows:
        if digest(source) != sums[name]:
            raise SystemExit(f"handoff: {source} changed while it was copied")

    # NOTES
    notes = [f"Release {release}, made from commit {commit} by make handoff."]
    spefs = sorted(name for name, _, _ in rows if name.endswith(".spef"))
    if len(spefs) > 1 and len({sums[name] for name in spefs}) == 1:
        notes.append(f"{', '.join(spefs)} hold one extraction: the kit has a single set of extraction rules, "
                     "so every corner reads the same parasitics.")
    if any(name.endswith(".lib") for name, _, _ in rows):
        notes.append("Each Liberty view was written in a session of its own corner, from constraints without "
                     "driving cells. Arcs through the SRAM macros rest on typical-only models with a 10% derate "
                     "and are estimates.")
    if any(name.endswith(".func.sdc") for name, _, _ in rows):
        notes.append("The mode constraints (.func.sdc, .shift.sdc, .views.sdc) source the level's .sdc from their "
                     "own folder, which needs no other file. Its port budgets name the register clock pin nearest "
                     "the mean clock arrival at each corner, so view_corner (ss, tt or ff) is set before it is read.")

    with open(os.path.join(folder, "MANIFEST.tsv"), "w") as manifest:
        for note in notes:
            manifest.write(f"# {note}\n")
        manifest.write("file\tsha256\tbytes\tsource\trecord\n")
        for name, source, record in rows:
            size = os.path.getsize(os.path.join(folder, name))
            manifest.write(f"{name}\t{sums[name]}\t{size}\t{source}\t{record}\n")
    print(f"{folder}: {len(rows)} files, manifest written")


if __name__ == "__main__":
    main()
