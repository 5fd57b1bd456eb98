#!/usr/bin/env python3
"""Power at the typical corner on the workload, by group, for two sign-off runs side by side.

usage: power_groups.py BEFORE_DIR AFTER_DIR [--top N]

Each folder is a sign-off output folder (report.json, power/, activity/). The memory clock
pins' share is each pin's toggle rate from the workload's activity times the energy that the
memory's Liberty charges at each edge of that pin.
"""
import argparse
import collections
import csv
import json
import pathlib
import re
import sys

GROUPS = [
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("total", "power_mw"),
]
CLOCK_PINS = ("clk", "rclk", "wclk")


def fail(message):
    print(f"power groups: {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(folder):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    missing = [key for _, key in GROUPS if key not in figures]
    if missing:
        fail(f"{report} has no {', '.join(missing)}")
    return figures


def clock_pin_energy(folder):
    """energy in pJ per edge of each memory clock pin, by cell, from the memory views"""
    energy = {}
    libraries = sorted((folder / "power").glob("macro*.lib"))
    if not libraries:
        fail(f"no memory views in {folder / 'power'}")
    for library in libraries:
        text = library.read_text()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            fail(f"{library} names no cell")
        for pin in CLOCK_PINS:
            block = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{(.*?)\n    \}" % pin, text, re.S)
            if not block:
                continue
            values = {}
            for edge in ("rise_power", "fall_power"):
                found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\"([^\"]*)\"", block.group(1))
                if not found:
                    fail(f"{library}: pin {pin} has no {edge}")
                numbers = [float(value) for value in found.group(1).split(",")]
                if max(numbers) - min(numbers) > 1e-9:
                    fail(f"{library}: pin {pin} {edge} depends on slew ({numbers}); not handled")
                values[edge] = numbers[0]
            energy[(cell.group(1), pin)] = values
    return energy


def memory_clock_power(folder):
    """mW drawn by every memory clock pin, from the workload's toggle rates"""
    energy = clock_pin_energy(folder)
    cells = {}
    with open(folder / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if any(cell == row["cell"] for cell, _ in energy):
                cells[row["instance"]] = row["cell"]
    if len(cells) != 18:
        fail(f"{folder}: found {len(cells)} memories in power/instances.tsv, not 18")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{([-0-9.e+]+) ([-0-9.e+]+)\}$')
    rates = {}
    with open(folder / "activity" / "activity.tcl") as activity:
        for line in activity:
            found = pattern.match(line.strip())
            if found:
                rates[found.group(1).replace("\\", "")] = float(found.group(2))
    total = 0.0
    pins = 0
    for instance, cell in cells.items():
        for pin in CLOCK_PINS:
            if (cell, pin) not in energy:
                continue
            name = f"{instance}.{pin}"
            if name not in rates:
                fail(f"{folder}: no activity for {name}")
            # the rate counts both edges, and each edge charges its own energy
            per_edge = (energy[(cell, pin)]["rise_power"] + energy[(cell, pin)]["fall_power"]) / 2
            total += rates[name] * per_edge * 1e-12 * 1e3
            pins += 1
    if pins != 34:
        fail(f"{folder}: read {pins} memory clock pins, not 34")
    return total


def instance_groups(folder, count):
    by_cell = collections.Counter()
    by_unit = collections.Counter()
    with open(folder / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts = float(row["total_w"])
            by_cell[re.sub(r"_ASAP7_75t_\w+$", "", row["cell"])] += watts
            unit = row["instance"].split(".")[0]
            unit = re.sub(r"\[\d+\]$", "[*]", unit)
            by_unit[unit if "." in row["instance"] else "(top level)"] += watts
    return by_cell.most_common(count), by_unit.most_common(count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=pathlib.Path)
    parser.add_argument("after", type=pathlib.Path)
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()

    names = [arguments.before.name, arguments.after.name]
    figures = [read_figures(folder) for folder in (arguments.before, arguments.after)]
    clocks = [memory_clock_power(folder) for folder in (arguments.before, arguments.after)]

    print(f"{'group (mW at TT)':24} {names[0]:>16} {names[1]:>16} {'change':>10}")
    for label, key in GROUPS:
        before, after = figures[0][key], figures[1][key]
        print(f"{label:24} {before:16.1f} {after:16.1f} {after - before:+10.1f}")
    before, after = clocks
    print(f"{'memory clock pins':24} {before:16.1f} {after:16.1f} {after - before:+10.1f}")
    shares = [clock / figure["power_mw"] * 100 for clock, figure in zip(clocks, figures)]
    print(f"{'  share of total (%)':24} {shares[0]:16.1f} {shares[1]:16.1f}")

    by_cell, by_unit = instance_groups(arguments.after, arguments.top)
    print(f"\n{names[1]}: largest cell types (mW)")
    for cell, watts in by_cell:
        print(f"  {cell:30} {watts * 1e3:8.2f}")
    print(f"{names[1]}: largest units (mW)")
    for unit, watts in by_unit:
        print(f"  {unit:30} {watts * 1e3:8.2f}")


if __name__ == "__main__":
    main()
