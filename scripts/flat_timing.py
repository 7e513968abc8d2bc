#!/usr/bin/env python3
"""Flat timing of the top with its engines"""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from pending import read_pending

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("kf_top", "kf_top_lanes2", "kf_top_lp")
KINDS = ("setup", "hold", "recovery", "removal")
LIMITS = """
Each mode and corner is timed in a session of its own, because corners loaded together mix their
delays. The worst setup, hold, recovery and removal slack of every session must be at least 0 ps, or
at least the floor that --setup-floor gives setup and recovery and --hold-floor gives hold and removal.
A known miss is listed under the key LEVEL_flat_timing of the pending list (kf_top_flat_timing for
the release), with the worst slack that each missed check may reach written as the check and a
figure in ps (for example "hold -248 ps"). A level built on the updated kit (--kit) is timed with
that kit's Liberty, and its sessions must report the kit's Liberty and extraction rules.
"""


def log(message):
    print(message, flush=True)


def run_session(args, mode, corner, sdc):
    """One layout tool session, with its folder, wall time and exit code"""
    out = Path(args.out).resolve() / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("slack.tsv", "arrivals.tsv", "hold_paths.tsv"):
        (out / stale).unlink(missing_ok=True)
    environment = dict(
        os.environ,
        KF_LEVEL=args.level,
        KF_BUILD=str(Path(args.top_netlist).resolve().parent),
        KF_PLATFORM=args.platform,
        KF_THREADS=str(args.threads),
        KF_MODE=mode,
        KF_CORNER=corner,
        KF_SDC=str(sdc),
        KF_TOP_NETLIST=str(Path(args.top_netlist).resolve()),
        KF_ENGINE_NETLIST=str(Path(args.engine_netlist).resolve()),
        KF_TOP_SPEF=str(Path(args.top_spef).resolve()),
        KF_ENGINE_SPEF=str(Path(args.engine_spef).resolve()),
        KF_OUT=str(out),
    )
    if args.kit:
        environment["KF_KIT"] = str(Path(args.kit).resolve())
    command = shlex.split(args.layout) + [str(ROOT / "scripts/flat_timing.tcl")]
    log(f"starting {mode} at {corner}")
    started = time.time()
    with open(out / "flat.log", "w") as handle:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    log(f"finished {mode} at {corner} in {seconds:.0f} s (exit {result.returncode})")
    return out, seconds, result.returncode


def kit_views(log_path):
    """Liberty folder and extraction rules that a session reports"""
    views = {}
    for line in Path(log_path).read_text(errors="replace").splitlines():
        found = re.match(r"flat views: (liberty|rules) (\S+)$", line)
        if found:
            views[found.group(1)] = Path(found.group(2)).resolve()
    return views


def read_slacks(path):
    with open(path) as handle:
        return {row["kind"]: row for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=LIMITS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=LEVELS, default="kf_top", help="top level whose settings are read")
    parser.add_argument("--kit", help="updated kit folder, which the level's settings take the views from")
    parser.add_argument("--top-netlist", required=True, help="the top's final netlist")
    parser.add_argument("--engine-netlist", required=True, help="the engine's final netlist")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--engine-spef", required=True, help="read once for every engine instance")
    parser.add_argument("--sdc", action="append", metavar="MODE=FILE",
                        help="constraints of a mode (default: func and shift from constraints/)")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--layout", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--threads", type=int, default=3, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs and reports")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    parser.add_argument("--setup-floor", type=float, default=0.0, metavar="PS",
                        help="least setup and recovery slack that passes (default 0)")
    parser.add_argument("--hold-floor", type=float, default=0.0, metavar="PS",
                        help="least hold and removal slack that passes (default 0)")
    args = parser.parse_args()
    if min(args.setup_floor, args.hold_floor) < 0:
        parser.error("a floor below 0 ps would pass a miss that the pending list must name")
    key = f"{args.level}_flat_timing"

    sdc_files = {"func": ROOT / "constraints/kf_top.func.sdc", "shift": ROOT / "constraints/kf_top.shift.sdc"}
    if args.sdc:
        sdc_files = {}
        for item in args.sdc:
            mode, _, path = item.partition("=")
            sdc_files[mode] = Path(path).resolve()
    kit_files = []
    if args.kit:
        kit = Path(args.kit)
        kit_files = [kit / "kit_update.rpt", kit / "setRC.tcl", kit / "rcx_patterns.rules", kit / "lib"]
    for path in [args.top_netlist, args.engine_netlist, args.top_spef, args.engine_spef, *sdc_files.values()]:
        if not Path(path).is_file():
            log(f"FAIL: {path} is missing")
            return 1
    for path in kit_files:
        if not path.exists():
            log(f"FAIL: {path} is missing, so the updated kit is incomplete")
            return 1

    # Run the sessions side by side
    sessions = [(mode, corner) for mode in sdc_files for corner in args.corners]
    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {session: pool.submit(run_session, args, *session, sdc_files[session[0]]) for session in sessions}
        results = {session: future.result() for session, future in futures.items()}
    log(f"{len(sessions)} sessions took {time.time() - started:.0f} s in all")

    # Read the worst slacks against the floors and the pending list
    margins = {"setup": args.setup_floor, "recovery": args.setup_floor,
               "hold": args.hold_floor, "removal": args.hold_floor}
    for kind in KINDS:
        if margins[kind]:
            log(f"{kind} slacks under {margins[kind]:g} ps fail")
    rows = read_pending(args.pending)
    floors = dict(margins)
    if key in rows:
        listed_kinds = 0
        for kind in KINDS:
            found = re.search(rf"\b{kind}\s+(-?\d+(?:\.\d+)?)\s*ps\b", rows[key])
            if found:
                floors[kind] = min(float(found.group(1)), margins[kind])
                listed_kinds += floors[kind] < margins[kind]
                log(f"{key} is listed, so {kind} slacks down to {floors[kind]:g} ps pass")
        if not listed_kinds:
            log(f"FAIL: {key} is listed without a check and a slack in ps")
            return 1

    failures = 0
    missed_any = False
    log(f"{'mode':<6} {'corner':<6} {'check':<9} {'slack (ps)':>10}  worst path")
    for (mode, corner), (out, seconds, code) in results.items():
        summary = out / "slack.tsv"
        if code != 0 or not summary.is_file():
            log(f"FAIL: {mode} at {corner} ended without its slacks, see {out / 'flat.log'}")
            failures += 1
            continue

        # Hold a session on the updated kit to the kit's views
        if args.kit:
            views = kit_views(out / "flat.log")
            wanted = {"liberty": kit_files[3].resolve(), "rules": kit_files[2].resolve()}
            wrong = [name for name in wanted if views.get(name) != wanted[name]]
            if wrong:
                log(f"FAIL: {mode} at {corner} took its {' and '.join(wrong)} from "
                    f"{', '.join(str(views.get(name, 'nowhere')) for name in wrong)}, not from {args.kit}")
                failures += 1
                continue
        slacks = read_slacks(summary)
        for kind in KINDS:
            if kind not in slacks:
                if kind in ("setup", "hold"):
                    log(f"FAIL: {mode} at {corner} reported no {kind} check")
                    failures += 1
                continue
            row = slacks[kind]
            slack = float(row["slack_ps"])
            log(f"{mode:<6} {corner:<6} {kind:<9} {slack:>10.1f}  {row['startpoint']} -> {row['endpoint']}")
            if slack < margins[kind]:
                missed_any = True
            if slack < floors[kind]:
                log(f"FAIL: {kind} in {mode} at {corner} is {slack:.1f} ps, under {floors[kind]:g} ps")
                failures += 1
            elif slack < margins[kind]:
                log(f"{kind} in {mode} at {corner} is listed as {key} down to {floors[kind]:g} ps")
        listed = out / "hold_paths.tsv"
        if not listed.is_file():
            log(f"FAIL: {mode} at {corner} wrote no list of its worst hold paths")
            failures += 1
        else:
            with open(listed) as handle:
                worst = list(csv.DictReader(handle, delimiter="\t"))
            if not worst:
                log(f"FAIL: {mode} at {corner} listed no hold path")
                failures += 1
            for row in worst:
                log(f"  {row['kind']:<9} {float(row['slack_ps']):>8.1f}  {row['startpoint']} -> {row['endpoint']}")
        log(f"{mode} at {corner} took {seconds:.0f} s")

    if key in rows and not missed_any and failures == 0:
        log(f"FAIL: {key} is listed as pending, but every slack is met; remove the row")
        failures += 1
    if failures:
        log(f"FAIL: flat timing, {failures} failed")
        return 1
    log("PASS: flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
