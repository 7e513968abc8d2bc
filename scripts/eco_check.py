#!/usr/bin/env python3
"""ECO checks against the frozen build"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cell_report import flatten, read_netlist

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNPLACED = re.compile(r"-\s+(\S+)\s+(\S+)(\s|$)")
PATH_START = re.compile(r"\s(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s")


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def statements(lines, path, section):
    """Statements of one DEF section, each from its dash to its semicolon"""
    current = []
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith(f"END {section}"):
            if current:
                raise CheckError(f"{path} line {number}: a {section} statement has no closing ';'")
            return
        if not stripped:
            continue
        if not current and not stripped.startswith("-"):
            raise CheckError(f"{path} line {number}: cannot read '{stripped[:60]}' in {section}")
        current.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(current)[:-1]
            current = []
    raise CheckError(f"{path}: {section} has no END {section}")


def read_def(path):
    """Units, the count of logic cells, macros as {name: (master, status, x, y, orientation)} and supply wires as
    {(net, layer): Counter of paths}"""
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    macros = {}
    wires = defaultdict(Counter)
    supplies = {}
    units = None
    cells = 0
    seen = set()
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if len(words) < 4 or not words[3].isdigit():
                    raise CheckError(f"{path} line {number}: cannot read the units")
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                seen.add("COMPONENTS")
                for at, text in statements(lines, path, "COMPONENTS"):
                    found = COMPONENT.match(text)
                    if found:
                        name, master, status, x, y, orientation = found.groups()
                        place = (status, int(x), int(y), orientation)
                    elif UNPLACED.match(text):
                        name, master = text.split()[1:3]
                        place = ("UNPLACED", None, None, None)
                    else:
                        raise CheckError(f"{path} line {at}: cannot read the component '{text[:60]}'")
                    if not STANDARD_CELL.search(master):
                        macros[name] = (master, *place)
                    elif not PHYSICAL.match(master):
                        cells += 1
            elif words[0] == "SPECIALNETS":
                seen.add("SPECIALNETS")
                for at, text in statements(lines, path, "SPECIALNETS"):
                    head, *paths = PATH_START.split(f" {text} ")
                    net = head.split()[1]
                    use = re.search(r"\+\s+USE\s+(POWER|GROUND)\b", text)
                    if not use:
                        continue
                    supplies[net] = use.group(1)
                    for piece in paths:
                        tokens = piece.split()
                        if len(tokens) < 3 or not tokens[1].isdigit() or "(" not in tokens:
                            raise CheckError(f"{path} line {at}: cannot read the wiring of {net}: '{piece.strip()[:60]}'")
                        wires[(net, tokens[0])][" ".join(tokens)] += 1
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                seen.add("END")
    missing = [part for part in ("COMPONENTS", "SPECIALNETS", "END") if part not in seen]
    if units is None or missing:
        raise CheckError(f"{path}: no {' or '.join(missing or ['UNITS'])} found")
    if sorted(supplies.values()) != ["GROUND", "POWER"]:
        raise CheckError(f"{path}: expected one power and one ground net, found {supplies or 'none'}")
    return units, cells, macros, wires


def where(place, units):
    master, status, x, y, orientation = place
    if x is None:
        return f"{master} {status}"
    return f"{master} {status} at ({x / units:g}, {y / units:g}) {orientation}"


def compare_layout(args):
    log(f"reading {args.frozen}")
    units, cells, frozen_macros, frozen_wires = read_def(args.frozen)
    log(f"frozen DEF: {cells} cell instances without fill, taps and macros")
    failures = 0
    if args.config:
        # Hold the change budget's denominator in the ECO configuration to this count
        text = Path(args.config).read_text()
        found = re.search(r"cells_moved\)\s*\*\s*100\s*/\s*(\d+)", text)
        if not found:
            raise CheckError(f"{args.config}: no change budget over a cell count found")
        if int(found.group(1)) != cells:
            log(f"FAIL: {args.config} divides by {found.group(1)} cells, the frozen DEF has {cells}")
            failures += 1
    log(f"reading {args.eco}")
    eco_units, _, eco_macros, eco_wires = read_def(args.eco)
    if eco_units != units:
        raise CheckError(f"the ECO DEF has {eco_units} units a micron, the frozen one {units}")

    # Compare macros by name
    for name in sorted(frozen_macros.keys() | eco_macros.keys()):
        was = frozen_macros.get(name)
        now = eco_macros.get(name)
        if was == now:
            continue
        failures += 1
        if now is None:
            log(f"FAIL: macro {name} is gone, was {where(was, units)}")
        elif was is None:
            log(f"FAIL: macro {name} is new, {where(now, units)}")
        else:
            log(f"FAIL: macro {name} is {where(now, units)}, was {where(was, units)}")
    log(f"{len(frozen_macros)} macros compared")

    # Compare supply paths per net, with each via under the layer its path starts on
    rows = []
    for key in sorted(frozen_wires.keys() | eco_wires.keys()):
        was = frozen_wires.get(key, Counter())
        now = eco_wires.get(key, Counter())
        gone = sum((was - now).values())
        new = sum((now - was).values())
        rows.append((*key, sum(was.values()), sum(now.values()), gone, new))
        if gone or new:
            failures += 1
            example = min((was - now) or (now - was))
            log(f"FAIL: {key[0]} on {key[1]}: {gone} paths gone and {new} new, such as '{example[:70]}'")
    log(f"{'net':<5} {'layer':<6} {'frozen':>7} {'ECO':>7} {'gone':>5} {'new':>5}")
    for row in rows:
        log(f"{row[0]:<5} {row[1]:<6} {row[2]:7d} {row[3]:7d} {row[4]:5d} {row[5]:5d}")
    return failures


def lef_lines(path):
    """Lines of a LEF without comments and blank lines"""
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].rstrip()
        if line.strip():
            lines.append(line)
    if not any(line.split()[:1] == ["MACRO"] for line in lines):
        raise CheckError(f"{path}: no MACRO in the LEF")
    if lines[-1].split() != ["END", "LIBRARY"]:
        raise CheckError(f"{path}: the LEF does not end with END LIBRARY")
    return lines


def compare_abstract(args):
    log(f"comparing {args.eco} with {args.frozen}, comments aside")
    frozen = lef_lines(args.frozen)
    eco = lef_lines(args.eco)
    differing = [index for index, (was, now) in enumerate(zip(frozen, eco)) if was != now]
    if len(frozen) != len(eco):
        differing.append(min(len(frozen), len(eco)))
    for index in differing[:5]:
        was = frozen[index] if index < len(frozen) else "(end of file)"
        now = eco[index] if index < len(eco) else "(end of file)"
        log(f"FAIL: LEF line {index + 1} (comments aside) is '{now.strip()}', was '{was.strip()}'")
    log(f"{len(frozen)} LEF lines compared, {len(differing)} differ")
    return len(differing)


def count_banned(args):
    if not Path(args.list).is_file():
        raise CheckError(f"missing file {args.list}")
    banned = {line.strip() for line in Path(args.list).read_text().splitlines() if line.strip()}
    if not banned:
        raise CheckError(f"{args.list} lists no cell")
    if not Path(args.netlist).is_file():
        raise CheckError(f"missing file {args.netlist}")
    log(f"reading {args.netlist}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise CheckError(f"module {args.top} not found in {args.netlist}")
    cells = flatten(modules, args.top)
    if not sum(count for kind, count in cells.items() if STANDARD_CELL.search(kind)):
        raise CheckError(f"no standard cell in {args.top}")
    found = {kind: count for kind, count in cells.items() if kind in banned}
    for kind, count in sorted(found.items()):
        log(f"FAIL: {count} instances of {kind}")
    log(f"{sum(found.values())} banned instances of {len(banned)} banned cells in {sum(cells.values())} instances")
    return sum(found.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout", help="macros and supply wiring of an ECO DEF against the frozen DEF")
    layout.add_argument("--eco", required=True)
    layout.add_argument("--frozen", required=True)
    layout.add_argument("--config", help="ECO sign-off configuration whose change budget counts the frozen cells")
    abstract = commands.add_parser("abstract", help="an ECO LEF against the frozen LEF, comments aside")
    abstract.add_argument("--eco", required=True)
    abstract.add_argument("--frozen", required=True)
    banned = commands.add_parser("banned", help="instances of banned cells in a final netlist")
    banned.add_argument("--netlist", required=True)
    banned.add_argument("--top", required=True)
    banned.add_argument("--list", required=True, help="banned cells, one a line, as the kit update writes them")
    args = parser.parse_args()

    check = {"layout": compare_layout, "abstract": compare_abstract, "banned": count_banned}[args.command]
    try:
        failures = check(args)
    except CheckError as error:
        print(f"FAIL: {error}", flush=True)
        return 1
    if failures:
        print(f"FAIL: ECO {args.command} check, {failures} failed", flush=True)
        return 1
    print(f"PASS: ECO {args.command} check", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
