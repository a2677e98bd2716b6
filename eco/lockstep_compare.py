#!/usr/bin/env python3

import re
import sys

VALUE = re.compile(r"[0-9a-fxzXZ]+")


class TraceError(Exception):
    pass


def read_header(path, handle):
    line = handle.readline()
    fields = line.split()
    if not fields or fields[0] != "ports" or len(fields) < 2:
        raise TraceError(f"{path}:1: no port header")
    ports = []
    for field in fields[1:]:
        name, _, width = field.rpartition(":")
        if not name or not width.isdigit() or int(width) == 0:
            raise TraceError(f"{path}:1: unparsed port {field!r}")
        ports.append((name, int(width)))
    return ports


def cycles(path, handle, ports):
    """Yield (cycle, values) for each line, then check the trailer."""
    expected = 1
    for number, line in enumerate(handle, start=2):
        fields = line.split()
        if fields[:1] == ["end"]:
            if len(fields) != 2 or fields[1] != str(expected - 1):
                raise TraceError(f"{path}:{number}: trailer {line.strip()!r} after {expected - 1} cycles")
            if handle.readline():
                raise TraceError(f"{path}:{number + 1}: lines after the trailer")
            return
        if len(fields) != len(ports) + 1 or fields[0] != str(expected):
            raise TraceError(f"{path}:{number}: unparsed line (cycle {expected} expected)")
        for (name, width), value in zip(ports, fields[1:]):
            if len(value) != (width + 3) // 4 or not VALUE.fullmatch(value):
                raise TraceError(f"{path}:{number}: unparsed value {value!r} of {name}")
        yield expected, fields[1:]
        expected += 1
    raise TraceError(f"{path}: short trace, no trailer after {expected - 1} cycles")


def compare(reference_path, candidate_path):
    with open(reference_path) as reference, open(candidate_path) as candidate:
        reference_ports = read_header(reference_path, reference)
        candidate_ports = read_header(candidate_path, candidate)
        if reference_ports != candidate_ports:
            raise TraceError("the two traces list different ports")

        reference_cycles = cycles(reference_path, reference, reference_ports)
        candidate_cycles = cycles(candidate_path, candidate, candidate_ports)
        count = 0
        while True:
            reference_line = next(reference_cycles, None)
            candidate_line = next(candidate_cycles, None)
            if reference_line is None and candidate_line is None:
                if count == 0:
                    raise TraceError("the traces hold no cycle")
                return count, len(reference_ports)
            if reference_line is None or candidate_line is None:
                shorter = reference_path if reference_line is None else candidate_path
                raise TraceError(f"{shorter} ends after cycle {count}, the other goes on")
            cycle, reference_values = reference_line
            _, candidate_values = candidate_line
            differing = [(name, left, right)
                         for (name, _), left, right in zip(reference_ports, reference_values, candidate_values)
                         if left != right]
            if differing:
                name, left, right = differing[0]
                others = f" (and {len(differing) - 1} more ports)" if len(differing) > 1 else ""
                raise TraceError(f"first difference at cycle {cycle}, port {name}: {left} against {right}{others}")
            count = cycle


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lockstep_compare.py REFERENCE_TRACE CANDIDATE_TRACE")
    try:
        count, ports = compare(sys.argv[1], sys.argv[2])
    except (OSError, TraceError) as error:
        print(f"DIFFERENT: {error}")
        sys.exit(1)
    print(f"SAME: {count} cycles of {ports} ports")


if __name__ == "__main__":
    main()
