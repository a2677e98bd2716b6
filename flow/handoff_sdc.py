import csv
import os
import re
import sys

COMMAND_SOURCE = "source /opt/signoff/sdc.tcl"
COMMAND_CALL = "set outside [at_mean_arrival clk]"
CORNERS = ("ss", "tt", "ff")


def read_reference(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if len(rows) != 1:
        raise SystemExit(f"{path}: expected one row, found {len(rows)}")
    return rows[0]


def mode_of(mode_file):
    return mode_file.rsplit(".", 2)[-2]


# STANDALONE SDC
# The committed file without the sign-off command's sdc.tcl, and its one at_mean_arrival call replaced by a
# table of the reference pins that the call chose in each session of a mode and corner.
def write(committed, output, release, commit, references):
    pins = {}
    for path in references:
        row = read_reference(path)
        if row["reference_pin"] == "none":
            raise SystemExit(f"{path}: at_mean_arrival named no reference pin; the clock was not propagated")
        key = (row["corner"], mode_of(row["mode_file"]))
        if key in pins:
            raise SystemExit(f"{path}: a second session of {key[1]} at {key[0]}")
        pins[key] = row["reference_pin"]
    modes = sorted({mode for _, mode in pins})
    missing = [f"{mode} at {corner}" for corner in CORNERS for mode in modes if (corner, mode) not in pins]
    if missing:
        raise SystemExit(f"no reference pin for {', '.join(missing)}")

    with open(committed) as file:
        lines = file.read().splitlines()
    for needed in (COMMAND_SOURCE, COMMAND_CALL):
        if lines.count(needed) != 1:
            raise SystemExit(f"{committed}: '{needed}' found {lines.count(needed)} times, expected once")
    if any("/opt/signoff" in line or "at_mean_arrival" in line for line in lines
           if line not in (COMMAND_SOURCE, COMMAND_CALL)):
        raise SystemExit(f"{committed}: sdc.tcl is used beyond its one call")

    name = os.path.basename(committed)
    level = name[:-len(".sdc")]
    table = ["set reference_pins {"]
    for corner in CORNERS:
        table.append(f"    {corner} {{" + " ".join(f"{mode} {{{pins[corner, mode]}}}" for mode in modes) + "}")
    table.append("}")
    reference = [
        "# PORT BUDGET REFERENCE",
        "# The budgets count from the register clock pin nearest the mean clock arrival. That pin differs by",
        "# corner and mode, so it is listed for each, and view_corner must be set before the mode file is read.",
        "if {![info exists view_corner] || $view_corner ni {ss tt ff}} {",
        f"    error \"{name}: set view_corner to ss, tt or ff before reading this file\"",
        "}",
        f"if {{$constraint_mode ni {{{' '.join(modes)}}}}} {{",
        f"    error \"{name}: read it through " + " or ".join(f"{level}.{mode}.sdc" for mode in modes) + "\"",
        "}",
        *table,
        "",
        "# The pins were chosen on the built tree, which at_mean_arrival propagates.",
        "set_propagated_clock [all_clocks]",
        "set outside [list -clock clk -reference_pin [get_pins [dict get $reference_pins $view_corner $constraint_mode]]]",
    ]

    text = [f"# Written by make handoff (flow/handoff_sdc.py) from {committed}, release {release} at commit {commit}."]
    for line in lines:
        if line == COMMAND_SOURCE:
            continue
        text.extend(reference if line == COMMAND_CALL else [line])
    while len(text) > 1 and text[1] == "":
        del text[1]
    text.insert(1, "")
    with open(output, "w") as file:
        file.write("\n".join(text) + "\n")
    print(f"{output}: reference pins of {len(pins)} sessions written")


# COMPARISON
# Each session pair must read without a message, give every port that is not a clock its -min and -max
# delay, report the same from check_setup, and write the same effective constraints.
def effective(path):
    with open(path) as file:
        return [line for line in file.read().splitlines() if not line.startswith("#")]


def delayed_ports(lines):
    found = {}
    for line in lines:
        match = re.match(r"set_(input|output)_delay (.*)\[get_ports \{(.+)\}\]$", line)
        if match:
            sides = {side for side in ("min", "max") if f" -{side} " in f" {match.group(2)} "}
            found.setdefault(match.group(3), set()).update(sides or {"min", "max"})
    return found


def session_faults(folder):
    faults = []
    log = os.path.join(folder, "session.log")
    if not os.path.isfile(log):
        return [f"{log} missing"]
    with open(log) as file:
        text = file.read()
    read = re.search(r"^SDC READ BEGIN .*?$(.*?)^SDC READ END$", text, re.S | re.M)
    if not read:
        faults.append("the read did not finish")
    else:
        faults += [f"message in the read: {line.strip()}" for line in read.group(1).splitlines() if line.strip()]
    if not os.path.isfile(os.path.join(folder, "check_setup.rpt")):
        faults.append("check_setup.rpt missing")
    return faults


def check_setup(folder):
    with open(os.path.join(folder, "check_setup.rpt")) as file:
        lines = file.read().splitlines()
    return lines, (lines[0].strip() if lines else "clean")


def compare(measured_dir, standalone_dir, sessions):
    failed = False
    print("session\treference pin\tarrival_ps\tports with both delays\tcheck_setup\tresult")
    for session in sessions:
        measured = os.path.join(measured_dir, session)
        standalone = os.path.join(standalone_dir, session)
        faults = session_faults(measured) + session_faults(standalone)
        pin, arrival, counted, setup = "-", "-", "-", "-"
        try:
            before = effective(os.path.join(measured, "effective.sdc"))
            after = effective(os.path.join(standalone, "effective.sdc"))
            theirs = read_reference(os.path.join(measured, "reference.tsv"))
            ours = read_reference(os.path.join(standalone, "reference.tsv"))
            with open(os.path.join(standalone, "ports.tsv")) as file:
                ports = [line.split("\t") for line in file.read().splitlines()]
            (their_setup, _), (our_setup, setup) = check_setup(measured), check_setup(standalone)
        except (OSError, SystemExit) as error:
            faults.append(str(error))
        else:
            pin, arrival = ours["reference_pin"], ours["arrival_ps"]
            if (pin, arrival) != (theirs["reference_pin"], theirs["arrival_ps"]):
                faults.append(f"reference {pin} at {arrival} ps, at_mean_arrival's {theirs['reference_pin']} "
                              f"at {theirs['arrival_ps']} ps")
            delays = delayed_ports(after)
            budgeted = [name for name, _, clock in ports if clock == "0"]
            short = [name for name in budgeted if delays.get(name) != {"min", "max"}]
            counted = f"{len(budgeted) - len(short)} of {len(budgeted)}"
            if short:
                faults.append(f"{len(short)} ports without both delays, first {short[0]}")
            if our_setup != their_setup:
                faults.append(f"check_setup gives '{setup}', with at_mean_arrival "
                              f"'{their_setup[0] if their_setup else 'clean'}'")
            missing = [line for line in before if line not in after]
            added = [line for line in after if line not in before]
            if missing or added or len(before) != len(after):
                faults.append(f"{len(missing)} constraints missing, {len(added)} added, "
                              f"first: {(missing + ['-'])[0]} | {(added + ['-'])[0]}")
        print(f"{session}\t{pin}\t{arrival}\t{counted}\t{setup}\t{'same' if not faults else 'FAIL'}")
        for fault in faults:
            print(f"  {session}: {fault}")
        failed = failed or bool(faults)
    if failed:
        raise SystemExit("the standalone constraints differ from those with at_mean_arrival")


def main():
    if len(sys.argv) >= 7 and sys.argv[1] == "write":
        write(*sys.argv[2:6], sys.argv[6:])
    elif len(sys.argv) >= 5 and sys.argv[1] == "compare":
        compare(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        raise SystemExit("usage: handoff_sdc.py write COMMITTED OUTPUT RELEASE COMMIT REFERENCE.tsv ...\n"
                         "       handoff_sdc.py compare MEASURED_DIR STANDALONE_DIR SESSION ...")


if __name__ == "__main__":
    main()
