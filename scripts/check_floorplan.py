#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

from pending import read_pending, settle

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE = 0.01
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|DECAP)")

# Level that each level derives from, whose floorplan rules it keeps
BASE_LEVELS = {"kf_engine": "kf_engine", "kf_top": "kf_top",
               "kf_engine_lanes2": "kf_engine", "kf_top_lanes2": "kf_top",
               "kf_engine_lp": "kf_engine", "kf_top_lp": "kf_top"}

# Level whose locked limits each level keeps, where it has none of its own
LIMITS_LEVELS = {"kf_engine_lp": "kf_engine_lanes2", "kf_top_lp": "kf_top_lanes2"}


def read_settings(path, settings=None, reading=()):
    """Top-level set commands of a settings file and of the files it sources, the last value of each"""
    settings = {} if settings is None else settings
    path = Path(path).resolve()
    if path in reading:
        sys.exit(f"FAIL: {path} sources itself")
    for line in path.read_text().splitlines():
        found = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
            continue

        # Follow a source line as the flow does, from the project's root
        found = re.match(r"^source\s+(\S+)\s*$", line)
        if found:
            name = found.group(1)
            if "$" in name or "[" in name:
                sys.exit(f"FAIL: {path} sources {name}, which cannot be followed here")
            included = Path(name) if Path(name).is_absolute() else ROOT / name
            if not included.is_file():
                sys.exit(f"FAIL: {path} sources {name}, which is missing")
            read_settings(included, settings, (*reading, path))
        elif line.startswith("source"):
            sys.exit(f"FAIL: cannot read the source line '{line.strip()}' in {path}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    files = []
    for path in paths:
        path = Path(path)
        files.extend(sorted(path.glob("*.lef")) if path.is_dir() else [path])
    for path in files:
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW" and section is None:
            design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) >= 2:
            section = words[0]
            statement = []
        elif words[0] == "END":
            section = None
        elif section:
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                parse_statement(design, section, " ".join(statement))
                statement = []
    return design


def parse_statement(design, section, text):
    units = design["units"]
    if section == "COMPONENTS":
        found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if found:
            name, master, x, y, orient = found.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        else:
            found = re.match(r"- (\S+) (\S+)", text)
            design["components"][found.group(1)] = (found.group(2), None, None, None)
    elif section == "PINS":
        name = re.match(r"- (\S+)", text).group(1)
        use = re.search(r"\+ USE (\S+)", text)
        layers = re.findall(r"\+ LAYER (\S+)", text)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "places": [(int(x) / units, int(y) / units) for x, y in places],
        }
    elif section == "BLOCKAGES":
        if "PLACEMENT" in text:
            numbers = [int(n) / units for n in re.findall(r"\( (-?\d+) (-?\d+) \)", text)[0] +
                       re.findall(r"\( (-?\d+) (-?\d+) \)", text)[1]]
            design["blockages"].append(numbers)
    elif section == "NETS":
        name = re.match(r"- (\S+)", text).group(1)
        # Take the connections ahead of the routing, whose points have the same form
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ", 1)[0])


def core_box(design, sizes):
    units = design["units"]
    boxes = [(x / units, y / units, x / units + count * step / units, y / units + sizes[site][1])
             for site, x, y, count, step in design["rows"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def final_utilization(design, sizes):
    """Cells, taps and macros over the core rows, without fill and decap, as sign-off counts it"""
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values() if not PHYSICAL.match(c[0]))
    llx, lly, urx, ury = core_box(design, sizes)
    return 100 * area / ((urx - llx) * (ury - lly))


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, message):
        print(("PASS: " if ok else "FAIL: ") + message)
        if not ok:
            self.failures += 1


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_face(box, orient):
    # Macro pins sit on the west edge of the master, so mirroring in x moves them east
    return "east" if orient in ("FN", "S") else "west"


def keep_out_present(checker, design, name, box, orient, width):
    llx, lly, urx, ury = box
    face = pin_face(box, orient)
    found = False
    for bx1, by1, bx2, by2 in design["blockages"]:
        covers = by1 <= lly + TOLERANCE and by2 >= min(ury, design["die"][3] / design["units"]) - TOLERANCE
        if face == "west":
            touches = abs(bx2 - llx) < TOLERANCE and llx - bx1 >= width - TOLERANCE
        else:
            touches = abs(bx1 - urx) < TOLERANCE and bx2 - urx >= width - TOLERANCE
        found = found or (covers and touches)
    checker.check(found, f"{name} has a {width} um keep-out on its {face} pin face")


def cells_in_blockages(design, sizes):
    crowded = []
    for name, component in design["components"].items():
        master = component[0]
        if component[1] is None or master not in sizes or sizes[master][1] > 1.0:
            continue
        llx, lly, urx, ury = box_of(component, sizes)
        for bx1, by1, bx2, by2 in design["blockages"]:
            if llx < bx2 - TOLERANCE and urx > bx1 + TOLERANCE and lly < by2 - TOLERANCE and ury > by1 + TOLERANCE:
                crowded.append(name)
    return crowded


def trace_chains(design, count, sync_patterns):
    nets_by_pin = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            nets_by_pin[(instance, pin)] = net
    def reach(net):
        # Scan inputs and ports behind a net, through the buffers that repair added
        flops, ports, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"][current]:
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    flops.append(instance)
                elif pin == "A" and BUFFER.match(design["components"].get(instance, ("",))[0]):
                    if (instance, "Y") in nets_by_pin:
                        todo.append(nets_by_pin[(instance, "Y")])
        return flops, ports

    chains = []
    for bit in range(count):
        net = nets_by_pin.get(("PIN", f"scan_in[{bit}]"))
        length = 0
        last = None
        complete = False
        visited = set()
        while net and last not in visited:
            visited.add(last)
            flops, ports = reach(net)
            if f"scan_out[{bit}]" in ports and length > 0:
                complete = True
                break
            if len(flops) != 1:
                break
            last = flops[0]
            length += 1
            net = nets_by_pin.get((last, "QN"))
        ends_on_sync = last is not None and any(fnmatch.fnmatch(last.replace("\\", ""), p) for p in sync_patterns)
        chains.append((bit, length if complete else 0, last, ends_on_sync))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(BASE_LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", help="sign-off limits with the routing layers (default signoff/LEVEL.limits.toml, "
                        "those of release 1.1 for the power-recovery levels)")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder of LEF files")
    parser.add_argument("--final", action="store_true",
                        help="a routed DEF with fill, whose utilization must lie within 1 point of the target")
    parser.add_argument("--pending", default="signoff/pending",
                        help="open items; a final utilization miss passes while LEVEL_utilization is listed")
    args = parser.parse_args()

    base = BASE_LEVELS[args.level]
    checker = Checker()
    print(f"reading {args.def_file}")
    if not Path(args.def_file).is_file():
        sys.exit(f"FAIL: {args.def_file} is missing")
    design = read_def(args.def_file)
    if not design["components"] or "die" not in design:
        sys.exit(f"FAIL: {args.def_file} holds no placed design")
    if not Path(args.settings).is_file():
        sys.exit(f"FAIL: {args.settings} is missing")
    settings = read_settings(args.settings)
    limits_level = LIMITS_LEVELS.get(args.level, args.level)
    limits = tomllib.loads(Path(args.limits or f"signoff/{limits_level}.limits.toml").read_text())
    sizes = read_lef_sizes(args.lef)
    units = design["units"]
    die_width = design["die"][2] / units
    die_height = design["die"][3] / units
    print(f"die {die_width:.3f} x {die_height:.3f} um, {len(design['components'])} components")

    unknown = sorted({c[0] for c in design["components"].values()} - set(sizes))
    if unknown:
        sys.exit(f"FAIL: no LEF size for {', '.join(unknown[:5])}")
    unplaced = [name for name, c in design["components"].items() if c[1] is None]
    checker.check(not unplaced, f"every component is placed ({len(unplaced)} unplaced)")

    # Utilization
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values())
    utilization = 100 * area / (die_width * die_height)
    print(f"utilization {utilization:.1f}%")
    if args.final:
        utilization = final_utilization(design, sizes)
        print(f"utilization without fill over the core {utilization:.1f}%")
        if base == "kf_engine":
            target = 100 * float(settings["utilization"])
            met = abs(utilization - target) <= 1.0
            checker.failures += settle(f"{args.level}_utilization", [
                (met, f"final utilization {utilization:.1f}% against {target:.0f}% within 1 point")],
                read_pending(args.pending))
    elif base == "kf_engine":
        target = 100 * float(settings["utilization"])
        growth = float(settings["growth"])
        checker.check(utilization <= target + 1.0,
                      f"placed utilization {utilization:.1f}% leaves room under the final {target:.0f}%")
        checker.check(utilization * growth >= target - 8.0,
                      f"placed utilization {utilization:.1f}% grows to near {target:.0f}% with {growth} growth")

    # Outline
    aspect = die_width / die_height
    checker.check(abs(aspect - 2.0) < 0.05, f"outline is 2:1 ({aspect:.3f})")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    lowest, highest = settings["signal_layers"].split("-")
    checker.check(highest == top_layer, f"signal layers {settings['signal_layers']} end at {top_layer}")
    layer_number = lambda name: int(name[1:])
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] == "SIGNAL"}
    high_pins = [n for n, p in signal_pins.items() if any(layer_number(l) > layer_number(top_layer) for l in p["layers"])]
    checker.check(not high_pins, f"no signal pin above {top_layer} ({len(high_pins)} found)")
    supply_pins = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    wrong_supply = [n for n, p in supply_pins.items() if set(p["layers"]) != {supply_layer}]
    checker.check(supply_pins and not wrong_supply, f"supply pins only on {supply_layer}")

    # Pin sides
    def side(place):
        x, y = place
        if abs(y) < 0.5:
            return "bottom"
        if abs(y - die_height) < 0.5:
            return "top"
        if abs(x) < 0.5:
            return "left"
        if abs(x - die_width) < 0.5:
            return "right"
        return "inside"

    def pins_on(pattern, wanted, x_range=None):
        names = [n for n in signal_pins if fnmatch.fnmatch(n, pattern)]
        wrong = [n for n in names for place in signal_pins[n]["places"]
                 if side(place) != wanted or (x_range and not x_range[0] - TOLERANCE <= place[0] <= x_range[1] + TOLERANCE)]
        where = f"{wanted} edge" + (f" from {x_range[0]:.1f} to {x_range[1]:.1f} um" if x_range else "")
        checker.check(names and not wrong, f"{len(names)} pins {pattern} on the {where} ({len(wrong)} elsewhere)")

    macros = {n: c for n, c in design["components"].items() if sizes[c[0]][1] > 1.0}
    keepout = float(settings["keepout"])
    if base == "kf_engine":
        pins_on("*", "bottom")
        queue = [n for n, c in macros.items() if c[0] == "fakeregfile_128x64"]
        state = [n for n, c in macros.items() if c[0] == "fakeregfile_64x64"]
        checker.check(len(queue) == 1 and len(state) == 5, "one queue and five state regfiles")
        for name in queue:
            box = box_of(macros[name], sizes)
            checker.check(macros[name][3] == "N" and box[1] < TOLERANCE, f"{name} is R0 at the pin edge")
            keep_out_present(checker, design, name, box, macros[name][3], keepout)
        for name in state:
            box = box_of(macros[name], sizes)
            checker.check(macros[name][3] == "FN", f"{name} is MY with its pins facing east")
            keep_out_present(checker, design, name, box, macros[name][3], keepout)
        rows = {round(box_of(macros[n], sizes)[1], 3) for n in state}
        checker.check(len(rows) == 1, "state regfiles stand side by side")
    else:
        engines = {n: c for n, c in macros.items() if c[0] == "kf_engine"}
        checker.check(len(engines) == 4, f"four engines ({len(engines)} found)")
        boxes = {n: box_of(c, sizes) for n, c in engines.items()}
        north = [n for n in engines if abs(boxes[n][3] - die_height) < TOLERANCE]
        south = [n for n in engines if boxes[n][1] < TOLERANCE]
        checker.check(len(north) == 2 and all(engines[n][3] == "N" for n in north), "north engines are R0 at the north edge")
        checker.check(len(south) == 2 and all(engines[n][3] == "FS" for n in south), "south engines are MX at the south edge")
        west_edge = min(b[0] for b in boxes.values())
        east_edge = max(b[2] for b in boxes.values())
        for row in (north, south):
            if len(row) == 2:
                left, right = sorted(row, key=lambda n: boxes[n][0])
                channel = boxes[right][0] - boxes[left][2]
                checker.check(abs(channel - float(settings["engine_channel"])) < TOLERANCE,
                              f"channel between {left} and {right} is {channel:.3f} um")
        for name, component in macros.items():
            if component[0] == "fakeram7_64x256":
                box = box_of(component, sizes)
                checker.check(component[3] == "N" and box[2] <= west_edge, f"{name} is R0 in the west strip")
                keep_out_present(checker, design, name, box, component[3], keepout)
            elif component[0] == "fakeram7_128x64":
                box = box_of(component, sizes)
                checker.check(component[3] == "N" and box[0] >= east_edge, f"{name} is R0 in the east strip")
                keep_out_present(checker, design, name, box, component[3], keepout)
        pins_on("in*", "left")
        pins_on("res_*", "right")
        pins_on("s_axi_*", "bottom", (0.0, west_edge))
        for name in ("clk", "rst_n", "axi_clk", "axi_rst_n"):
            pins_on(name, "bottom", (0.0, west_edge))
        pins_on("scan_*", "bottom")
        pins_on("test_mode", "bottom")

    crowded = cells_in_blockages(design, sizes)
    checker.check(not crowded, f"no cell inside a keep-out ({len(crowded)} found)")

    # Scan chains
    chain_count = int(settings["scan_chains"])
    sync_patterns = settings.get("sync_first_stage", "").split()
    chains = trace_chains(design, chain_count, sync_patterns)
    for bit, length, last, ends_on_sync in chains:
        checker.check(length > 0, f"chain {bit} runs from scan_in[{bit}] to scan_out[{bit}] through {length} flops")
        checker.check(not ends_on_sync, f"chain {bit} does not end on a synchronizer's first stage")

    if checker.failures:
        print(f"FAIL: {checker.failures} checks of {args.level} failed")
        sys.exit(1)
    print(f"PASS: floorplan of {args.level}")


if __name__ == "__main__":
    main()
