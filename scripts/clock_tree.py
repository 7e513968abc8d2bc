#!/usr/bin/env python3
"""Clock skew and insertion delay across the flat top"""

import argparse
import csv
import re
import sys
from pathlib import Path

from pending import read_pending, settle

ROOT = Path(__file__).resolve().parent.parent
LIMITS = """
The arrivals are those that the flat timing sessions write (arrivals.tsv in each session's folder),
at every register and SRAM clock pin of the whole hierarchy. The spread of one clock's arrivals at
the registers over the flat design must be at most 10% of its period (89.1 ps for core_clk at
891.1 ps). The SRAM and regfile clock pins are reported beside them, since the clock tree hangs each
on the register tree through a buffer of its own and their offset is part of their timing. The
specification (Arborvitae-KF specification, Clocks and resets) sets no skew of its own, so this
share is the project's rule. A known miss is listed under the key LEVEL_clock_skew (kf_top_clock_skew
for the release).
"""


def log(message):
    print(message, flush=True)


def clock_period(sdc, clock):
    """Period of a clock as the constraints create it."""
    for line in Path(sdc).read_text().splitlines():
        if line.lstrip().startswith("create_clock") and re.search(rf"-name\s+{re.escape(clock)}\b", line):
            found = re.search(r"-period\s+([0-9.]+)", line)
            if found:
                return float(found.group(1))
    return None


MACRO = re.compile(r"^fake")


def group_of(pin, master):
    found = re.match(r"(u_engine\d+)/", pin)
    group = found.group(1) if found else "top"
    return group + " SRAM" if MACRO.match(master) else group


def figures(values):
    return min(values), max(values), sum(values) / len(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=LIMITS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("arrivals", nargs="+", help="arrivals.tsv of a flat timing session")
    parser.add_argument("--level", choices=["kf_top", "kf_top_lanes2", "kf_top_lp"], default="kf_top",
                        help="top level whose pending row is read")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/kf_top.func.sdc"),
                        help="constraints that give the clock's period")
    parser.add_argument("--share", type=float, default=0.10, help="largest spread as a share of the period")
    parser.add_argument("--newer-than", nargs="*", default=[], metavar="FILE",
                        help="layout files that the arrivals must be newer than")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    args = parser.parse_args()

    period = clock_period(args.sdc, args.clock)
    if period is None:
        log(f"FAIL: no period of {args.clock} in {args.sdc}")
        return 1
    limit = args.share * period
    log(f"{args.clock}: period {period:g} ps, skew limit {limit:.1f} ps")

    results = []
    for path in args.arrivals:
        session = Path(path).parent.name
        if not Path(path).is_file():
            log(f"FAIL: {path} is missing, so {session} has no arrivals; run the flat timing first")
            return 1
        stale = [layout for layout in args.newer_than if Path(layout).stat().st_mtime > Path(path).stat().st_mtime]
        if stale:
            log(f"FAIL: {path} is older than {stale[0]}; run the flat timing again")
            return 1

        # Gather the arrivals by engine and for the top's own sinks
        groups = {}
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["clock"] == args.clock:
                    groups.setdefault(group_of(row["pin"], row["master"]), []).append(float(row["arrival_ps"]))
        if not groups:
            log(f"FAIL: {path} holds no arrival of {args.clock}")
            return 1

        log(f"{session}: clock arrival (ps)")
        log(f"  {'sinks':<15} {'pins':>6} {'min':>7} {'max':>7} {'mean':>7} {'spread':>7}")
        registers = []
        for name in sorted(groups):
            if not name.endswith("SRAM"):
                registers += groups[name]
            low, high, mean, spread = figures(groups[name])
            log(f"  {name:<15} {len(groups[name]):>6} {low:>7.1f} {high:>7.1f} {mean:>7.1f} {spread:>7.1f}")
        if not registers:
            log(f"FAIL: {path} holds no register of {args.clock}")
            return 1
        low, high, mean, spread = figures(registers)
        log(f"  {'all registers':<15} {len(registers):>6} {low:>7.1f} {high:>7.1f} {mean:>7.1f} {spread:>7.1f}")
        results.append((spread <= limit,
                        f"{args.clock} skew at the registers in {session} is {spread:.1f} ps (limit {limit:.1f} ps)"))

    failures = settle(f"{args.level}_clock_skew", results, read_pending(args.pending))
    if failures:
        log(f"FAIL: clock skew, {failures} failed")
        return 1
    log("PASS: clock skew")
    return 0


if __name__ == "__main__":
    sys.exit(main())
