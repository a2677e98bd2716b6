#!/usr/bin/env python3
import re
import sys

PARTITIONS = [f"u_part{p}" for p in range(4)]
PARTITION_PORTS = (
    [(f"u_flowlet_pipe.u_table.g_bank[{b}].u_ram", port, pin)
     for b in range(8) for port, pin in (("read", "ren_in"), ("write", "wen_in"))]
    + [(f"u_path_select.g_replica[{m}].u_ram", port, pin)
       for m in range(2) for port, pin in (("read", "ren_in"), ("write", "wen_in"))]
    + [(f"u_path_select.u_route_{side}", port, pin)
       for side in "ab" for port, pin in (("enable", "ce_in"), ("write", "we_in"))]
)
TILE_PORTS = [(f"u_congestion.u_ram_{half}", port, pin)
              for half in ("low", "high") for port, pin in (("enable", "ce_in"), ("write", "we_in"))]
LINE = re.compile(r"^DUTY rtr_tile_tb\.dut\.(\S+)\.u_macro\.u_duty_(\w+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)$")


def fail(message):
    print(f"duty table: {message}", file=sys.stderr)
    sys.exit(1)


def read_log(path):
    counts = {}
    passed = False
    with open(path) as log:
        for text in log:
            text = text.rstrip("\n")
            if "BENCH FAIL" in text:
                fail(f"{path}: the workload run failed")
            if text == "BENCH PASS":
                passed = True
            if text.startswith("DUTY"):
                match = LINE.match(text)
                if not match:
                    fail(f"{path}: unparsed line '{text}'")
                key = (match.group(1), match.group(2))
                if key in counts:
                    fail(f"{path}: {key[0]} {key[1]} counted twice")
                counts[key] = tuple(int(field) for field in match.group(3, 4, 5, 6, 7, 8))
    if not passed:
        fail(f"{path}: no BENCH PASS")
    return counts


def main():
    if len(sys.argv) != 2:
        fail("usage: duty_table.py LOG")
    counts = read_log(sys.argv[1])

    expected = [(f"{part}.{macro}", port) for part in PARTITIONS for macro, port, _ in PARTITION_PORTS]
    expected += [(macro, port) for macro, port, _ in TILE_PORTS]
    missing = [key for key in expected if key not in counts]
    extra = [key for key in counts if key not in expected]
    if missing or extra:
        fail(f"{len(missing)} ports missing, {len(extra)} not known, e.g. {(missing + extra)[0]}")
    cycles = {value[0] for value in counts.values()}
    if len(cycles) != 1 or 0 in cycles:
        fail(f"ports counted different numbers of cycles: {sorted(cycles)}")
    cycles = cycles.pop()
    windows = {value[4] for value in counts.values()}
    if len(windows) != 1 or 0 in windows:
        fail(f"ports saw different sustained windows, or none: {sorted(windows)}")
    window = windows.pop()

    def duty(key):
        return 100.0 * counts[key][1] / cycles

    def edges(key):
        return 100.0 * counts[key][3] / cycles

    def sustained(key):
        return 100.0 * counts[key][5] / window

    rows = [("Macro", "Port", "Pin", "High", "Duty %", "Four partitions %", "Sustained %", "Clock edges %")]
    for macro, port, pin in PARTITION_PORTS:
        keys = [(f"{part}.{macro}", port) for part in PARTITIONS]
        spread = [duty(key) for key in keys]
        rows.append((macro, port, pin, str(counts[keys[0]][1]), f"{duty(keys[0]):.1f}",
                     f"{min(spread):.1f} to {max(spread):.1f}", f"{sustained(keys[0]):.1f}", f"{edges(keys[0]):.1f}"))
    for macro, port, pin in TILE_PORTS:
        key = (macro, port)
        rows.append((macro, port, pin, str(counts[key][1]), f"{duty(key):.1f}", "", f"{sustained(key):.1f}",
                     f"{edges(key):.1f}"))

    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(f"Workload run of {cycles} clock cycles. Partition rows give u_part0, the partition that the power")
    print("check reads, and the range over the four partitions. Sustained gives the share of the test's")
    print(f"{window}-cycle window of sustained traffic.")
    print()
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


main()
