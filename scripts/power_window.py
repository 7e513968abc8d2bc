#!/usr/bin/env python3
"""Steady full-rate span of a workload run, from the cycles in which every engine issues an update"""

import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ["rtl/macros/fakeregfile_64x64.sv", "rtl/macros/fakeregfile_128x64.sv", "rtl/macros/fakeram7_64x256.sv",
          "rtl/macros/fakeram7_128x64.sv", "tb/cells/ICGx1_ASAP7_75t_L.v"]
PROBE = """
module issue_probe (input logic clk, input logic update_valid);
  integer handle;
  initial handle = $fopen($sformatf("%s/%m.txt", `ISSUE_FOLDER), "w");
  always @(posedge clk) if (update_valid === 1'b1) $fwrite(handle, "%0t\\n", $realtime);
endmodule
bind kf_issue issue_probe probe (.clk(clk), .update_valid(update_valid));
"""
started = time.time()


def log(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def spans(times, period):
    """Runs of issue times one period apart, as (first, last) pairs"""
    result = []
    first = previous = times[0]
    for time_ps in times[1:]:
        if abs(time_ps - previous - period) > 1.0:
            result.append((first, previous))
            first = time_ps
        previous = time_ps
    result.append((first, previous))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the bench")
    parser.add_argument("--run", required=True, help="plusargs of the workload run")
    parser.add_argument("--engines", type=int, required=True, help="issue units that the run must show")
    parser.add_argument("--trim-ns", type=float, default=20.0,
                        help="left out at each end, so the pipeline ahead of and behind the issue is full too; "
                        "the window's ends are then rounded to 10 ns")
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    issues = out / "issues"
    issues.mkdir(parents=True, exist_ok=True)
    for stale in issues.glob("*.txt"):
        stale.unlink()
    design = json.loads((ROOT / args.design).read_text())
    period_ns = float(design["clocks"][0]["period_ns"])
    probe = out / "issue_probe.sv"
    probe.write_text(PROBE)

    # Build the bench with a probe on every issue unit
    log(f"building {design['bench']['top']} from {args.design}")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", design["bench"]["top"],
               "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-INITIALDLY",
               f"+define+ISSUE_FOLDER=\"{issues}\"", "--Mdir", str(out / "obj"), "-o", "bench",
               *MODELS, *design["files"], *design["bench"]["files"], str(probe)]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        fail(f"the bench did not build, see {out / 'build.log'}")

    # Run the workload
    log(f"running {args.run}")
    ran = subprocess.run([str(out / "obj" / "bench"), *shlex.split(args.run), f"+period_ns={period_ns}"],
                         cwd=ROOT, capture_output=True, text=True)
    (out / "run.log").write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0 or "BENCH PASS" not in ran.stdout:
        fail(f"the run did not pass, see {out / 'run.log'}")

    # Find the span in which every issue unit issues in every cycle
    files = sorted(issues.glob("*.txt"))
    if len(files) != args.engines:
        fail(f"{len(files)} issue units issued, against {args.engines}")
    period_ps = period_ns * 1000.0
    first, last = None, None
    for path in files:
        times = [float(line) for line in path.read_text().split()]
        if not times:
            fail(f"{path.stem} never issued")
        start, end = max(spans(times, period_ps), key=lambda span: span[1] - span[0])
        log(f"{path.stem}: every cycle from {start / 1000:.3f} to {end / 1000:.3f} ns, "
            f"{round((end - start) / period_ps) + 1} cycles")
        first = start if first is None else max(first, start)
        last = end if last is None else min(last, end)
    if last - first < 100 * period_ps:
        fail(f"the units issue together every cycle for {(last - first) / 1000:.1f} ns only")
    from_ns = int(round((first / 1000 + args.trim_ns) / 10) * 10)
    to_ns = int(round((last / 1000 - args.trim_ns) / 10) * 10)
    log(f"PASS: full rate together from {first / 1000:.3f} to {last / 1000:.3f} ns; "
        f"window from_ns = {from_ns}, to_ns = {to_ns}")


if __name__ == "__main__":
    main()
