#!/usr/bin/env python3
"""Late kit update"""

import argparse
import gzip
import hashlib
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib",
          "SIMPLE": "211120.lib.gz"}
WEAK_XOR = ("XOR2x1", "XNOR2x1")
SCALE = 1.1
SCALED_METALS = range(1, 8)

# Liberty tokens: strings, comments and the marks that end a statement or group
# The lone quote and comment start only match when nothing closes them.
TOKEN = re.compile(r'"[^"\\]*(?:\\.[^"\\]*)*"|/\*.*?\*/|[{};]|"|/\*', re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
HEADER = re.compile(r'\s*(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*$')
MARK = "\n    dont_use : true ;"


class KitError(Exception):
    pass


def log(message):
    print(message, flush=True)


def read_text(path):
    if not path.is_file():
        raise KitError(f"missing file {path}")
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode("utf-8", errors="surrogateescape")


def scan_liberty(text, path):
    """Cells of a library: (name, offset after its opening brace, kinds) with kinds among flop, latch,
    clock_gate and dont_use"""
    cells = []
    depth = 0
    start = 0
    library = None
    cell = None
    for token in TOKEN.finditer(text):
        mark = token.group()
        if mark == "{":
            if depth <= 2:
                header = HEADER.match(COMMENT.sub(" ", text[start:token.start()]).replace("\\\n", " "))
                group = header.group(1) if header else None
                if depth == 0:
                    if group != "library":
                        raise KitError(f"{path.name}: the file does not open with a library group")
                    library = header.group(2)
                elif depth == 1 and group == "cell":
                    cell = (header.group(2), token.end(), set())
                    cells.append(cell)
                elif depth == 2 and cell and group in ("ff", "ff_bank"):
                    cell[2].add("flop")
                elif depth == 2 and cell and group in ("latch", "latch_bank"):
                    cell[2].add("latch")
            depth += 1
        elif mark == "}":
            depth -= 1
            if depth < 0:
                raise KitError(f"{path.name}: unbalanced braces, a '}}' closes nothing at offset {token.start()}")
            if depth == 1:
                cell = None
        elif mark == ";":
            if depth == 2 and cell:
                statement = COMMENT.sub(" ", text[start:token.start()]).split(":", 1)
                name = statement[0].strip()
                if name == "clock_gating_integrated_cell":
                    cell[2].add("clock_gate")
                elif name == "dont_use" and len(statement) == 2 and statement[1].strip() == "true":
                    cell[2].add("dont_use")
        elif mark in ('"', "/*"):
            raise KitError(f"{path.name}: a string or comment is not closed (offset {token.start()})")
        else:
            continue
        start = token.end()
    if depth != 0:
        raise KitError(f"{path.name}: unbalanced braces, {depth} groups are left open at the end")
    if library is None:
        raise KitError(f"{path.name}: no library group")
    if not cells:
        raise KitError(f"{path.name}: no cell groups")
    return cells


def banned_kind(name, kinds, vt):
    if vt == "SL" and "flop" in kinds:
        return "flip-flop"
    if vt == "SL" and "clock_gate" in kinds:
        return "clock gate"
    if name.split("_ASAP7_")[0] in WEAK_XOR:
        return "x1 XOR or XNOR"
    return None


def update_liberty(job):
    """Mark the banned cells of one Liberty file and write it beside its final name"""
    source, target, vt = job
    text = read_text(source)
    cells = scan_liberty(text, source)
    marked = []
    pieces = []
    last = 0
    for name, offset, kinds in cells:
        kind = banned_kind(name, kinds, vt)
        if kind is None:
            continue
        marked.append((name, kind))
        if "dont_use" not in kinds:
            pieces += [text[last:offset], MARK]
            last = offset
    pieces.append(text[last:])
    data = "".join(pieces).encode("utf-8", errors="surrogateescape")

    # Write gzip without a time stamp, so that the same input gives the same bytes
    if target.suffix == ".gz":
        data = gzip.compress(data, compresslevel=6, mtime=0)
    scratch(target).write_bytes(data)
    names = {name for name, _, _ in cells}
    latches = [name for name, _, kinds in cells if vt == "SL" and "latch" in kinds]
    return source.name, len(cells), marked, names, latches


def scratch(target):
    """Hidden name of a file while it is written, which no Liberty pattern picks up"""
    return target.with_name(f".{target.name}.new")


def liberty_jobs(platform, out):
    jobs = []
    for corner in CORNERS:
        for vt, vt_name in VTS.items():
            for group, ending in GROUPS.items():
                name = f"asap7sc7p5t_{group}_{vt_name}_{corner}_nldm_{ending}"
                jobs.append((platform / "lib/NLDM" / name, out / "lib" / name, vt))
    missing = [str(source) for source, _, _ in jobs if not source.is_file()]
    if missing:
        raise KitError(f"missing Liberty files: {', '.join(missing[:5])}")
    return jobs


def check_marks(jobs, results):
    """Fail unless every corner marks the same cells, with each banned kind found"""
    marks = {corner: set() for corner in CORNERS}
    names = {corner: set() for corner in CORNERS}
    for (source, _, _), (_, _, marked, cells, _) in zip(jobs, results):
        corner = source.name.split("_")[3]
        marks[corner] |= set(marked)
        names[corner] |= cells
    for corner in CORNERS:
        for vt in VTS:
            for stem in WEAK_XOR:
                if f"{stem}_ASAP7_75t_{vt}" not in names[corner]:
                    raise KitError(f"banned cell {stem}_ASAP7_75t_{vt} is in no library of corner {corner}")
        for kind in ("flip-flop", "clock gate"):
            if not any(what == kind for _, what in marks[corner]):
                raise KitError(f"no SLVT {kind} found in the libraries of corner {corner}")
        if marks[corner] != marks[CORNERS[0]]:
            odd = sorted(name for name, _ in marks[corner] ^ marks[CORNERS[0]])
            raise KitError(f"corners {CORNERS[0]} and {corner} mark different cells: {', '.join(odd[:5])}")


def update_set_rc(text, path):
    """Raise the wire capacitance of M2 to M7 and of set_wire_rc, and keep the M1 placeholder"""
    lines = []
    rows = []
    layers = set()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            lines.append(line)
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise KitError(f"{path.name} line {number}: cannot read '{line.strip()}'")
        options = {}
        flags = []
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("-layer", "-via", "-resistance", "-capacitance") and index + 1 < len(words):
                options[word] = words[index + 1]
                index += 2
            elif word in ("-signal", "-clock"):
                flags.append(word[1:])
                index += 1
            else:
                raise KitError(f"{path.name} line {number}: cannot read '{line.strip()}'")
        try:
            values = {key: float(options[key]) for key in ("-resistance", "-capacitance") if key in options}
        except ValueError:
            raise KitError(f"{path.name} line {number}: a value is not a number in '{line.strip()}'") from None
        if "-resistance" not in values:
            raise KitError(f"{path.name} line {number}: no resistance in '{line.strip()}'")

        if words[0] == "set_layer_rc" and "-via" in options:
            lines.append(line)
            continue
        if words[0] == "set_layer_rc":
            layer = options.get("-layer", "")
            found = re.fullmatch(r"M(\d+)", layer)
            if not found or "-capacitance" not in values:
                raise KitError(f"{path.name} line {number}: cannot read '{line.strip()}'")
            metal = int(found.group(1))
            if metal not in SCALED_METALS:
                lines.append(line)
                continue
            layers.add(metal)
        else:
            if len(flags) != 1 or "-capacitance" not in values:
                raise KitError(f"{path.name} line {number}: cannot read '{line.strip()}'")
            layer = flags[0]
        before = values["-capacitance"]

        # Keep the M1 placeholder: the platform put 1e-10 in place of a negative fit, so it is no wire value
        after = before if layer == "M1" else before * SCALE
        note = "placeholder kept" if layer == "M1" else ""
        if after != before:
            line = re.sub(r"(-capacitance\s+)\S+", lambda match: f"{match.group(1)}{after:.5E}", line)
        lines.append(line)
        rows.append((layer, before, after, note))
    missing = sorted(set(SCALED_METALS) - layers)
    if missing:
        raise KitError(f"{path.name}: no set_layer_rc line for {', '.join(f'M{m}' for m in missing)}")
    if {row[0] for row in rows} & {"signal", "clock"} != {"signal", "clock"}:
        raise KitError(f"{path.name}: set_wire_rc -signal and -clock are both expected")
    header = "# Platform wire values with the late kit update: capacitance of M2 to M7 and of set_wire_rc raised 10%"
    return "\n".join([header] + lines) + "\n", rows


# OpenRCX rules: after a "Metal N KIND" section come tables "Metal N KIND n" (or "Metal N OVER a UNDER b"),
# each a "DIST count C width W" line and C rows. Rows of OVER, UNDER, DIAGUNDER and OVERUNDER tables read
# spacing, coupling capacitance, fringe capacitance, resistance; RESOVER rows hold two spacings, a third
# spacing or zero, and the resistance, so they carry no capacitance.
RULE_KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
RULE_PREAMBLE = ("Extraction", "DIAGMODEL", "LayerCount", "DensityRate", "DensityModel")


def update_rules(text, path):
    lines = text.splitlines()
    out = []
    stats = {}
    metal = kind = None
    rows_left = 0
    table_open = False
    finished = False

    def fail(number, why):
        raise KitError(f"{path.name} line {number}: {why}: '{lines[number - 1].strip()[:60]}'")

    for number, line in enumerate(lines, 1):
        words = line.split()
        if rows_left:
            if len(words) != 4:
                fail(number, f"a table row has {len(words)} columns where 4 are expected")
            try:
                values = [float(word) for word in words]
            except ValueError:
                fail(number, "a table row holds something that is not a number")
            rows_left -= 1
            if metal in SCALED_METALS and kind != "RESOVER":
                entry = stats.setdefault(metal, [0, 0, 0.0, 0.0])
                entry[0] += 1
                for column in (1, 2):
                    entry[1] += 1
                    entry[2] += values[column]
                    if values[column] != 0.0:
                        words[column] = f"{values[column] * SCALE:.6g}"
                        entry[3] += float(words[column])
                line = " ".join(words)
            out.append(line)
            continue
        if not words:
            out.append(line)
            continue
        if finished:
            fail(number, "text after the end of the rules")
        if words[0] == "Metal":
            if table_open:
                fail(number, "a table has no END DIST")
            if len(words) < 3 or not words[1].isdigit() or words[2] not in RULE_KINDS:
                fail(number, "cannot read the section or table name")
            if len(words) == 3:
                metal, kind = int(words[1]), words[2]
            elif int(words[1]) != metal:
                fail(number, "a table of another metal than its section")
            elif not (len(words) == 4 and words[2] == kind and words[3].isdigit()) and not (
                    kind == "OVERUNDER" and len(words) == 6 and words[2] == "OVER" and words[4] == "UNDER"):
                fail(number, "cannot read the table name")
        elif words[0] == "WIDTH":
            if metal is None or words[1:2] != ["Table"]:
                fail(number, "a width table outside a section")
        elif words[0] == "DIST":
            if len(words) != 5 or words[1] != "count" or not words[2].isdigit() or words[3] != "width":
                fail(number, "cannot read the table size")
            rows_left = int(words[2])
            table_open = True
        elif words == ["END", "DIST"]:
            if not table_open:
                fail(number, "END DIST without a table")
            table_open = False
        elif words[0] == "END" and words[1:2] == ["DensityModel"]:
            finished = True
        elif metal is None and words[0] in RULE_PREAMBLE:
            pass
        else:
            fail(number, "cannot read the line")
        out.append(line)
    if rows_left or table_open:
        raise KitError(f"{path.name}: the file ends inside a table")
    missing = sorted(set(SCALED_METALS) - set(stats))
    if missing:
        raise KitError(f"{path.name}: no capacitance table for metal {', '.join(map(str, missing))}")
    return "\n".join(out) + "\n", stats


def md5(path):
    return hashlib.md5(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    platform = args.platform
    out = args.out
    (out / "lib").mkdir(parents=True, exist_ok=True)
    set_rc_path = platform / "setRC.tcl"
    rules_path = platform / "rcx_patterns.rules"

    # Read wire values and rules first, the quick inputs
    log(f"reading {set_rc_path}")
    set_rc_text, set_rc_rows = update_set_rc(read_text(set_rc_path), set_rc_path)
    log(f"reading {rules_path}")
    rules_text, rules_stats = update_rules(read_text(rules_path), rules_path)

    # Mark the banned cells
    jobs = liberty_jobs(platform, out)
    log(f"marking banned cells in {len(jobs)} Liberty files with {args.jobs} processes")
    try:
        with ProcessPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(update_liberty, jobs))
        for name, count, marked, _, _ in results:
            log(f"  {name}: {count} cells, {len(marked)} marked")
        check_marks(jobs, results)
    except KitError:
        for _, target, _ in jobs:
            scratch(target).unlink(missing_ok=True)
        raise

    # Put every file in place once all have passed
    for _, target, _ in jobs:
        scratch(target).replace(target)
    (out / "setRC.tcl").write_text(set_rc_text)
    (out / "rcx_patterns.rules").write_text(rules_text)
    banned = sorted({cell for _, _, marked, _, _ in results for cell, _ in marked})
    (out / "banned_cells.txt").write_text("".join(f"{cell}\n" for cell in banned))

    # Write the report
    kinds = {}
    for _, _, marked, _, _ in results:
        for cell, kind in marked:
            vt = cell.rsplit("_", 1)[1]
            kinds.setdefault((VTS[vt], kind), set()).add(cell)
    latches = sorted({cell for *_, kept in results for cell in kept})
    width = max(len(name) for name, *_ in results)
    report = [f"Late kit update of {platform}", "",
              "Cells marked dont_use, per Liberty file", f"{'file':<{width}}  cells  marked"]
    report += [f"{name:<{width}}  {count:5d}  {len(marked):6d}" for name, count, marked, *_ in results]
    report += [f"{'total':<{width}}  {sum(r[1] for r in results):5d}  {sum(len(r[2]) for r in results):6d}", "",
               "Cells marked, by Vt and kind (each in all three corners)"]
    for (vt, kind), cells in sorted(kinds.items()):
        report.append(f"{vt:<5} {kind:<15} {len(cells):3d}  {' '.join(sorted(cells))}")
    report.append(f"SLVT latches stay allowed: {' '.join(latches)}")
    report += ["", "Layer capacitance in setRC.tcl (per um, in the platform's units)",
               f"{'layer':<7} {'before':>12} {'after':>12}"]
    report += [f"{layer:<7} {before:12.5E} {after:12.5E}  {note}".rstrip() for layer, before, after, note in set_rc_rows]
    report += ["M1 keeps the platform's 1e-10 placeholder, which stands in for a negative fit and is no wire value.",
               "set_wire_rc blends the layer values, so its capacitance is raised with theirs. Resistance is unchanged.",
               "", "Capacitance values of the OVER, UNDER, DIAGUNDER and OVERUNDER tables in rcx_patterns.rules",
                f"{'layer':<7} {'rows':>5} {'values':>6} {'sum before':>12} {'sum after':>12} {'ratio':>7}"]
    for metal, (rows, values, before, after) in sorted(rules_stats.items()):
        report.append(f"{'M' + str(metal):<7} {rows:5d} {values:6d} {before:12.6g} {after:12.6g} {after / before:7.4f}")
    report.append("Coupling and fringe columns are raised, spacing and resistance columns and RESOVER tables are unchanged.")
    report += ["", "Inputs (md5)"]
    report += [f"{md5(path)}  {path}" for path in [set_rc_path, rules_path] + [source for source, _, _ in jobs]]
    (out / "kit_update.rpt").write_text("\n".join(report) + "\n")
    log(f"marked {len(banned)} cells in {sum(1 for r in results if r[2])} files, wrote {out / 'kit_update.rpt'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KitError as error:
        print(f"FAIL: {error}", flush=True)
        sys.exit(1)

