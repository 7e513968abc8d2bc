#!/usr/bin/env python3
# Placed slack against the pending list

import argparse
import re
import sys


def read_wns(path):
    with open(path) as report:
        for line in report:
            match = re.match(r"setup WNS \(ps\)\s+(-?[0-9.]+)\s*$", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path}: no setup WNS line")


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
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read the figure and the listed misses
    try:
        wns = read_wns(args.summary)
        keys = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    key = f"{args.level}_place_setup"
    print(f"{args.level}: placed setup WNS {wns:.1f} ps")
    if wns >= 0:
        if key in keys:
            print(f"FAIL: {key} is listed as pending, but the slack is met; remove the row")
            return 1
        print(f"PASS: {args.level} placed setup met")
        return 0
    if key in keys:
        print(f"PASS: negative slack is listed as {key}")
        return 0
    print(f"FAIL: negative slack of {args.level} is not listed as {key}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
