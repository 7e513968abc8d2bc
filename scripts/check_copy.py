#!/usr/bin/env python3
# Copy of a released module

import argparse
import difflib
import re
import sys
from pathlib import Path


def code_lines(path):
    lines = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.strip().startswith("//"):
            continue
        lines.append((number, line.rstrip()))
    return lines


def main():
    parser = argparse.ArgumentParser(description="check that a build's copy of a released module differs from "
                                     "it only by the listed module swaps and added port connections")
    parser.add_argument("--release", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--swap", action="append", default=[], help="RELEASED=COPY module names")
    parser.add_argument("--added", action="append", default=[], help="a line that only the copy holds")
    args = parser.parse_args()

    for path in (args.release, args.copy):
        if not Path(path).is_file():
            print(f"FAIL: {path} is missing")
            return 1

    # Undo the module swaps in the copy
    swaps = [item.split("=", 1) for item in args.swap]
    counts = {item: 0 for item in args.swap + args.added}
    copy = []
    for number, line in code_lines(args.copy):
        for (released, copied), item in zip(swaps, args.swap):
            line, found = re.subn(rf"\b{re.escape(copied)}\b", released, line)
            counts[item] += found
        copy.append((number, line))

    # Compare, letting only the listed lines be added
    release = code_lines(args.release)
    matcher = difflib.SequenceMatcher(None, [line for _, line in release], [line for _, line in copy],
                                      autojunk=False)
    for tag, release_start, release_end, copy_start, copy_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        added = [line.strip() for _, line in copy[copy_start:copy_end]]
        if tag == "insert" and all(line in args.added for line in added):
            for line in added:
                counts[line] += 1
            continue
        where = copy[copy_start][0] if copy_start < len(copy) else copy[-1][0]
        print(f"FAIL: {args.copy}:{where} differs from {args.release} ({tag})")
        for _, line in release[release_start:release_end]:
            print(f"  release: {line.strip()}")
        for _, line in copy[copy_start:copy_end]:
            print(f"  copy:    {line.strip()}")
        return 1
    for item, count in counts.items():
        print(f"{args.copy}: {count} of '{item}'")
    print(f"PASS: {args.copy} equals {args.release} but for the listed differences")
    return 0


if __name__ == "__main__":
    sys.exit(main())
