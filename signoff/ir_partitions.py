import concurrent.futures
import csv
import gzip
import json
import os
import re
import subprocess
import sys
import tomllib

NETS = {"VDD": "POWER", "VSS": "GROUND"}


class CheckError(Exception):
    pass


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        raise CheckError(f"{name} is not set")
    return value


def existing(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    return path


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise CheckError(f"{report.get('name', 'report')} has no figure {name}")
    return float(value)


def run(command, log_path, marker, timeout, environment):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(log_path)}: no result after {timeout} s")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or marker not in text:
        errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
        raise CheckError(f"{os.path.basename(log_path)}: exit {result.returncode}, {errors[:3] or 'no result'}")
    warnings = [line for line in text.splitlines() if line.startswith("[WARNING PSM")]
    if warnings:
        raise CheckError(f"{os.path.basename(log_path)}: {warnings[:3]}")
    return text


def main():
    # INPUTS
    platform = setting("PLATFORM_DIR")
    tile_def = existing(setting("TILE_DEF"))
    part_lef = existing(setting("PART_LEF"))
    tile_signoff = setting("TILE_SIGNOFF")
    part_signoff = setting("PART_SIGNOFF")
    out = setting("IR_OUT")
    timeout = float(setting("IR_TIMEOUT", "1800"))
    threads = max(1, min(int(setting("THREADS", "2")), len(NETS)))
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        os.remove(os.path.join(out, name))

    with open(existing("signoff/rtr_tile.limits.toml"), "rb") as file:
        tile_limits = tomllib.load(file)
    with open(existing("signoff/rtr_part.limits.toml"), "rb") as file:
        part_limits = tomllib.load(file)
    tile_share = float(tile_limits["limits"]["ir_drop_pct"])
    total_share = tile_share + float(part_limits["limits"]["ir_drop_pct"])
    macro_mw = tile_limits.get("power", {}).get("macro_mw", {})
    feed_layer = tile_limits["routing"]["top_supply_layer"]

    with open(existing(os.path.join(tile_signoff, "report.json"))) as file:
        tile_report = json.load(file)
    with open(existing(os.path.join(part_signoff, "report.json"))) as file:
        part_report = json.load(file)
    part_mw = figure(part_report, "power_mw")
    part_drop_pct = figure(part_report, "ir_drop_pct")
    tile_mw = figure(tile_report, "power_mw")

    # The power check signs off at the typical corner, whose Liberty gives the supply and the resistance unit.
    liberty = existing(os.path.join(platform, "lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"))
    with gzip.open(liberty, "rt") as file:
        header = file.read(20000)
    volts = re.search(r"nom_voltage\s*:\s*([\d.]+)", header)
    unit = re.search(r'pulling_resistance_unit\s*:\s*"1(k?)ohm"', header)
    if not volts or not unit:
        raise CheckError(f"{liberty}: no nominal voltage or resistance unit")
    supply = float(volts.group(1))
    ohms_per_unit = 1000.0 if unit.group(1) else 1.0

    # TILE INSTANCES
    # The tile's run gives every instance's power and adds the specification's figure to each SRAM macro.
    # A partition's row is zero there, since its run's power is added as a whole.
    instances = {}
    with open(existing(os.path.join(tile_signoff, "power/instances.tsv"))) as file:
        rows = csv.reader(file, delimiter="\t")
        if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError("instances.tsv: unexpected header")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise CheckError(f"instances.tsv line {number}: {row}")
            try:
                watts = float(row[5])
            except ValueError:
                raise CheckError(f"instances.tsv line {number}: {row}")
            instances[row[0]] = (row[1], watts + float(macro_mw.get(row[1], 0.0)) / 1000.0)
    partitions = sorted(name for name, (cell, watts) in instances.items() if cell == "rtr_part")
    if not partitions:
        raise CheckError("instances.tsv holds no partition")

    # LOADS AT THE STRAP CROSSINGS
    environment = dict(os.environ, IR_OUT=out, TILE_DEF=tile_def, PART_LEF=part_lef, PLATFORM_DIR=platform,
                       FEED_LAYER=feed_layer, SUPPLY_VOLTS=str(supply), OHMS_PER_UNIT=str(ohms_per_unit))
    openroad = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit"]
    run(openroad + ["signoff/ir_partition_loads.tcl"], os.path.join(out, "loads.log"), "LOADS WRITTEN", timeout,
        environment)
    loads = {}
    with open(os.path.join(out, "loads.tsv")) as file:
        rows = csv.DictReader(file, delimiter="\t")
        for row in rows:
            loads[row["load"]] = row
    crossings = {(part, net): [name for name, row in loads.items() if row["partition"] == part and row["net"] == net]
                 for part in partitions for net in NETS}
    for (part, net), names in crossings.items():
        if not names:
            raise CheckError(f"{part} has no {net} strap crossing")

    expected = {}
    for net in NETS:
        expected[net] = 0.0
        with open(os.path.join(out, f"power_{net}.tsv"), "w") as file:
            file.write("instance\twatts\n")
            for name, (cell, watts) in instances.items():
                if cell == "rtr_part":
                    watts = 0.0
                file.write(f"{name}\t{watts!r}\n")
                expected[net] += watts
            for name, row in loads.items():
                watts = part_mw / 1000.0 / len(crossings[(row["partition"], net)]) if row["net"] == net else 0.0
                file.write(f"{name}\t{watts!r}\n")
                expected[net] += watts
        if abs(expected[net] * 1000.0 - tile_mw) > 0.005 * tile_mw:
            raise CheckError(f"{net}: loads add up to {expected[net] * 1000.0:.2f} mW, the tile's run gives {tile_mw:.2f}")

    # SOLVE
    def solve(net):
        text = run(openroad + ["signoff/ir_partitions.tcl"], os.path.join(out, f"{net}.log"), f"SOLVED {net}",
                   timeout, dict(environment, NET=net))
        total = re.search(r"Total power\s*:\s*(\S+) W", text)
        worst = re.search(r"Worstcase IR drop:\s*(\S+) V", text)
        if not total or not worst:
            raise CheckError(f"{net}.log: no IR report")
        if abs(float(total.group(1)) - expected[net]) > 0.01 * expected[net]:
            raise CheckError(f"{net}: the solver drew {total.group(1)} W, {expected[net]:.4e} W were set")
        return float(worst.group(1))

    with concurrent.futures.ThreadPoolExecutor(threads) as pool:
        solver_worst = dict(zip(NETS, pool.map(solve, NETS)))

    # JUDGE
    failures = 0
    for net in NETS:
        drops = {}
        worst = (0.0, "", "")
        with open(existing(os.path.join(out, f"{net}.voltage.csv"))) as file:
            rows = csv.reader(file)
            if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise CheckError(f"{net}.voltage.csv: unexpected header")
            for number, row in enumerate(rows, 2):
                try:
                    volts = float(row[5])
                    place = f"({float(row[3]):.2f}, {float(row[4]):.2f})"
                except (IndexError, ValueError):
                    raise CheckError(f"{net}.voltage.csv line {number}: {row}")
                drop = supply - volts if NETS[net] == "POWER" else volts
                if row[0] in loads and loads[row[0]]["net"] == net:
                    drops[row[0]] = max(drop, drops.get(row[0], drop))
                if drop > worst[0]:
                    worst = (drop, row[0], place)
        lost = [name for name, row in loads.items() if row["net"] == net and name not in drops]
        if lost:
            raise CheckError(f"{net}: {len(lost)} crossings have no voltage, {lost[:3]}")

        tile_drop = max(worst[0], solver_worst[net])
        tile_pct = 100.0 * tile_drop / supply
        ok = tile_pct <= tile_share
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  tile/{net}: {tile_pct:.3f}%, {1000.0 * tile_drop:.2f} mV at {worst[1]} "
              f"{worst[2]}, at most {tile_share:g}%")
        for part in partitions:
            names = crossings[(part, net)]
            part_pct = 100.0 * max(drops[name] for name in names) / supply
            ok = part_drop_pct + part_pct <= total_share
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'}  {part}/{net}: {part_drop_pct:.3f}% in the partition and "
                  f"{part_pct:.3f}% at its {len(names)} crossings, {part_drop_pct + part_pct:.3f}%, "
                  f"at most {total_share:g}%")
    return failures


if __name__ == "__main__":
    try:
        failures = main()
    except (CheckError, KeyError, OSError) as error:
        print(f"FAIL  {error}")
        failures = 1
    print("IR PARTITIONS PASS" if failures == 0 else f"IR PARTITIONS FAIL: {failures}")
    sys.exit(1 if failures else 0)
