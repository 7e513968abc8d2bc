#!/usr/bin/env python3
"""Channels between the top's engines"""

import argparse
import re
import sys
from itertools import combinations
from pathlib import Path

from check_floorplan import box_of, read_lef_sizes
from pending import read_pending, settle

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE = 0.001
LIMITS = """
Two engines are neighbours when their boxes face each other with no engine between them. The gap
between neighbours side by side (the vertical channel) must be more than 0 and at most 10 um, as the
specification (Arborvitae-KF specification, Floorplan) sets it. Engines one above the other face
each other across the spine, which carries every east to west wire of the top, so that gap must be
at least the 47.0 um that the same section derives for the spine's wires. A known miss is listed under the key
LEVEL_channels (kf_top_channels for the release).
"""


def log(message):
    print(message, flush=True)


def read_placements(path, master):
    """Placements of one master's instances, read up to the end of the components"""
    units = None
    placements = {}
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if found and found.group(2) == master:
                        name, _, x, y, orient = found.groups()
                        placements[name] = (master, int(x) / units, int(y) / units, orient)
                    statement = ""
    return placements


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > TOLERANCE


def neighbours(boxes):
    """Gaps between facing engines, side by side and one above the other"""
    pairs = []
    for first, second in combinations(sorted(boxes), 2):
        a, b = boxes[first], boxes[second]
        for axis, low, high, across_low, across_high in (("side by side", 0, 2, 1, 3),
                                                         ("one above the other", 1, 3, 0, 2)):
            if not overlap(a[across_low], a[across_high], b[across_low], b[across_high]):
                continue
            near, far = (a, b) if a[low] <= b[low] else (b, a)
            shared = (max(a[across_low], b[across_low]), min(a[across_high], b[across_high]))
            between = [name for name, box in boxes.items() if name not in (first, second)
                       and overlap(box[across_low], box[across_high], *shared)
                       and box[low] >= near[high] - TOLERANCE and box[high] <= far[low] + TOLERANCE]
            if not between:
                pairs.append((axis, first, second, far[low] - near[high]))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=LIMITS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=["kf_top", "kf_top_lanes2", "kf_top_lp"], default="kf_top",
                        help="top level whose pending row is read")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder with the engine's size")
    parser.add_argument("--master", default="kf_engine")
    parser.add_argument("--max-channel", type=float, default=10.0, help="widest gap side by side, in um")
    parser.add_argument("--min-spine", type=float, default=47.0, help="narrowest gap one above the other, in um")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    args = parser.parse_args()

    log(f"reading {args.def_file}")
    if not Path(args.def_file).is_file():
        log(f"FAIL: {args.def_file} is missing")
        return 1
    placements = read_placements(args.def_file, args.master)
    sizes = read_lef_sizes(args.lef)
    if args.master not in sizes:
        log(f"FAIL: no LEF size for {args.master}")
        return 1
    if len(placements) < 2:
        log(f"FAIL: {len(placements)} placed {args.master} found, so there is no channel to measure")
        return 1
    boxes = {name: box_of(placement, sizes) for name, placement in placements.items()}
    for name, (llx, lly, urx, ury) in sorted(boxes.items()):
        log(f"{name} {placements[name][3]} from ({llx:.3f}, {lly:.3f}) to ({urx:.3f}, {ury:.3f})")

    # Judge each facing pair
    pairs = neighbours(boxes)
    results = []
    for axis, first, second, gap in pairs:
        if axis == "side by side":
            met = TOLERANCE < gap <= args.max_channel + TOLERANCE
            limit = f"more than 0 and at most {args.max_channel:g} um"
        else:
            met = gap >= args.min_spine - TOLERANCE
            limit = f"at least {args.min_spine:g} um"
        results.append((met, f"gap between {first} and {second}, {axis}, is {gap:.3f} um ({limit})"))
    if not any(axis == "side by side" for axis, *_ in pairs):
        results.append((False, "no two engines stand side by side"))

    failures = settle(f"{args.level}_channels", results, read_pending(args.pending))
    if failures:
        log(f"FAIL: engine channels, {failures} failed")
        return 1
    log("PASS: engine channels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
