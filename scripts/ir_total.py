#!/usr/bin/env python3
"""Static IR drop of the engine and the top together"""

import argparse
import csv
import fnmatch
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

from pending import read_pending, settle

ROOT = Path(__file__).resolve().parent.parent
NETS = ("VDD", "VSS")
LIMITS = """
The figures are read from the sign-off command's results of each level (report.json and the ir/
folder in its --out folder), never computed again. For each supply net, the engine's own worst drop
plus the top's worst drop at an engine must be at most 3% of the supply, the whole static budget that
the specification (Arborvitae-KF specification, Power and IR drop) shares as 1.0% in the engine and
2.0% at the top. Given the locked limits of both levels, each level's own worst drop must stay within
the level's share and the sum within both shares together (1.2%, 1.8% and 3% for the two-lane
derivative). A missing report or figure fails. Given a DEF, the report must be of that layout. A known
miss is listed under the key LEVEL_ir_total (kf_top_ir_total for the release).
"""


def log(message):
    print(message, flush=True)


class Missing(Exception):
    pass


def read_report(run, layout):
    """The run's report, checked against the layout when one is given."""
    path = Path(run) / "report.json"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    report = json.loads(path.read_text())
    if layout:
        digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
        recorded = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
        if not recorded:
            raise Missing(f"{path} names no DEF, so its layout is unknown")
        if digest not in recorded.values():
            raise Missing(f"{path} is of another layout than {layout}")
        log(f"{path} is of {layout}")
    return report


def net_drop(run, report, net):
    """Worst drop of a net in percent, from the report or else from the analysis log."""
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name") == f"drop/{net}":
            found = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
            if found:
                return float(found.group(1)), item["text"]
    log_path = Path(run) / "ir" / f"{net}.log"
    if log_path.is_file():
        found = re.search(r"Percentage drop\s*:\s*([0-9.]+)", log_path.read_text())
        if found:
            return float(found.group(1)), f"{found.group(1)} % in {log_path}"
    raise Missing(f"no drop of {net} in {run}")


def supply_volts(run, net):
    log_path = Path(run) / "ir" / f"{net}.log"
    if not log_path.is_file():
        raise Missing(f"{log_path} is missing")
    found = re.search(r"Supply voltage\s*:\s*([-0-9.eE+]+)", log_path.read_text())
    if not found:
        raise Missing(f"no supply voltage in {log_path}")
    return float(found.group(1))


def drops_at(run, net, pattern):
    """Drop in volts at each instance that matches, from the net's voltage table."""
    path = Path(run) / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    supply = supply_volts(run, net)
    drops = {}
    with open(path) as handle:
        for row in csv.reader(handle):
            if row and fnmatch.fnmatchcase(row[0], pattern):
                drop = abs(supply - float(row[5]))
                drops[row[0]] = max(drops.get(row[0], 0.0), drop)
    if not drops:
        raise Missing(f"no instance {pattern} in {path}")
    return drops


def level_share(path):
    """The static drop share in percent that a locked limits file gives its level"""
    if not Path(path).is_file():
        raise Missing(f"{path} is missing")
    share = tomllib.loads(Path(path).read_text()).get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise Missing(f"{path} gives no [limits] ir_drop_pct")
    return float(share)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=LIMITS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--engine-run", required=True, help="the engine's sign-off folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off folder")
    parser.add_argument("--engine-def", help="the engine's final DEF, which the report must be of")
    parser.add_argument("--top-def", help="the top's final DEF, which the report must be of")
    parser.add_argument("--level", choices=["kf_top", "kf_top_lanes2", "kf_top_lp"], default="kf_top",
                        help="top level whose pending row is read")
    parser.add_argument("--engines", default="u_engine*", help="engine instances at the top")
    parser.add_argument("--engine-limits", help="the engine's locked limits, whose drop share it must keep")
    parser.add_argument("--top-limits", help="the top's locked limits, whose drop share it must keep")
    parser.add_argument("--limit", type=float,
                        help="whole drop in percent of the supply (default: both shares together, else 3)")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    args = parser.parse_args()

    if bool(args.engine_limits) != bool(args.top_limits):
        log("FAIL: give the limits of both levels or of neither")
        return 1

    results = []
    try:
        # Take the shares from the locked limits
        shares = {}
        if args.engine_limits:
            shares = {"engine": level_share(args.engine_limits), "top": level_share(args.top_limits)}
            log(f"drop shares {shares['engine']:g} % in the engine and {shares['top']:g} % at the top")
        limit = args.limit if args.limit is not None else round(sum(shares.values()), 6) if shares else 3.0

        engine_report = read_report(args.engine_run, args.engine_def)
        top_report = read_report(args.top_run, args.top_def)
        supply = max(supply_volts(args.top_run, net) for net in NETS)
        log(f"supply {supply:g} V")
        for net in NETS:
            engine_pct, engine_text = net_drop(args.engine_run, engine_report, net)
            log(f"{net}: engine's own worst drop {engine_text}")
            drops = drops_at(args.top_run, net, args.engines)
            for name, volts in sorted(drops.items()):
                log(f"{net}: top's drop at {name} {1000 * volts:.2f} mV ({100 * volts / supply:.3f} %)")
            worst = max(drops, key=drops.get)
            top_pct = 100 * drops[worst] / supply
            total = engine_pct + top_pct
            results.append((total <= limit,
                            f"{net} drops {total:.3f} % in all, {engine_pct:.3f} % in the engine and {top_pct:.3f} % "
                            f"at the top at {worst} (limit {limit:g} %)"))

            # Hold each level to its own share
            if shares:
                top_own, top_text = net_drop(args.top_run, top_report, net)
                log(f"{net}: top's own worst drop {top_text}")
                results.append((engine_pct <= shares["engine"],
                                f"{net} drops {engine_pct:.3f} % in the engine (share {shares['engine']:g} %)"))
                results.append((top_own <= shares["top"],
                                f"{net} drops {top_own:.3f} % at the top (share {shares['top']:g} %)"))
    except (Missing, OSError, ValueError, IndexError) as error:
        log(f"FAIL: {error}")
        log("FAIL: IR drop of both levels")
        return 1

    failures = settle(f"{args.level}_ir_total", results, read_pending(args.pending))
    if failures:
        log(f"FAIL: IR drop of both levels, {failures} failed")
        return 1
    log("PASS: IR drop of both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
