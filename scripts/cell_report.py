#!/usr/bin/env python3
"""Cell counts of a gate netlist"""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

from pending import read_pending, settle

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
CELL_AREA = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
WEAK_XOR = re.compile(r"^X(N)?OR2x1_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = CELL_AREA.match(line)
                if found:
                    cell = found.group(1)
                    continue
                found = AREA.match(line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            stripped = line.strip()
            if stripped.startswith("module "):
                current = stripped.split()[1].split("(")[0].rstrip(";")
                modules[current] = Counter()
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            if current is None or stripped.startswith("("):
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current][found.group(1)] += 1
    return modules


def flatten(modules, top):
    cells = Counter()
    for kind, count in modules[top].items():
        if kind in modules:
            for inner, inner_count in flatten(modules, kind).items():
                cells[inner] += count * inner_count
        else:
            cells[kind] += count
    return cells


def read_banned_list(path):
    """Cells that an updated kit bans, one a line"""
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} is missing")
    cells = {line.strip() for line in Path(path).read_text().splitlines() if line.strip()}
    if not cells:
        sys.exit(f"FAIL: {path} lists no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", help="level whose pending rows are read (default: the top module)")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files that give cell areas")
    parser.add_argument("--max-slvt-share", type=float, default=0.35)
    parser.add_argument("--output", help="also write the report here")
    parser.add_argument("--banned", action="store_true",
                        help="also judge the banned families: no SLVT flip-flop, latch or clock gate, which the flow "
                        "keeps LVT, and all banned cells within the 8%% of cells that an ECO may change "
                        "(design review, DR-12)")
    parser.add_argument("--max-banned-share", type=float, default=0.08)
    parser.add_argument("--banned-list", help="cells that the updated kit bans, as the kit update writes them; "
                        "with --banned, no instance of them may remain")
    parser.add_argument("--pending", help="open items; a miss passes while LEVEL_slvt_share or LEVEL_banned_cells "
                        "is listed")
    args = parser.parse_args()
    if args.banned_list and not args.banned:
        parser.error("--banned-list needs --banned")
    level = args.level or args.top
    banned_cells = read_banned_list(args.banned_list) if args.banned_list else None

    print(f"reading {args.netlist}", file=sys.stderr)
    if not Path(args.netlist).is_file():
        sys.exit(f"FAIL: {args.netlist} is missing")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"FAIL: module {args.top} not found in {args.netlist}")
    cells = flatten(modules, args.top)
    # Leave out the taps that a final netlist keeps, since they hold no logic
    standard = {kind: count for kind, count in cells.items() if VT.search(kind) and not PHYSICAL.match(kind)}
    macros = {kind: count for kind, count in cells.items() if not VT.search(kind)}
    total = sum(standard.values())
    if total == 0:
        sys.exit(f"FAIL: no standard cell in {args.top}")

    areas = read_areas(args.liberty)
    missing = sorted(kind for kind in standard if kind not in areas)
    if args.liberty and missing:
        sys.exit(f"FAIL: no area for {', '.join(missing[:10])}")
    boxes = sorted(kind for kind in macros if kind not in areas)
    if boxes:
        print(f"no area for black boxes: {', '.join(boxes)}", file=sys.stderr)
    cell_area = sum(areas.get(kind, 0.0) * count for kind, count in standard.items())
    macro_area = sum(areas.get(kind, 0.0) * count for kind, count in macros.items())

    by_vt = Counter()
    for kind, count in standard.items():
        by_vt[VT.search(kind).group(1)] += count
    slvt_share = by_vt["SL"] / total
    slvt_sequential = sum(c for k, c in standard.items() if k.endswith("_SL") and SEQUENTIAL.match(k) and not CLOCK_GATE.match(k))
    slvt_gates = sum(c for k, c in standard.items() if k.endswith("_SL") and CLOCK_GATE.match(k))
    weak_xor = sum(c for k, c in standard.items() if WEAK_XOR.match(k))
    flops = sum(c for k, c in standard.items() if k.startswith(("DFF", "SDF")))
    banned = slvt_sequential + slvt_gates + weak_xor

    rows = [
        ("standard cells", f"{total}"),
        ("flip-flops", f"{flops}"),
        ("cell area (um2)", f"{cell_area:.1f}"),
        ("macros", ", ".join(f"{count} {kind}" for kind, count in sorted(macros.items())) or "none"),
        ("macro area (um2)", f"{macro_area:.1f}"),
        ("LVT / RVT / SLVT cells", f"{by_vt['L']} / {by_vt['R']} / {by_vt['SL']}"),
        ("SLVT share", f"{100 * slvt_share:.1f}% (limit {100 * args.max_slvt_share:.0f}%)"),
        ("SLVT flip-flops and latches", f"{slvt_sequential}"),
        ("SLVT clock gates", f"{slvt_gates}"),
        ("x1 XOR and XNOR cells", f"{weak_xor}"),
        ("banned families in all", f"{banned} ({100 * banned / total:.2f}% of cells)"),
    ]
    if banned_cells is not None:
        listed = {kind: count for kind, count in standard.items() if kind in banned_cells}
        rows.append(("cells the kit bans", ", ".join(f"{count} {kind}" for kind, count in sorted(listed.items()))
                     or "none"))
    width = max(len(name) for name, _ in rows)
    text = "\n".join(f"{name:<{width}}  {value}" for name, value in rows)
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")

    # Judge the limits, against the pending list when one is given
    results = {f"{level}_slvt_share": [
        (slvt_share <= args.max_slvt_share,
         f"SLVT share {100 * slvt_share:.1f}% against {100 * args.max_slvt_share:.0f}%")]}
    if args.banned:
        results[f"{level}_banned_cells"] = [
            (slvt_sequential + slvt_gates == 0, f"{slvt_sequential + slvt_gates} SLVT flip-flops, latches and clock gates"),
            (banned <= args.max_banned_share * total,
             f"banned families {100 * banned / total:.2f}% of cells against {100 * args.max_banned_share:.0f}%")]
        if banned_cells is not None:
            count = sum(listed.values())
            results[f"{level}_banned_cells"].append(
                (count == 0, f"{count} instances of the {len(banned_cells)} cells that {args.banned_list} bans"))
    if args.pending:
        failures = sum(settle(key, items, read_pending(args.pending)) for key, items in results.items())
    else:
        failures = 0
        for met, message in [item for items in results.values() for item in items]:
            print(("PASS: " if met else "FAIL: ") + message)
            failures += 0 if met else 1
    if failures:
        sys.exit(f"FAIL: cell report of {level}, {failures} failed")
    print("PASS: cell report", file=sys.stderr)


if __name__ == "__main__":
    main()
