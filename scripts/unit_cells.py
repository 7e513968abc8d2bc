#!/usr/bin/env python3
"""Cells of a synthesized level by unit"""

import argparse
import fnmatch
import gzip
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from cell_report import PHYSICAL, VT

TOKEN = re.compile(r"""
    \\\S+
  | [A-Za-z_][\w$]*
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+
  | \d+
  | \(\*
  | [()\[\]{}:;,.=\#]
  | \S
""", re.VERBOSE)
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*", re.DOTALL)
ANONYMOUS = re.compile(r"_\d+_$")
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
LEVEL = "(level)"
SHARED = "(shared)"
started = time.time()


class ParseError(Exception):
    pass


def log(message):
    print(f"[{time.time() - started:6.1f} s] {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(paths):
    """Pin directions of each cell, the cells that hold state, and those of them that are registers"""
    pins = {}
    sequential = set()
    registers = set()
    for path in paths:
        if not Path(path).is_file():
            raise ParseError(f"{path} is missing")
        try:
            read_cells(path, pins, sequential, registers)
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise ParseError(f"{path}: {error}")
    return pins, sequential, registers


def read_cells(path, pins, sequential, registers):
    """Walk the groups of one Liberty file"""
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    found = 0
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            group = GROUP.match(line)
            if group:
                stack.append((group.group(1), group.group(2).strip()))
                if group.group(1) == "cell" and len(stack) == 2:
                    pins.setdefault(group.group(2).strip(), {})
                    found += 1
                elif group.group(1) in SEQUENTIAL_GROUPS and len(stack) >= 2 and stack[1][0] == "cell":
                    sequential.add(stack[1][1])
                    registers.add(stack[1][1])
                line = line[group.end():]
            stack.extend(("", "") for _ in range(line.count("{")))
            cell = stack[1][1] if len(stack) >= 2 and stack[1][0] == "cell" else None
            if cell and "clock_gating_integrated_cell" in line:
                sequential.add(cell)
            direction = DIRECTION.match(line)
            if direction and cell and stack[-1][0] in ("pin", "bus"):
                pins[cell][stack[-1][1]] = direction.group(1)
            for _ in range(line.count("}")):
                if not stack:
                    raise ParseError(f"{path}:{number}: unbalanced braces")
                stack.pop()
    if stack:
        raise ParseError(f"{path}: file ends inside group {stack[-1][0]}")
    if not found:
        raise ParseError(f"{path} holds no cell")


class Netlist:
    """One flat module: ports, bit widths, instances and their pin connections"""

    def __init__(self, path, top):
        self.path = path
        text = Path(path).read_text()
        self.text = text
        body = COMMENTS.sub(lambda found: re.sub(r"[^\n]", " ", found.group(0)), text)
        self.tokens = [(found.group(0), found.start()) for found in TOKEN.finditer(body)]
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.aliases = []
        modules = self.parse_modules(top)
        if top not in modules:
            raise ParseError(f"module {top} not found in {path} (modules: {', '.join(modules) or 'none'})")

    def where(self, index=None):
        index = self.position if index is None else index
        offset = self.tokens[index][1] if index < len(self.tokens) else len(self.text)
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def peek(self):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.where()}: file ends inside a statement")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise ParseError(f"{self.where()}: expected '{expected}', found '{word}'")
        self.position += 1
        return word

    def name(self):
        word = self.take()
        if word.startswith("\\"):
            return word[1:]
        if not re.match(r"[A-Za-z_]", word):
            raise ParseError(f"{self.where(self.position - 1)}: expected a name, found '{word}'")
        return word

    def number(self):
        word = self.take()
        if not word.isdigit():
            raise ParseError(f"{self.where(self.position - 1)}: expected a number, found '{word}'")
        return int(word)

    def parse_modules(self, top):
        modules = []
        while self.position < len(self.tokens):
            if self.peek() == "(*":
                raise ParseError(f"{self.where()}: attributes are not read; write the netlist without them")
            self.take("module")
            module = self.name()
            modules.append(module)
            if module == top:
                self.parse_module()
            else:
                self.skip_module()
        return modules

    def skip_module(self):
        while self.take() != "endmodule":
            pass

    def parse_module(self):
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            if self.position >= len(self.tokens):
                raise ParseError(f"{self.where()}: file ends before the module's endmodule")
            word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif word == "assign":
                self.parse_assign()
            elif word in ("(*", "#", "module"):
                raise ParseError(f"{self.where()}: '{word}' is not read in a gate netlist")
            else:
                self.parse_instance()

    def parse_declaration(self):
        kind = self.take()
        width = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            width = (high, low)
        while True:
            name = self.name()
            if width:
                self.ranges[name] = width
            bits = self.bits(name, width)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            elif kind == "inout":
                raise ParseError(f"{self.where()}: inout port {name} is not read")
            if self.take() == ";":
                return
            if self.tokens[self.position - 1][0] != ",":
                raise ParseError(f"{self.where(self.position - 1)}: expected ',' or ';' in a declaration")

    @staticmethod
    def bits(name, width):
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """Bits of a connection, most significant first; constants as None"""
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ParseError(f"{self.where(self.position - 1)}: expected ',' or '}}' in a concatenation")
        if "'" in word:
            self.take()
            size = word.split("'")[0]
            return [None] * (int(size) if size else 1)
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name, self.ranges.get(name))

    def parse_assign(self):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            raise ParseError(f"{self.where(self.position - 1)}: assign of {len(source)} bits to {len(target)}")
        self.aliases.extend(zip(target, source))

    def parse_instance(self):
        start = self.position
        kind = self.name()
        name = self.name()
        self.take("(")
        connections = []
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            connections.append((pin, bits))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if not connections:
            raise ParseError(f"{self.where(start)}: instance {name} connects nothing")
        self.instances.append((kind, name, connections))


def unit_of(name, within=None):
    """First level of an instance path, or the level itself for a name without one

    Inside the instance WITHIN the unit is the next level, or the register's name without its index."""
    if within and name.startswith(within + "."):
        inner = re.split(r"[.\[$]", name[len(within) + 1:], maxsplit=1)[0]
        return f"{within}.{inner}"
    return name.split(".", 1)[0] if "." in name else LEVEL


def join_nets(netlist):
    """Name of each bit's net, with the bits that assigns join"""
    aliases = {}

    def root(bit):
        while bit in aliases:
            bit = aliases[bit]
        return bit

    for target, source in netlist.aliases:
        if target is None:
            raise ParseError("assign to a constant")
        if source is not None and root(source) != root(target):
            aliases[root(target)] = root(source)
    return root


def settle_directions(netlist, pins, root):
    """Pin directions of every instance; those of black boxes from who else drives their nets"""
    drivers = Counter(root(bit) for bit in netlist.inputs)
    boxes = []
    for kind, name, connections in netlist.instances:
        if kind not in pins:
            if VT.search(kind):
                raise ParseError(f"no Liberty gives the standard cell {kind} (instance {name})")
            boxes.append((kind, name, connections))
            continue
        for pin, bits in connections:
            direction = pins[kind].get(pin)
            if direction is None:
                raise ParseError(f"cell {kind} has no pin {pin} (instance {name})")
            if direction == "output":
                drivers.update(root(bit) for bit in bits if bit)
    box_outputs = {}
    for kind, name, connections in boxes:
        for pin, bits in connections:
            driven = [bool(bit is None or drivers[root(bit)]) for bit in bits]
            if all(driven):
                continue
            if any(driven):
                raise ParseError(f"black box {name} ({kind}): pin {pin} is driven in part, so its direction is unknown")
            box_outputs[(name, pin)] = True
    return box_outputs


def attribute(netlist, pins, sequential, box_outputs, within, root):
    """Unit of every counted cell, and the rule that settled it"""
    # Map each net to its driver and readers
    driver = {}
    readers = defaultdict(list)
    cells = []
    for index, (kind, name, connections) in enumerate(netlist.instances):
        counted = bool(VT.search(kind)) and not PHYSICAL.match(kind)
        is_box = kind not in pins
        anonymous = bool(ANONYMOUS.fullmatch(name))
        if anonymous and not counted:
            raise ParseError(f"instance {name} of {kind} has no path, so its unit is unknown")
        if anonymous and kind in sequential:
            raise ParseError(f"{kind} {name} holds state but has no path, so its unit is unknown")
        cells.append((kind, name, counted, is_box, anonymous))
        for pin, bits in connections:
            output = box_outputs.get((name, pin), False) if is_box else pins[kind][pin] == "output"
            for bit in bits:
                if bit is None:
                    continue
                bit = root(bit)
                if output:
                    if bit in driver:
                        other = netlist.instances[driver[bit]][1]
                        raise ParseError(f"net {bit} is driven by both {other} and {name}")
                    driver[bit] = index
                else:
                    readers[bit].append(index)

    # Refuse nets that are read but driven by nothing
    inputs = {root(bit) for bit in netlist.inputs}
    floating = [bit for bit in readers if bit not in driver and bit not in inputs]
    if floating:
        reader = netlist.instances[readers[floating[0]][0]][1]
        raise ParseError(f"{len(floating)} nets are read but nothing drives them, such as {floating[0]} at {reader}")
    open_outputs = [bit for bit in netlist.outputs if root(bit) not in driver and root(bit) not in inputs]
    if open_outputs:
        raise ParseError(f"{len(open_outputs)} output bits are driven by nothing, such as {open_outputs[0]}")

    # Give every unit a bit, so a set of units is one integer
    names = sorted({unit_of(name, within) for _, name, _, is_box, anonymous in cells if not anonymous and not is_box})
    index_of = {unit: number for number, unit in enumerate(names)}
    own = [0 if anonymous or is_box else 1 << index_of[unit_of(name, within)]
           for _, name, _, is_box, anonymous in cells]
    fanout = [[] for _ in cells]
    fanin = [[] for _ in cells]
    for bit, reading in readers.items():
        source = driver.get(bit)
        if source is None:
            continue
        for reader in reading:
            fanout[source].append(reader)
            fanin[reader].append(source)

    log(f"tracing {sum(1 for cell in cells if cell[4])} cells without a path through "
        f"{len(driver)} driven nets")
    sinks = reach(cells, own, fanout)
    sources = reach(cells, own, fanin)

    units = {}
    rules = Counter()
    spread = Counter()
    for index, (kind, name, counted, is_box, anonymous) in enumerate(cells):
        if not counted:
            continue
        if not anonymous:
            unit, rule = unit_of(name, within), "named"
        else:
            ahead = members(sinks[index], names)
            behind = members(sources[index], names)
            if len(ahead) == 1:
                unit, rule = ahead[0], "fan-out"
            elif len(behind) == 1:
                unit, rule = behind[0], "fan-in"
            elif not ahead:
                unit, rule = LEVEL, "ports only"
            else:
                unit, rule = SHARED, "shared"
                spread[" ".join(ahead)] += 1
        units[index] = unit
        rules[(unit, rule)] += 1
    for reached, count in spread.most_common(8):
        log(f"shared: {count} cells reach {reached}")
    return cells, units, rules


def members(mask, names):
    return [names[number] for number in range(mask.bit_length()) if mask >> number & 1]


def reach(cells, own, edges):
    """Units of the named cells that each cell without a path reaches through other such cells"""
    result = [None] * len(cells)
    state = [0] * len(cells)
    for start in range(len(cells)):
        if not cells[start][4] or state[start]:
            continue
        stack = [(start, 0)]
        state[start] = 1
        while stack:
            node, position = stack[-1]
            neighbours = edges[node]
            if position < len(neighbours):
                stack[-1] = (node, position + 1)
                after = neighbours[position]
                if not cells[after][4]:
                    continue
                if state[after] == 1:
                    raise ParseError(f"combinational loop through {cells[after][1]} and {cells[node][1]}")
                if state[after] == 0:
                    state[after] = 1
                    stack.append((after, 0))
                continue
            mask = 0
            for after in neighbours:
                mask |= result[after] if cells[after][4] else own[after]
            result[node] = mask
            state[node] = 2
            stack.pop()
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="Liberty of every standard cell and macro; other cells are black boxes")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=PATTERN[,PATTERN]",
                        help="report the units that match one of the patterns as one row")
    parser.add_argument("--within", metavar="INSTANCE",
                        help="split this instance into its own instances and registers")
    parser.add_argument("--expect", type=int, help="cell total that the level must have")
    parser.add_argument("--output", help="also write the table here")
    args = parser.parse_args()

    try:
        log(f"reading {len(args.liberty)} Liberty files")
        pins, sequential, flops = read_liberty(args.liberty)
        log(f"{len(pins)} cells, {len(sequential)} of them hold state")
        log(f"reading {args.netlist}")
        if not Path(args.netlist).is_file():
            raise ParseError(f"{args.netlist} is missing")
        netlist = Netlist(args.netlist, args.top)
        log(f"{len(netlist.instances)} instances, {len(netlist.inputs)} input and "
            f"{len(netlist.outputs)} output bits, {len(netlist.aliases)} assigned bits")
        root = join_nets(netlist)
        box_outputs = settle_directions(netlist, pins, root)
        cells, units, rules = attribute(netlist, pins, sequential, box_outputs, args.within, root)
    except ParseError as error:
        fail(str(error))

    total = len(units)
    if total == 0:
        fail(f"no standard cell in {args.top}")
    left_out = Counter(kind for kind, _, counted, _, _ in cells if not counted)
    log("left out: " + (", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "nothing"))

    # Gather the units into rows
    groups = []
    for group in args.group:
        if "=" not in group:
            fail(f"--group {group} is not LABEL=PATTERN")
        name, patterns = group.split("=", 1)
        groups.append((name, patterns.split(",")))
    rows = {}
    for unit in sorted(set(units.values())):
        label = next((name for name, patterns in groups
                      if any(fnmatch.fnmatchcase(unit, pattern) for pattern in patterns)), unit)
        rows.setdefault(label, set()).add(unit)
    for name, _ in groups:
        if name not in rows:
            fail(f"group {name} matches no unit")

    # Count registers and rules by unit
    registers = Counter()
    for index, unit in units.items():
        if cells[index][0] in flops:
            registers[unit] += 1
    by_rule = defaultdict(Counter)
    for (unit, rule), count in rules.items():
        by_rule[unit][rule] += count

    # Print the rows, largest first, then the shared and level rows
    header = ("unit", "cells", "share", "registers", "named", "fan-out", "fan-in", "other")
    lines = []
    order = sorted(rows, key=lambda label: (label in (LEVEL, SHARED), -sum(by_rule[u].total() for u in rows[label])))
    for label in order:
        members_of = rows[label]
        count = sum(by_rule[unit].total() for unit in members_of)
        if count == 0:
            fail(f"row {label} has no cell")
        rule = Counter()
        for unit in members_of:
            rule.update(by_rule[unit])
        lines.append((label, f"{count}", f"{100 * count / total:.1f}%", f"{sum(registers[u] for u in members_of)}",
                      f"{rule['named']}", f"{rule['fan-out']}", f"{rule['fan-in']}",
                      f"{rule['ports only'] + rule['shared']}"))
    lines.append(("total", f"{total}", "100.0%", f"{sum(registers.values())}",
                  *(f"{sum(r[k] for r in by_rule.values())}" for k in ("named", "fan-out", "fan-in")),
                  f"{sum(r['ports only'] + r['shared'] for r in by_rule.values())}"))
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    text = "\n".join(
        "  ".join(field.ljust(width) if column == 0 else field.rjust(width)
                  for column, (field, width) in enumerate(zip(line, widths)))
        for line in [header] + lines)
    print(f"cells of {args.top} by unit in {args.netlist}")
    print(text)
    if args.output:
        Path(args.output).write_text(f"cells of {args.top} by unit in {args.netlist}\n{text}\n")

    if args.expect is not None and total != args.expect:
        fail(f"{total} cells against the expected {args.expect}")
    log(f"PASS: {total} cells in {len(rows)} rows")


if __name__ == "__main__":
    main()
