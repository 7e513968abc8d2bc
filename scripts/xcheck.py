#!/usr/bin/env python3
"""Four-state check of the control outputs after reset."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCHES = {"kf_top": "xcheck_top_tb", "kf_engine": "xcheck_engine_tb",
           "kf_top_lanes2": "xcheck_top_tb", "kf_engine_lanes2": "xcheck_engine_tb",
           "kf_top_lp": "xcheck_top_tb", "kf_engine_lp": "xcheck_engine_tb"}


def log(message):
    print(message, flush=True)


def run_level(level, args, scratch):
    """Simulate one level and return its passed and failed checks."""
    rtl = Path(args.rtl).resolve()
    description = ROOT / f"designs/{level}.json"
    if not description.is_file():
        log(f"{level}: missing {description}")
        return 0, 1
    design = json.loads(description.read_text())
    sources = [rtl / name for name in design["files"]]
    sources += sorted((rtl / "rtl/macros").glob("*.sv"))
    sources += [ROOT / "tb/cells/ICGx1_ASAP7_75t_L.v", ROOT / "tb/xcheck_tb.sv"]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        log(f"{level}: missing sources {missing[:3]}")
        return 0, 1

    run_dir = scratch / level
    run_dir.mkdir(parents=True, exist_ok=True)
    file_list = run_dir / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))

    # Run the bench and pass its progress on
    command = shlex.split(args.simulate.format(files=file_list, top=BENCHES[level], seed=args.seed))
    command += [f"+reset_cycles={args.reset_cycles}", f"+axi_reset_cycles={args.axi_reset_cycles}",
                f"+run_cycles={args.run_cycles}"]
    started = time.time()
    counts = None
    sim_log = run_dir / "simulation.log"
    with open(sim_log, "w") as handle:
        process = subprocess.Popen(command, cwd=run_dir, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            match = re.fullmatch(r"(\d+) passed, (\d+) failed", line.strip())
            if match:
                counts = int(match.group(1)), int(match.group(2))
            elif line.startswith((design["top"], "  ")):
                log(line.rstrip())
        exit_code = process.wait()
    log(f"{level} simulated in {time.time() - started:.0f} s")

    if counts is None:
        log(f"{level}: no result, exit code {exit_code}, see {sim_log}")
        return 0, 1
    if exit_code != 0 and counts[1] == 0:
        log(f"{level}: exit code {exit_code} although every check passed, see {sim_log}")
        return 0, sum(counts)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", required=True, help="folder for the simulation")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files}, {top} and {seed} filled in here")
    parser.add_argument("--rtl", default=str(ROOT), help="root of the RTL tree to simulate")
    parser.add_argument("--level", choices=sorted(BENCHES), action="append", help="default: both levels")
    parser.add_argument("--reset-cycles", type=int, default=32, help="clk cycles of each reset")
    parser.add_argument("--axi-reset-cycles", type=int, default=8, help="axi_clk cycles of each reset")
    parser.add_argument("--run-cycles", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    scratch = Path(args.scratch).resolve()
    passed = 0
    failed = 0
    for level in args.level or ["kf_top", "kf_engine"]:
        level_passed, level_failed = run_level(level, args, scratch)
        passed += level_passed
        failed += level_failed
    log(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
