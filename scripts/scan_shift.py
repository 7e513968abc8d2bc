#!/usr/bin/env python3
"""Scan shift check of a placed level."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ENGINE = "kf_engine"
TOP = "kf_top"
ENGINE_CHAINS = 8
TOP_OWN_CHAINS = 4
ENGINES = 4
# Engine level placed in each top level
TOP_ENGINES = {TOP: ENGINE, "kf_top_lanes2": "kf_engine_lanes2", "kf_top_lp": "kf_engine_lp"}
LEVELS = [*TOP_ENGINES.values(), *TOP_ENGINES]
MODEL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["R", "L", "SL"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def log(message):
    print(message, flush=True)


class Netlist:
    """Ports, instances and connections of one flat module."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        for statement in text.split(";"):
            tokens = [token.rstrip() if token.startswith("\\") else token for token in TOKEN.findall(statement)]
            if tokens:
                self.statement(tokens)

    def statement(self, tokens):
        head = tokens[0]
        if head == "module":
            self.module = tokens[1]
        elif head in ("input", "output", "inout", "wire"):
            width = 1
            names = tokens[1:]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    self.widths[name] = width
                    if head != "wire":
                        self.ports[name] = head
        elif head in ("endmodule", "assign", "supply0", "supply1") or len(tokens) < 3:
            pass
        else:
            self.instance(tokens)

    def instance(self, tokens):
        master, name = tokens[0], tokens[1]
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            position = start
            while True:
                if tokens[position] in "({":
                    depth += 1
                elif tokens[position] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif tokens[position] == "}":
                    depth -= 1
                position += 1
            pins[pin] = self.bits(tokens[start:position])
        self.instances[name] = (master, pins)

    def bits(self, tokens):
        """Nets of an expression, most significant first."""
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                nets.append(f"{token}[{tokens[position + 2]}]")
                position += 4
            elif self.widths.get(token, 1) > 1:
                nets.extend(f"{token}[{bit}]" for bit in range(self.widths[token] - 1, -1, -1))
                position += 1
            else:
                nets.append(token)
                position += 1
        return nets

    def connections(self):
        """Loads of every net, and the nets on each pin."""
        loads = {}
        pin_nets = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                width = len(nets)
                for offset, net in enumerate(nets):
                    pin_bit = f"{pin}[{width - 1 - offset}]" if width > 1 else pin
                    loads.setdefault(net, []).append((name, pin_bit))
                    pin_nets[(name, pin_bit)] = net
        return loads, pin_nets


class ChainTracer:
    """Follows chains from scan_in to scan_out through buffers, inverters and engine instances."""

    def __init__(self, netlist, engine_chains=None):
        self.netlist = netlist
        self.loads, self.pin_nets = netlist.connections()
        self.engine_chains = engine_chains or {}

    def endpoints(self, net, inverted, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net) and self.netlist.ports.get("scan_out") == "output":
            found.append(("port", net, inverted))
        for name, pin in self.loads.get(net, []):
            master = self.netlist.instances[name][0]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inverted))
            elif master == ENGINE and pin.startswith("scan_in["):
                found.append(("engine", (name, int(pin[8:-1])), inverted))
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                found += self.endpoints(self.pin_nets[(name, "Y")], inverted, seen)
            elif re.match(r"(CK)?INV", master) and pin == "A":
                found += self.endpoints(self.pin_nets[(name, "Y")], not inverted, seen)
        return found

    def trace(self, bit):
        """Length, inversion and engine segments of one chain, or an error."""
        net = f"scan_in[{bit}]"
        length = 0
        inverted = False
        segments = []
        visited = set()
        while True:
            ends = self.endpoints(net, inverted, set())
            if len(ends) != 1:
                names = ", ".join(str(end[1]) for end in ends[:4]) or "nothing"
                return None, f"after {length} flops, net {net} reaches {len(ends)} chain pins ({names})"
            kind, target, inverted = ends[0]
            if kind == "port":
                if target != f"scan_out[{bit}]":
                    return None, f"ends on {target} after {length} flops"
                return {"length": length, "inverts": inverted, "segments": segments}, None
            if target in visited:
                return None, f"loops at {target}"
            visited.add(target)
            if kind == "flop":
                length += 1
                inverted = not inverted
                net = self.pin_nets.get((target, "QN"))
            else:
                name, inner = target
                chain = self.engine_chains.get(inner)
                if chain is None:
                    return None, f"engine chain {inner} of {name} has no trace"
                length += chain["length"]
                inverted ^= chain["inverts"]
                segments.append((name, inner))
                net = self.pin_nets.get((name, f"scan_out[{inner}]"))
            if net is None:
                return None, f"output of {target} is open after {length} flops"


def report_lengths(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} is missing")
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def write_netlist(level, build, output, layout, threads):
    """Write a level's placed netlist with the layout tool."""
    environment = dict(os.environ, KF_LEVEL=level, KF_BUILD=str(build / level), KF_NETLIST=str(output),
                       KF_THREADS=str(threads))
    command = shlex.split(layout) + [str(ROOT / "scripts/write_netlist.tcl")]
    with open(output.with_suffix(".log"), "w") as handle:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.exists():
        sys.exit(f"netlist of {level} not written, see {output.with_suffix('.log')}")
    log(f"wrote {output}")


def cell_models(platform, scratch, masters):
    """Kit models of every threshold, from the RVT models with the cell names renamed."""
    model_dir = Path(platform) / "verilog/stdcell"
    sources = {}
    for group in MODEL_GROUPS:
        found = sorted(model_dir.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not found:
            sys.exit(f"no {group} cell models in {model_dir}")
        sources[group] = found[0]
    known = set()
    for path in sources.values():
        known.update(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", path.read_text(), flags=re.M))
    missing = sorted({master for master in masters if re.search(r"_ASAP7_75t_(L|R|SL)$", master)
                      and re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master) not in known})
    if missing:
        sys.exit(f"no cell model for {len(missing)} cells, first {missing[:5]}")
    files = []
    model_out = scratch / "models"
    model_out.mkdir(parents=True, exist_ok=True)
    for threshold in THRESHOLDS:
        for group, path in sources.items():
            if threshold == "R":
                files.append(path)
                continue
            # Copy the RVT model under the other cell names, since the kit has models for RVT only
            text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{threshold}", path.read_text())
            copy = model_out / f"{group}_{threshold}.v"
            copy.write_text(text)
            files.append(copy)
    return files


def write_chain_include(path, level, labels, lengths, inverts):
    lines = ["// Chains under test", ""]
    if level in TOP_ENGINES:
        lines.append("`define SCAN_LEVEL_TOP")
    lines += [
        "package scan_chains_pkg;",
        f'  localparam string LEVEL = "{level}";',
        f"  localparam int CHAINS = {len(lengths)};",
        "  localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(value) for value in lengths) + "};",
        "  localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(int(value)) for value in inverts) + "};",
        "  localparam string CHAIN_LABEL [CHAINS] = '{" + ", ".join(f'"{label}"' for label in labels) + "};",
        "endpackage",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--build", default="build", help="flow build folder, read only")
    parser.add_argument("--scratch", required=True, help="folder for netlists, models and the simulation")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--layout", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files}, {top} and {seed} filled in here")
    parser.add_argument("--netlist", help="netlist of the level instead of one written from 8_place.odb")
    parser.add_argument("--engine-netlist", help="engine netlist for the top instead of one written here")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bits", type=int, default=256, help="pattern bits past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    engine_level = TOP_ENGINES.get(args.level, args.level)
    build = (ROOT / args.build).resolve()
    scratch = Path(args.scratch).resolve() / args.level
    scratch.mkdir(parents=True, exist_ok=True)

    # Write the netlists of the placed levels
    netlist_path = Path(args.netlist).resolve() if args.netlist else scratch / f"{args.level}.v"
    if not args.netlist:
        write_netlist(args.level, build, netlist_path, args.layout, args.threads)
    engine_path = None
    if args.level in TOP_ENGINES:
        engine_path = Path(args.engine_netlist).resolve() if args.engine_netlist else scratch / f"{engine_level}.v"
        if not args.engine_netlist:
            write_netlist(engine_level, build, engine_path, args.layout, args.threads)

    # Trace the chains in the netlists
    failed_traces = set()
    engine_chains = {}
    engine_netlist = None
    if engine_path:
        engine_netlist = Netlist(engine_path)
        tracer = ChainTracer(engine_netlist)
        for chain in range(ENGINE_CHAINS):
            result, error = tracer.trace(chain)
            if error:
                log(f"engine chain {chain}: trace failed, {error}")
            else:
                engine_chains[chain] = result
    netlist = Netlist(netlist_path)
    log(f"read {netlist_path}: {len(netlist.instances)} instances")
    tracer = ChainTracer(netlist, engine_chains)

    engine_report = report_lengths(build / engine_level / "reports/scan_chains.rpt")
    if args.level not in TOP_ENGINES:
        expected = [engine_report.get(chain) for chain in range(ENGINE_CHAINS)]
        labels = [f"chain {chain}" for chain in range(ENGINE_CHAINS)]
        engines = [None] * ENGINE_CHAINS
    else:
        top_report = report_lengths(build / args.level / "reports/scan_chains.rpt")
        expected = [top_report.get(chain) for chain in range(TOP_OWN_CHAINS)]
        labels = [f"top chain {chain}" for chain in range(TOP_OWN_CHAINS)]
        engines = [None] * TOP_OWN_CHAINS
        for engine in range(ENGINES):
            for chain in range(ENGINE_CHAINS):
                expected.append(engine_report.get(chain))
                labels.append(f"engine {engine} chain {chain}")
                engines.append((f"u_engine{engine}", chain))
    if None in expected:
        sys.exit("a scan chain report lacks a chain")

    lengths = []
    inverts = []
    for bit, length in enumerate(expected):
        result, error = tracer.trace(bit)
        if result and result["length"] != length:
            error = f"{result['length']} flops traced, {length} in the report"
        if result and engines[bit] and result["segments"] != [engines[bit]]:
            error = f"runs through {result['segments']}, not {engines[bit]}"
        if error:
            failed_traces.add(bit)
            log(f"{labels[bit]}: trace failed, {error}")
            # Simulate against the report, with one inversion a flop
            lengths.append(length)
            inverts.append(length % 2 == 1)
        else:
            lengths.append(length)
            inverts.append(result["inverts"])
            log(f"{labels[bit]}: {length} flops traced, {'inverting' if result['inverts'] else 'not inverting'}")

    # Gather the simulation sources
    masters = {master for master, _ in netlist.instances.values()}
    if engine_netlist:
        masters |= {master for master, _ in engine_netlist.instances.values()}
    models = cell_models(args.platform, scratch, masters)
    macros = sorted((ROOT / "rtl/macros").glob("*.sv"))
    include = scratch / "scan_chains.svh"
    write_chain_include(include, args.level, labels, lengths, inverts)
    sources = [*models, *macros, *([engine_path] if engine_path else []), netlist_path,
               ROOT / "tb/scan_shift_tb.sv"]
    file_list = scratch / "files.f"
    file_list.write_text(f"+incdir+{scratch}\n" + "".join(f"{path}\n" for path in sources))

    # Shift through every chain
    command = shlex.split(args.simulate.format(files=file_list, top="scan_shift_tb", seed=args.seed))
    command += [f"+bits={args.bits}", f"+seed={args.seed}"]
    log(f"simulating {args.level} in {scratch}")
    simulated = {}
    sim_log = scratch / "simulation.log"
    with open(sim_log, "w") as handle:
        process = subprocess.Popen(command, cwd=scratch, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            match = re.match(r"chain (\d+) .*(PASS|FAIL)$", line.strip())
            if match:
                simulated[int(match.group(1))] = match.group(2) == "PASS"
            if line.startswith("  cycle") or line.startswith("scan shift") or match:
                log(line.rstrip())
        exit_code = process.wait()
    if exit_code != 0 and not simulated:
        log(f"simulation ended with exit code {exit_code}, see {sim_log}")

    passed = 0
    failed = 0
    for bit in range(len(expected)):
        if bit not in failed_traces and simulated.get(bit, False):
            passed += 1
        else:
            failed += 1
    if exit_code != 0 and failed == 0:
        log(f"simulation ended with exit code {exit_code}, so no chain counts as passed")
        passed, failed = 0, len(expected)
    log(f"{args.level} scan shift took {time.time() - started:.0f} s")
    log(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
