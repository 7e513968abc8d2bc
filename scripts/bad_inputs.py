#!/usr/bin/env python3
"""Each of the project's own sign-off checks, fed a bad input"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PYTHON = sys.executable


def log(message):
    print(message, flush=True)


def expect_failure(name, command, scratch):
    """Run one check and count it as passed only if it fails, and fails for a stated reason."""
    log(f"running {name}")
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (scratch / f"{name}.log").write_text(output)
    reasons = [line for line in output.splitlines() if line.startswith("FAIL")]
    for line in reasons[:3]:
        log(f"  {line}")
    failed = result.returncode == 1 and reasons
    log(f"{'PASS' if failed else 'FAIL'}: {name} {'fails' if failed else 'does not fail'} "
        f"(exit {result.returncode}, {time.time() - started:.0f} s)")
    return bool(failed)


def tighter_sdc(source, target, period):
    """The constraints with the core clock's period cut"""
    text = Path(source).read_text()
    text, count = re.subn(r"(create_clock -name core_clk -period )[0-9.]+", rf"\g<1>{period}", text)
    if count != 1:
        sys.exit(f"no core_clk period in {source}")
    target.write_text(text)


def engines_apart(source, target, shift):
    """The DEF up to its components, with the east engines moved east"""
    units = 1000
    moved = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0] == "UNITS":
                units = int(float(words[3]))
            found = re.match(r"(\s*- u_engine[13] kf_engine .*\( )(-?\d+)( -?\d+ \).*)", line)
            if found:
                line = f"{found.group(1)}{int(found.group(2)) + int(shift * units)}{found.group(3)}\n"
                moved += 1
            writer.write(line)
            if line.startswith("END COMPONENTS"):
                writer.write("END DESIGN\n")
                break
    if moved != 2:
        sys.exit(f"moved {moved} engines in {target}, not 2")


def slvt_flop(source, target):
    """The netlist with one flip-flop swapped to SLVT"""
    text = Path(source).read_text()
    text, count = re.subn(r"^(\s*SDFHx1_ASAP7_75t_)L\b", r"\1SL", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no SDFHx1 flip-flop in {source}")
    target.write_text(text)


def invented_ir(folder):
    """Sign-off folders of both levels with made-up drops over the shared budget"""
    engine = folder / "engine"
    top = folder / "top"
    for run in (engine, top):
        (run / "ir").mkdir(parents=True, exist_ok=True)
    items = [{"name": "drop/VDD", "status": "pass", "text": "0.95 % (at most 1), 6.6 mV at invented"},
             {"name": "drop/VSS", "status": "pass", "text": "0.90 % (at most 1), 6.3 mV at invented"}]
    (engine / "report.json").write_text(json.dumps({"checks": {"ir": {"items": items}}}))
    (top / "report.json").write_text(json.dumps({"checks": {"ir": {"items": []}}}))
    for net, supply, at_engine in (("VDD", 0.7, 0.684), ("VSS", 0.0, 0.012)):
        (top / "ir" / f"{net}.log").write_text(f"Supply voltage   : {supply:.2e} V\n")
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        rows += [f"u_engine{index},{net},M1,100.0,100.0,{at_engine}" for index in range(4)]
        (top / "ir" / f"{net}.voltage.csv").write_text("\n".join(rows) + "\n")
    return engine, top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with both levels' final results")
    parser.add_argument("--scratch", required=True, help="folder for the bad inputs and the logs")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--layout", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    engine = build / "kf_engine"
    top = build / "kf_top"

    # Keep every known miss unlisted, so that no row can hide a failure
    no_pending = scratch / "pending"
    no_pending.write_text("")

    # Make the bad inputs
    log(f"writing bad inputs to {scratch}")
    sdc = scratch / "kf_top.func.tight.sdc"
    tighter_sdc(ROOT / "constraints/kf_top.func.sdc", sdc, 450.0)
    apart = scratch / "kf_top.apart.def"
    engines_apart(top / "11_final.def", apart, 5.0)
    netlist = scratch / "kf_engine.slvt_flop.v"
    slvt_flop(engine / "11_final.v", netlist)
    ir_engine, ir_top = invented_ir(scratch / "ir")
    flat = scratch / "flat"

    checks = [
        ("flat timing with a 450 ps core clock", [
            PYTHON, "scripts/flat_timing.py", "--top-netlist", top / "11_final.v",
            "--engine-netlist", engine / "11_final.v", "--top-spef", top / "11_final.spef",
            "--engine-spef", engine / "11_final.spef", "--sdc", f"func={sdc}", "--corners", "ss",
            "--platform", args.platform, "--layout", args.layout, "--threads", str(args.threads),
            "--jobs", "1", "--out", flat, "--pending", no_pending]),
        ("clock skew against a 450 ps core clock", [
            PYTHON, "scripts/clock_tree.py", flat / "func_ss/arrivals.tsv", "--sdc", sdc, "--pending", no_pending]),
        ("channels with the east engines 5 um further east", [
            PYTHON, "scripts/channels.py", "--def", apart, "--lef", engine / "views/kf_engine.lef",
            "--pending", no_pending]),
        ("IR drop from invented reports", [
            PYTHON, "scripts/ir_total.py", "--engine-run", ir_engine, "--top-run", ir_top, "--pending", no_pending]),
        ("IR drop without the top's report", [
            PYTHON, "scripts/ir_total.py", "--engine-run", ir_engine, "--top-run", scratch / "ir/none",
            "--pending", no_pending]),
        ("cell report of an engine with an SLVT flip-flop", [
            PYTHON, "scripts/cell_report.py", netlist, "--top", "kf_engine", "--banned", "--pending", no_pending]),
        ("engine utilization with its pending row taken away", [
            PYTHON, "scripts/check_floorplan.py", "--final", "--level", "kf_engine", "--def", engine / "11_final.def",
            "--settings", "flow/kf_engine/settings.tcl", "--lef", f"{args.platform}/lef", "--pending", no_pending]),
    ]
    passed = sum(expect_failure(name, [str(part) for part in command], scratch) for name, command in checks)
    log(f"{passed} passed, {len(checks) - passed} failed")
    return 0 if passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
