#!/usr/bin/env python3
"""Each of the project's own sign-off checks, fed a bad input"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from check_floorplan import LIMITS_LEVELS

ROOT = Path(__file__).resolve().parent.parent
PYTHON = sys.executable
# Top level of each build's engine level on the updated kit
BUILDS = {"kf_engine": "kf_top", "kf_engine_lanes2": "kf_top_lanes2", "kf_engine_lp": "kf_top_lp"}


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


def wiring_summary(source, target, faults):
    """A route summary with its wiring faults set, or without that line when faults is None"""
    lines = Path(source).read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("wiring faults")]
    if len(kept) != len(lines) - 1:
        sys.exit(f"no single wiring faults line in {source}")
    if faults is not None:
        kept.insert(lines.index(next(line for line in lines if line.startswith("wiring faults"))),
                    f"wiring faults            {faults}\n")
    Path(target).write_text("".join(kept))


def without_line(source, target, label):
    """A stage summary without the one line of a figure"""
    lines = Path(source).read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith(label)]
    if len(kept) != len(lines) - 1:
        sys.exit(f"no single {label} line in {source}")
    Path(target).write_text("".join(kept))


def slvt_flop(source, target):
    """The netlist with one flip-flop swapped to SLVT"""
    text = Path(source).read_text()
    text, count = re.subn(r"^(\s*SDFHx1_ASAP7_75t_)L\b", r"\1SL", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no SDFHx1 flip-flop in {source}")
    target.write_text(text)


def bad_kit(platform, folder, broken):
    """A platform of links to the installed kit, with one file swapped for a broken copy"""
    platform = Path(platform)
    (folder / "lib/NLDM").mkdir(parents=True, exist_ok=True)
    for source in [platform / "setRC.tcl", platform / "rcx_patterns.rules", *(platform / "lib/NLDM").iterdir()]:
        link = folder / source.relative_to(platform)
        link.unlink(missing_ok=True)
        link.symlink_to(source)
    name, change = broken
    target = folder / name
    text = (platform / name).read_text()
    changed = change(text)
    if changed == text:
        sys.exit(f"no change made to {platform / name}")
    target.unlink()
    target.write_text(changed)
    return folder


def open_library(text):
    """Liberty text with the library's closing brace dropped"""
    return text[:text.rstrip().rfind("}")]


def short_rules_row(text):
    """Rules with the resistance column taken off the first row of a Metal 3 OVER table"""
    return re.sub(r"(Metal 3 OVER 0\nDIST count \d+ width \S+\n\S+ \S+ \S+) \S+\n", r"\1\n", text, count=1)


def macro_moved(source, target, shift):
    """The whole DEF with its first fixed macro moved east"""
    units = 1000
    moved = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0] == "UNITS":
                units = int(float(words[3]))
            found = re.match(r"(\s*- \S+ (?!\S*_ASAP7_75t_)\S+ \+ FIXED \( )(-?\d+)( -?\d+ \).*)", line)
            if found and not moved:
                line = f"{found.group(1)}{int(found.group(2)) + int(shift * units)}{found.group(3)}\n"
                moved += 1
            writer.write(line)
    if moved != 1:
        sys.exit(f"no fixed macro in {source}")


def supply_path_lost(source, target):
    """The whole DEF with one path of its supply nets left out"""
    dropped = 0
    inside = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            inside = (inside or line.startswith("SPECIALNETS")) and not line.startswith("END SPECIALNETS")
            if inside and not dropped and line.lstrip().startswith("NEW ") and not line.rstrip().endswith(";"):
                dropped += 1
                continue
            writer.write(line)
    if dropped != 1:
        sys.exit(f"no supply path to drop in {source}")


def truncated_def(source, target, lines):
    """The first lines of a DEF, cut inside its components"""
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader):
            if number >= lines:
                break
            writer.write(line)


def pin_moved(source, target):
    """The LEF with the left edge of its first pin rectangle moved by one database unit"""
    text = Path(source).read_text()
    text, count = re.subn(r"(RECT\s+)(-?[\d.]+)", lambda found: f"{found.group(1)}{float(found.group(2)) + 0.001:g}", text,
                          count=1)
    if count != 1:
        sys.exit(f"no pin rectangle in {source}")
    Path(target).write_text(text)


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


def turned_macro(source, target, master, orientation):
    """The DEF with every placement of one macro master given another orientation"""
    turned = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            found = re.match(rf"(\s*- \S+ {master} \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)( ;.*)", line)
            if found and found.group(2) != orientation:
                line = f"{found.group(1)}{orientation}{found.group(3)}\n"
                turned += 1
            writer.write(line)
    if turned == 0:
        sys.exit(f"no {master} to turn in {source}")


def weak_xor(source, target):
    """The netlist with one x2 XOR swapped for the x1 XOR of the same threshold"""
    text = Path(source).read_text()
    text, count = re.subn(r"^(\s*XOR2)x2(_ASAP7_75t_(?:L|R)\b)", r"\1x1\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no x2 XOR in {source}")
    target.write_text(text)


def invented_shares(folder, engine_pct, top_pct, at_engine_pct):
    """Sign-off folders of both levels with made-up drops in percent of a 0.7 V supply"""
    engine = folder / "engine"
    top = folder / "top"
    for run in (engine, top):
        (run / "ir").mkdir(parents=True, exist_ok=True)
    supply = 0.7
    for run, percent in ((engine, engine_pct), (top, top_pct)):
        items = [{"name": f"drop/{net}", "status": "pass",
                  "text": f"{percent:.2f} % (invented), {10 * supply * percent:.1f} mV at invented"} for net in ("VDD", "VSS")]
        (run / "report.json").write_text(json.dumps({"checks": {"ir": {"items": items}}}))
    drop = supply * at_engine_pct / 100
    for net, level, at_engine in (("VDD", supply, supply - drop), ("VSS", 0.0, drop)):
        (top / "ir" / f"{net}.log").write_text(f"Supply voltage   : {level:.2e} V\n")
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        rows += [f"u_engine{index},{net},M1,100.0,100.0,{at_engine:.4f}" for index in range(4)]
        (top / "ir" / f"{net}.voltage.csv").write_text("\n".join(rows) + "\n")
    return engine, top


def derivative_checks(args, build, scratch, no_pending):
    """Bad inputs of the own checks of a build on the updated kit, each made only when the files it starts from exist"""
    engine_level, top_level = args.engine_level, args.top_level
    engine = build / engine_level
    top = build / top_level
    lef = f"{args.platform}/lef"
    kit = Path(args.kit).resolve()
    banned_list = kit / "banned_cells.txt"

    # Name every bad input
    turned = scratch / f"{engine_level}.turned.def"
    dense = scratch / f"{engine_level}_settings.tcl"
    sdc = scratch / "kf_top.func.tight.sdc"
    skew_sdc = scratch / "kf_top.func.skew.sdc"
    flat = scratch / "flat"
    apart = scratch / f"{top_level}.apart.def"
    shares_over = scratch / "ir_engine_over"
    slvt_netlist = scratch / f"{engine_level}.slvt_flop.v"
    xor_netlist = scratch / f"{engine_level}.weak_xor.v"
    engine_limits = ROOT / f"signoff/{LIMITS_LEVELS.get(engine_level, engine_level)}.limits.toml"
    top_limits = ROOT / f"signoff/{LIMITS_LEVELS.get(top_level, top_level)}.limits.toml"

    # The dense settings start from the level's own, so that the check must follow their source lines
    def settings_denser():
        dense.write_text(f"# Denser {engine_level} settings\n\nsource flow/{engine_level}/settings.tcl\n"
                         "set utilization 0.70\n")

    def flat_sdc():
        tighter_sdc(ROOT / "constraints/kf_top.func.sdc", sdc, 450.0)

    def skew_constraints():
        tighter_sdc(ROOT / "constraints/kf_top.func.sdc", skew_sdc, 100.0)

    flat_inputs = [top / "11_final.v", engine / "11_final.v", top / "11_final.spef", engine / "11_final.spef"]
    repair_summary = engine / "reports/route_repair_summary.rpt"
    faulty_summary = scratch / f"{engine_level}.wiring_faults.rpt"
    unwired_summary = scratch / f"{engine_level}.no_wiring.rpt"
    checks = [
        (f"routed slack of {engine_level} with three wiring faults",
         [repair_summary], lambda: wiring_summary(repair_summary, faulty_summary, 3), [
             PYTHON, "scripts/check_slack.py", "--level", engine_level, "--stage", "route_repair",
             "--summary", faulty_summary, "--pending", no_pending]),
        (f"routed slack of {engine_level} without its wiring faults line",
         [repair_summary], lambda: wiring_summary(repair_summary, unwired_summary, None), [
             PYTHON, "scripts/check_slack.py", "--level", engine_level, "--stage", "route_repair",
             "--summary", unwired_summary, "--pending", no_pending]),
    ]
    # A top that repairs hold in shift mode on routed wires has that stage's summary judged too
    if args.shift_stage:
        shift_summary = top / "reports/route_shift_summary.rpt"
        holdless_summary = scratch / f"{top_level}.shift_no_hold.rpt"
        checks.append(
            (f"routed shift-mode slack of {top_level} without its hold WNS ff line",
             [shift_summary], lambda: without_line(shift_summary, holdless_summary, "hold WNS ff (ps)"), [
                 PYTHON, "scripts/check_slack.py", "--level", top_level, "--stage", "route_shift",
                 "--summary", holdless_summary, "--pending", no_pending]))
    checks += [
        (f"placed floorplan of {engine_level} with its queue regfile mirrored",
         [engine / "8_place.def"], lambda: turned_macro(engine / "8_place.def", turned, "fakeregfile_128x64", "FN"), [
             PYTHON, "scripts/check_floorplan.py", "--level", engine_level, "--def", turned,
             "--settings", f"flow/{engine_level}/settings.tcl", "--lef", lef, "--pending", no_pending]),
        (f"{engine_level} utilization against a target of 70%",
         [engine / "11_final.def"], settings_denser, [
             PYTHON, "scripts/check_floorplan.py", "--final", "--level", engine_level, "--def", engine / "11_final.def",
             "--settings", dense, "--lef", lef, "--pending", no_pending]),
        (f"flat timing of {top_level} with a 450 ps core clock",
         [*flat_inputs, kit / "lib"], flat_sdc, [
             PYTHON, "scripts/flat_timing.py", "--level", top_level, "--kit", kit,
             "--top-netlist", top / "11_final.v", "--engine-netlist", engine / "11_final.v",
             "--top-spef", top / "11_final.spef", "--engine-spef", engine / "11_final.spef", "--sdc", f"func={sdc}",
             "--corners", "ss", "--platform", args.platform, "--layout", args.layout, "--threads", str(args.threads),
             "--jobs", "1", "--out", flat, "--pending", no_pending]),
        (f"clock skew of {top_level} against a 100 ps core clock",
         [flat / "func_ss/arrivals.tsv"], skew_constraints, [
             PYTHON, "scripts/clock_tree.py", flat / "func_ss/arrivals.tsv", "--level", top_level, "--sdc", skew_sdc,
             "--pending", no_pending]),
        (f"channels of {top_level} with the east engines 5 um further east",
         [top / "11_final.def", engine / "views/kf_engine.lef"], lambda: engines_apart(top / "11_final.def", apart, 5.0), [
             PYTHON, "scripts/channels.py", "--level", top_level, "--def", apart,
             "--lef", engine / "views/kf_engine.lef", "--pending", no_pending]),
        ("IR drop with the engine over its share and the sum within 3%",
         [engine_limits, top_limits], lambda: invented_shares(shares_over, 1.30, 1.00, 1.00), [
             PYTHON, "scripts/ir_total.py", "--level", top_level, "--engine-run", shares_over / "engine",
             "--top-run", shares_over / "top", "--engine-limits", engine_limits, "--top-limits", top_limits,
             "--pending", no_pending]),
        (f"IR drop of {top_level} without the top's report",
         [engine_limits, top_limits], lambda: invented_shares(shares_over, 1.30, 1.00, 1.00), [
             PYTHON, "scripts/ir_total.py", "--level", top_level, "--engine-run", shares_over / "engine",
             "--top-run", scratch / "ir/none", "--engine-limits", engine_limits, "--top-limits", top_limits,
             "--pending", no_pending]),
        (f"cell report of {engine_level} with an SLVT flip-flop",
         [engine / "11_final.v", banned_list], lambda: slvt_flop(engine / "11_final.v", slvt_netlist), [
             PYTHON, "scripts/cell_report.py", slvt_netlist, "--top", "kf_engine", "--level", engine_level, "--banned",
             "--banned-list", banned_list, "--pending", no_pending]),
        (f"banned cells of {engine_level} with one x1 XOR",
         [engine / "11_final.v", banned_list], lambda: weak_xor(engine / "11_final.v", xor_netlist), [
             PYTHON, "scripts/cell_report.py", xor_netlist, "--top", "kf_engine", "--level", engine_level, "--banned",
             "--banned-list", banned_list, "--pending", no_pending]),
    ]

    # Make each bad input just before its check, since the skew reads what the flat timing wrote
    passed = 0
    for name, needs, make, command in checks:
        missing = [path for path in needs if not Path(path).exists()]
        if missing:
            log(f"FAIL: {name} cannot be made, {missing[0]} is missing")
            continue
        try:
            make()
        except SystemExit as error:
            log(f"FAIL: {name} cannot be made, {error}")
            continue
        passed += expect_failure(name, [str(part) for part in command], scratch)
    log(f"{passed} passed, {len(checks) - passed} failed")
    return 0 if passed == len(checks) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with both levels' final results")
    parser.add_argument("--scratch", required=True, help="folder for the bad inputs and the logs")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--layout", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--engine-level", choices=list(BUILDS), default="kf_engine")
    parser.add_argument("--top-level", choices=list(BUILDS.values()), default="kf_top")
    parser.add_argument("--kit", help="updated kit folder, which the build is laid out on")
    parser.add_argument("--shift-stage", action="store_true",
                        help="the top repairs hold in shift mode on routed wires, in a stage with its own summary")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    engine = build / "kf_engine"
    top = build / "kf_top"

    # Keep every known miss unlisted, so that no row can hide a failure
    no_pending = scratch / "pending"
    no_pending.write_text("")

    # Take a build on the updated kit alone; without --kit the checks are those of release 1.0's frozen build
    # and its kit update ECO
    if args.kit:
        if BUILDS.get(args.engine_level) != args.top_level:
            parser.error("a build takes both of its levels")
        return derivative_checks(args, build, scratch, no_pending)
    dense = scratch / "kf_engine_settings.tcl"
    dense.write_text((ROOT / "flow/kf_engine/settings.tcl").read_text().replace("set utilization 0.66", "set utilization 0.70"))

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
    open_kit = bad_kit(args.platform, scratch / "kit_open",
                       ("lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib", open_library))
    short_kit = bad_kit(args.platform, scratch / "kit_short", ("rcx_patterns.rules", short_rules_row))
    moved = scratch / "kf_engine.moved.def"
    macro_moved(engine / "11_final.def", moved, 1.0)
    lost = scratch / "kf_top.supply_lost.def"
    supply_path_lost(top / "11_final.def", lost)
    cut = scratch / "kf_engine.cut.def"
    truncated_def(engine / "11_final.def", cut, 2000)
    abstract = scratch / "kf_engine.pin_moved.lef"
    pin_moved(engine / "views/kf_engine.lef", abstract)
    stale_budget = scratch / "kf_engine_eco.toml"
    stale_budget.write_text(re.sub(r"(cells_moved\) \* 100 / )(\d+)", lambda found: f"{found.group(1)}{int(found.group(2)) + 1}",
                                   (ROOT / "signoff/kf_engine_eco.toml").read_text()))
    banned_list = build / "kit/banned_cells.txt"
    if not banned_list.is_file():
        sys.exit(f"no {banned_list}: make the updated kit first")
    faulty_summary = scratch / "kf_engine.wiring_faults.rpt"
    wiring_summary(engine / "reports/route_summary.rpt", faulty_summary, 3)
    unwired_summary = scratch / "kf_engine.no_wiring.rpt"
    wiring_summary(engine / "reports/route_summary.rpt", unwired_summary, None)

    checks = [
        ("routed slack of an engine with three wiring faults", [
            PYTHON, "scripts/check_slack.py", "--level", "kf_engine", "--stage", "route", "--summary", faulty_summary,
            "--pending", no_pending]),
        ("routed slack of an engine without its wiring faults line", [
            PYTHON, "scripts/check_slack.py", "--level", "kf_engine", "--stage", "route", "--summary", unwired_summary,
            "--pending", no_pending]),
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
        ("engine utilization against a target of 70%", [
            PYTHON, "scripts/check_floorplan.py", "--final", "--level", "kf_engine", "--def", engine / "11_final.def",
            "--settings", dense, "--lef", f"{args.platform}/lef", "--pending", no_pending]),
        ("kit update of a Liberty file with an open library group", [
            PYTHON, "scripts/kit_update.py", "--platform", open_kit, "--out", scratch / "kit_open.out"]),
        ("kit update of rules with a short table row", [
            PYTHON, "scripts/kit_update.py", "--platform", short_kit, "--out", scratch / "kit_short.out"]),
        ("ECO layout with an engine regfile 1 um east", [
            PYTHON, "scripts/eco_check.py", "layout", "--eco", moved, "--frozen", engine / "11_final.def"]),
        ("ECO layout with one supply path of the top lost", [
            PYTHON, "scripts/eco_check.py", "layout", "--eco", lost, "--frozen", top / "11_final.def"]),
        ("ECO change budget over one cell more than the frozen engine has", [
            PYTHON, "scripts/eco_check.py", "layout", "--eco", engine / "11_final.def", "--frozen", engine / "11_final.def",
            "--config", stale_budget]),
        ("ECO layout of a DEF cut inside its components", [
            PYTHON, "scripts/eco_check.py", "layout", "--eco", cut, "--frozen", engine / "11_final.def"]),
        ("ECO abstract with an engine pin moved", [
            PYTHON, "scripts/eco_check.py", "abstract", "--eco", abstract, "--frozen", engine / "views/kf_engine.lef"]),
        ("ECO banned cells of an engine with an SLVT flip-flop", [
            PYTHON, "scripts/eco_check.py", "banned", "--netlist", netlist, "--top", "kf_engine", "--list", banned_list]),
    ]
    passed = sum(expect_failure(name, [str(part) for part in command], scratch) for name, command in checks)
    log(f"{passed} passed, {len(checks) - passed} failed")
    return 0 if passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
