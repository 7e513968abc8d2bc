#!/usr/bin/env python3
"""Slack that the late kit update takes from the routed levels and the flat top"""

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

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("kf_engine", "kf_top")
MODES = ("func", "shift")
BANNED = re.compile(r"\b(X(?:N)?OR2x1_ASAP7_75t_(?:L|R|SL)|(?:[A-Z]*DFF\w*|SDF\w*|ICG\w*)_ASAP7_75t_SL)\b")
NOTE = """
The update raises the capacitance of M1 to M7 by a tenth and bans SLVT flip-flops and clock gates and the
x1 XOR and XNOR cells. Every signal wire of both levels lies on M2 to M7, so the update is applied to a
routed layout by scaling each extracted capacitance in its SPEF, and each banned cell is replaced in the
netlist by the cell that the ECO will swap in. Each level and the flat top are then timed before and after
in one session a mode and corner. Nothing is repaired, so the difference is what the ECO must win back.
"""


def log(message):
    print(message, flush=True)


def swap_target(cell):
    """Allowed cell of the same function and footprint stem"""
    if re.match(r"X(N)?OR2x1_", cell):
        return cell.replace("2x1_", "2x2_", 1)
    return cell[: -len("_SL")] + "_L"


def write_swapped_netlist(source, target):
    counts = {}

    def replace(found):
        cell = found.group(1)
        counts[cell] = counts.get(cell, 0) + 1
        return swap_target(cell)

    text = BANNED.sub(replace, source.read_text())
    target.write_text(text)
    return counts


def write_scaled_spef(source, target, scale):
    """Scale every capacitance of the SPEF, both the totals and the section entries"""
    scaled = 0
    in_caps = False
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"{source}:{number}: unexpected *D_NET line")
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * scale:.6g}\n"
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    raise ValueError(f"{source}:{number}: unexpected capacitance entry")
                fields[-1] = f"{float(fields[-1]) * scale:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            writer.write(line)
    if scaled == 0:
        raise ValueError(f"{source}: no capacitance entry found")
    return scaled


def run_level(args, level, variant, mode, corner, netlist, spef):
    out = Path(args.out).resolve() / variant / level / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    (out / "slack.tsv").unlink(missing_ok=True)
    environment = dict(os.environ, KF_LEVEL=level, KF_BUILD=str((Path(args.build) / level).resolve()),
                       KF_PLATFORM=args.platform, KF_THREADS=str(args.threads), KF_MODE=mode, KF_CORNER=corner,
                       KF_SDC=str(ROOT / f"constraints/{level}.{mode}.sdc"), KF_NETLIST=str(netlist),
                       KF_SPEF=str(spef), KF_OUT=str(out))
    command = shlex.split(args.layout) + [str(ROOT / "scripts/level_timing.tcl")]
    with open(out / "timing.log", "w") as handle:
        code = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    log(f"{variant} {level} {mode} {corner} done (exit {code})")
    return out, code


def run_flat(args, variant, inputs):
    out = Path(args.out).resolve() / variant / "flat"
    command = [sys.executable, str(ROOT / "scripts/flat_timing.py"),
               "--top-netlist", str(inputs["kf_top"][0]), "--engine-netlist", str(inputs["kf_engine"][0]),
               "--top-spef", str(inputs["kf_top"][1]), "--engine-spef", str(inputs["kf_engine"][1]),
               "--corners", *args.corners, "--platform", args.platform, "--layout", args.layout,
               "--threads", str(args.threads), "--jobs", "1", "--out", str(out), "--pending", os.devnull]
    with open(Path(args.out) / f"{variant}_flat.log", "w") as handle:
        code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    log(f"{variant} flat done (exit {code})")
    return out


def read_worst(folder):
    summary = folder / "slack.tsv"
    if not summary.is_file():
        raise FileNotFoundError(f"{summary} is missing, see the log beside it")
    with open(summary) as handle:
        rows = {row["kind"]: float(row["slack_ps"]) for row in csv.DictReader(handle, delimiter="\t")}
    for kind in ("setup", "hold"):
        if kind not in rows:
            raise ValueError(f"{summary} has no {kind} slack")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=NOTE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", required=True, help="folder with the levels' final netlists and SPEF")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--layout", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--scale", type=float, default=1.10, help="capacitance factor of the update")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    (out / "inputs").mkdir(parents=True, exist_ok=True)

    # Write the updated netlists and parasitics
    inputs = {"before": {}, "after": {}}
    banned = {}
    for level in LEVELS:
        netlist = Path(args.build) / level / "11_final.v"
        spef = Path(args.build) / level / "11_final.spef"
        for path in (netlist, spef):
            if not path.is_file():
                log(f"FAIL: {path} is missing")
                return 1
        swapped = out / "inputs" / f"{level}.v"
        scaled = out / "inputs" / f"{level}.spef"
        banned[level] = write_swapped_netlist(netlist, swapped)
        entries = write_scaled_spef(spef, scaled, args.scale)
        log(f"{level}: {sum(banned[level].values())} banned instances swapped, {entries} capacitances scaled")
        for cell, count in sorted(banned[level].items()):
            log(f"  {count:6d} {cell} -> {swap_target(cell)}")
        inputs["before"][level] = (netlist.resolve(), spef.resolve())
        inputs["after"][level] = (swapped.resolve(), scaled.resolve())

    # Time each level and the flat top before and after
    sessions = [(level, variant, mode, corner) for variant in inputs for level in LEVELS
                for mode in MODES for corner in args.corners]
    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {session: pool.submit(run_level, args, *session, *inputs[session[1]][session[0]])
                   for session in sessions}
        flats = {variant: pool.submit(run_flat, args, variant, inputs[variant]) for variant in inputs}
        levels = {session: future.result() for session, future in futures.items()}
        flat_out = {variant: future.result() for variant, future in flats.items()}
    log(f"timing took {time.time() - started:.0f} s")

    # Compare the worst slacks
    failures = 0
    table = [("design", "mode", "corner", "check", "before_ps", "after_ps", "taken_ps")]
    designs = [(level, {variant: levels[(level, variant, mode, corner)][0] for variant in inputs}, mode, corner)
               for level in LEVELS for mode in MODES for corner in args.corners]
    designs += [("flat", {variant: flat_out[variant] / f"{mode}_{corner}" for variant in inputs}, mode, corner)
                for mode in MODES for corner in args.corners]
    for design, folders, mode, corner in designs:
        try:
            worst = {variant: read_worst(folder) for variant, folder in folders.items()}
        except (OSError, ValueError) as error:
            log(f"FAIL: {design} {mode} {corner}: {error}")
            failures += 1
            continue
        for kind in ("setup", "hold"):
            before, after = worst["before"][kind], worst["after"][kind]
            table.append((design, mode, corner, kind, f"{before:.1f}", f"{after:.1f}", f"{before - after:.1f}"))
    with open(out / "kit_margin.tsv", "w") as handle:
        for row in table:
            handle.write("\t".join(row) + "\n")
    for row in table:
        log(f"{row[0]:<10} {row[1]:<6} {row[2]:<6} {row[3]:<6} {row[4]:>9} {row[5]:>9} {row[6]:>9}")
    if failures:
        log(f"FAIL: kit margin, {failures} sessions without slacks")
        return 1
    log(f"kit margin written to {out / 'kit_margin.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
