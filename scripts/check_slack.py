#!/usr/bin/env python3
# Stage figures against the pending list

import argparse
import re
import sys

# Summary line, pending key and the worst value that passes
FIGURES = {
    "setup WNS (ps)": ("setup", 0.0),
    "setup WNS ss (ps)": ("setup", 0.0),
    "hold WNS ff (ps)": ("hold", 0.0),
    "hold WNS ss (ps)": ("hold", 0.0),
    "global overflow": ("overflow", 0.0),
    "router violations": ("drc", 0.0),
    "checked violations": ("drc", 0.0),
    "wiring faults": ("wiring", 0.0),
}
AT_MOST = {"overflow", "drc", "wiring"}

# Figures that a routed stage's summary must hold
ROUTED = {
    "route": ["setup WNS ss (ps)", "hold WNS ff (ps)", "global overflow", "router violations", "checked violations",
              "wiring faults"],
    "route_repair": ["setup WNS ss (ps)", "hold WNS ff (ps)", "router violations", "checked violations",
                     "wiring faults"],
    "route_shift": ["hold WNS ss (ps)", "hold WNS ff (ps)", "router violations", "checked violations",
                    "wiring faults"],
}


def read_summary(path):
    figures = {}
    with open(path) as report:
        for line in report:
            for label in FIGURES:
                match = re.match(re.escape(label) + r"\s+(-?[0-9.]+)\s*$", line)
                if match:
                    figures[label] = float(match.group(1))
    if not figures:
        raise ValueError(f"{path}: no figure found")
    return figures


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read the figures and the listed misses
    try:
        figures = read_summary(args.summary)
        keys = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # Refuse a routed summary that lacks a figure, since a missing line would pass unjudged
    if args.stage in ROUTED:
        missing = [label for label in ROUTED[args.stage] if label not in figures]
        if missing:
            print(f"FAIL: {args.summary} has no figure for {', '.join(missing)}")
            return 1

    # Judge each kind of figure once, by its worst value
    failed = 0
    worst = {}
    for label, value in figures.items():
        kind = FIGURES[label][0]
        if kind in AT_MOST:
            worst[kind] = max(worst.get(kind, value), value)
        else:
            worst[kind] = min(worst.get(kind, value), value)
    for kind, value in sorted(worst.items()):
        key = f"{args.level}_{args.stage}_{kind}"
        missed = value > 0 if kind in AT_MOST else value < 0
        listed = key in keys
        if missed and listed:
            print(f"PASS: {args.level} {args.stage} {kind} {value:g} is listed as {key}")
        elif missed:
            print(f"FAIL: {args.level} {args.stage} {kind} {value:g} is not listed as {key}")
            failed += 1
        elif listed:
            print(f"FAIL: {key} is listed as pending, but {kind} is met ({value:g}); remove the row")
            failed += 1
        else:
            print(f"PASS: {args.level} {args.stage} {kind} {value:g}")
    print(f"{len(worst) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
