#!/usr/bin/env python3
"""Power of a routed level by class, unit, clock part and repair"""

import argparse
import csv
import fnmatch
import json
import re
import sys
import tempfile
import time
from collections import defaultdict
from pathlib import Path

import unit_cells
from cell_report import VT
from unit_cells import LEVEL, SHARED, Netlist, ParseError, attribute, join_nets, read_liberty, settle_directions



class Unnamed:
    """Standard cells without a hierarchical path or a register name, which go to a unit by fan-out or fan-in"""
    pattern = re.compile(r"[^.$\[]+")
    macros = set()

    def fullmatch(self, name):
        return name not in self.macros and self.pattern.fullmatch(name)


unit_cells.ANONYMOUS = Unnamed()

CLOCK_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
GATE_CELL = re.compile(r"^ICG")
CLOCK_PINS = {"CLK", "clk"}
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|sram_clkbuf|clone)")),
    ("delay after the tree", re.compile(r"^late_clock")),
    ("hold buffers", re.compile(r"^hold")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap|fanout)")),
]
started = time.time()


def log(message):
    print(f"[{time.time() - started:6.1f} s] {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_power(path):
    """Internal, switching and leakage power of each instance in mW"""
    if not Path(path).is_file():
        raise ParseError(f"{path} is missing")
    power = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ParseError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise ParseError(f"{path} line {number}: {len(row)} fields")
            try:
                values = [float(field) * 1e3 for field in row[2:]]
            except ValueError:
                raise ParseError(f"{path} line {number}: {row}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 + 1e-6 * abs(values[3]):
                raise ParseError(f"{path} line {number}: parts do not add up to the total")
            power[row[0]] = (row[1], values[:3])
    return power


def read_netlist(path, top):
    """Netlist without the cells that connect nothing (taps), which the parser refuses"""
    if not Path(path).is_file():
        raise ParseError(f"{path} is missing")
    text = re.sub(r"(?m)^\s*\w+\s+\S+\s*\(\s*\);\s*$", "", Path(path).read_text())
    with tempfile.NamedTemporaryFile("w", suffix=".v") as handle:
        handle.write(text)
        handle.flush()
        return Netlist(handle.name, top)


def synthesized_cells(path, top, pins):
    """Cell of every instance of the synthesized netlist"""
    netlist = Netlist(path, top)
    return {name: kind for kind, name, _ in netlist.instances}


def clock_network(netlist, pins, root, clocks):
    """Clock cells, the registers that each clock reaches, and which of them sit behind a clock gate"""
    readers = defaultdict(list)
    outputs = {}
    for kind, name, connections in netlist.instances:
        for pin, bits in connections:
            direction = pins.get(kind, {}).get(pin)
            for bit in bits:
                if bit is None:
                    continue
                if direction == "output":
                    outputs.setdefault(name, []).append(root(bit))
                else:
                    readers[root(bit)].append((kind, name, pin))
    ports = {root(bit) for bit in netlist.inputs if re.sub(r"\[\d+\]$", "", str(bit)) in clocks}
    if not ports:
        raise ParseError(f"no clock port among {', '.join(clocks)}")
    clock_cells = {}
    clocked = {}
    frontier = [(net, False) for net in ports]
    seen = set(ports)
    while frontier:
        net, gated = frontier.pop()
        for kind, name, pin in readers[net]:
            if GATE_CELL.match(kind) and pin == "CLK":
                clock_cells[name] = "clock gate"
                follow = True
            elif CLOCK_CELL.match(kind):
                clock_cells.setdefault(name, "buffer")
                follow = True
            else:
                if pin in CLOCK_PINS:
                    clocked[name] = clocked.get(name, False) or gated
                follow = False
            if follow:
                for out in outputs.get(name, []):
                    if out not in seen:
                        seen.add(out)
                        frontier.append((out, gated or clock_cells[name] == "clock gate"))
    return clock_cells, clocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off folder with power/instances.tsv and report.json")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=PATTERN[,PATTERN]")
    parser.add_argument("--output", required=True, help="JSON with every table")
    args = parser.parse_args()

    run = Path(args.run)
    try:
        report = json.loads((run / "report.json").read_text())
        figures = report["figures"]
        log(f"reading {run / 'power/instances.tsv'}")
        power = read_power(run / "power" / "instances.tsv")
        log(f"reading {len(args.liberty)} Liberty files")
        pins, sequential, flops = read_liberty(args.liberty)
        log(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist, args.top)
        Unnamed.macros = {name for kind, name, _ in netlist.instances if not VT.search(kind)}
        root = join_nets(netlist)
        box_outputs = settle_directions(netlist, pins, root)
        cells, units, _ = attribute(netlist, pins, sequential, box_outputs, None, root)
        log(f"reading {args.synth}")
        synthesized = synthesized_cells(args.synth, args.top, pins)
        clock_cells, clocked = clock_network(netlist, pins, root, args.clock or ["clk"])
    except (ParseError, KeyError, json.JSONDecodeError) as error:
        fail(str(error))

    # Check the cells outside the macros against the run's own figures
    # A macro's figure holds the fixed power that the configuration adds, which the table leaves out.
    total = sum(sum(values) for cell, values in power.values() if VT.search(cell))
    outside = figures["power_mw"] - figures["macro_power_mw"]
    if abs(total - outside) > 0.005 * outside:
        fail(f"cells outside the macros add up to {total:.2f} mW against {outside:.2f} mW in the run")
    names = {name for _, name, _ in netlist.instances}
    missing = [name for name, (_, values) in power.items() if name not in names and sum(values) > 0]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")
    log(f"{len(power)} instances, {total:.2f} mW outside the macros, {len(clock_cells)} clock cells, {len(clocked)} clocked cells")

    # Group units into rows
    groups = []
    for group in args.group:
        label, patterns = group.split("=", 1)
        groups.append((label, patterns.split(",")))

    def row_of(unit):
        return next((label for label, patterns in groups
                     if any(fnmatch.fnmatchcase(unit, pattern) for pattern in patterns)), unit)

    # Sort every instance into its class, unit and repair kind
    unit_by_name = {cells[index][1]: unit for index, unit in units.items()}
    by_class = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    by_unit = defaultdict(lambda: defaultdict(float))
    clock_part = defaultdict(lambda: [0.0, 0])
    registers = defaultdict(lambda: [0.0, 0])
    repair = defaultdict(lambda: [0.0, 0])
    repair_by_unit = defaultdict(lambda: defaultdict(float))
    for kind, name, _ in netlist.instances:
        cell, values = power.get(name, (kind, [0.0, 0.0, 0.0]))
        mw = sum(values)
        if not VT.search(kind):
            kind_class = "macro"
        elif kind.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        elif name in clock_cells:
            kind_class = "clock"
        elif kind in sequential:
            kind_class = "sequential"
        else:
            kind_class = "combinational"
        entry = by_class[kind_class]
        for position in range(3):
            entry[position] += values[position]
        entry[3] += 1
        unit = row_of(unit_by_name.get(name, LEVEL)) if kind_class != "macro" else "macros"
        by_unit[unit][kind_class] += mw

        # Clock part
        if name in clock_cells:
            part = "delay after the tree" if name.startswith("late_clock") else (
                "clock gates" if clock_cells[name] == "clock gate" else "tree buffers")
            clock_part[part][0] += mw
            clock_part[part][1] += 1
        if kind in flops and name in clocked:
            state = "behind a clock gate" if clocked[name] else "clocked every cycle"
            registers[state][0] += mw
            registers[state][1] += 1
            # A held register's power is its clock pin's, so the gated registers' mean bounds that part
            clock_part["registers"][0] += values[0]
            clock_part["registers"][1] += 1

        # Repair: added instances by kind, and resized combinational cells
        if name not in synthesized:
            label = next((label for label, pattern in ADDED if pattern.match(name)), "other added")
            repair[label][0] += mw
            repair[label][1] += 1
            repair_by_unit[unit][label] += mw
        elif synthesized[name] != kind and kind not in sequential:
            base = re.sub(r"_ASAP7_75t_\w+$", "", kind)
            before = re.sub(r"_ASAP7_75t_\w+$", "", synthesized[name])
            label = "threshold changed" if base == before else "resized"
            repair[label][0] += mw
            repair[label][1] += 1
            repair_by_unit[unit][label] += mw

    result = {
        "run": str(run), "netlist": args.netlist,
        "figures": {key: figures[key] for key in sorted(figures) if key.endswith("_mw") or key.startswith("workload")},
        "outside_macros_mw": figures["power_mw"] - figures["macro_power_mw"],
        "by_class": {key: {"internal_mw": value[0], "switching_mw": value[1], "leakage_mw": value[2],
                           "total_mw": sum(value[:3]), "cells": value[3]} for key, value in by_class.items()},
        "by_unit": {unit: dict(value) for unit, value in by_unit.items()},
        "clock": {key: {"mw": value[0], "cells": value[1]} for key, value in clock_part.items()},
        "registers": {key: {"mw": value[0], "cells": value[1]} for key, value in registers.items()},
        "repair": {key: {"mw": value[0], "cells": value[1]} for key, value in repair.items()},
        "repair_by_unit": {unit: dict(value) for unit, value in repair_by_unit.items()},
    }
    Path(args.output).write_text(json.dumps(result, indent=1) + "\n")

    # Print the tables
    print(f"power of {args.top} in {run}: {figures['power_mw']:.2f} mW, {result['outside_macros_mw']:.2f} mW outside "
          f"the macros, over {figures['workload_ns']:g} ns")
    print(f"{'class':<16}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total mW':>10}")
    for key, value in sorted(by_class.items(), key=lambda item: -sum(item[1][:3])):
        print(f"{key:<16}{value[3]:>8}{value[0]:>10.2f}{value[1]:>11.2f}{value[2]:>9.3f}{sum(value[:3]):>10.2f}")
    classes = ["clock", "sequential", "combinational", "macro"]
    print(f"{'unit':<28}" + "".join(f"{key:>15}" for key in classes) + f"{'total mW':>10}")
    for unit, value in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"{unit:<28}" + "".join(f"{value.get(key, 0.0):>15.2f}" for key in classes)
              + f"{sum(value.values()):>10.2f}")
    for title, table in (("clock part", clock_part), ("registers", registers), ("repair", repair)):
        print(f"{title}: " + ", ".join(f"{key} {value[0]:.2f} mW in {value[1]}" for key, value in
                                       sorted(table.items(), key=lambda item: -item[1][0])))
    labels = [label for label, _ in ADDED] + ["other added", "resized", "threshold changed"]
    print(f"{'repair by unit':<28}" + "".join(f"{label:>22}" for label in labels))
    for unit, value in sorted(repair_by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"{unit:<28}" + "".join(f"{value.get(label, 0.0):>22.2f}" for label in labels))
    if SHARED in by_unit:
        log(f"{sum(by_unit[SHARED].values()):.2f} mW lies in cells that reach several units")
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
