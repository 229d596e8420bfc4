#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through layouts, and the shift verdict
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
import time

MARGIN = 64


class ChainError(Exception):
    pass


# ======================================================================
# LEF and DEF
# ======================================================================

def read_directions(paths):
    """Direction of every pin of every macro."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) == 2:
                    macro = fields[1]
                    directions[macro] = {}
                elif macro and fields[0] == "PIN" and len(fields) == 2:
                    pin = fields[1]
                elif macro and pin and fields[0] == "DIRECTION":
                    directions[macro][pin] = fields[1]
                elif macro and fields == ["END", macro]:
                    macro = pin = None
    if not directions:
        raise ChainError("no macro in " + " ".join(paths))
    return directions


def unescape(name):
    return name.replace("\\", "")


def read_layout(path):
    """Components, ports and net connections of a DEF."""
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = None

    def finish(text):
        fields = text.split()
        if section == "COMPONENTS":
            components[unescape(fields[1])] = fields[2]
        elif section == "PINS":
            net = re.search(r"\+\s*NET\s+(\S+)", text)
            direction = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
            if not (net and direction):
                raise ChainError(f"{path}: unread pin '{text[:80]}'")
            ports[unescape(fields[1])] = (unescape(net.group(1)), direction.group(1))
        elif section == "NETS":
            head = re.split(r"\s\+\s|;", text, maxsplit=1)[0]
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[unescape(fields[1])] = [(unescape(owner), unescape(pin)) for owner, pin in pairs]

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            if section == "NETS":
                # Wiring lines follow the connections and are skipped
                if stripped.startswith("- "):
                    statement = stripped
                elif statement is not None and not stripped.startswith(("+", "NEW")):
                    statement += " " + stripped
                else:
                    if statement is not None:
                        finish(statement)
                    statement = None
                    continue
                if re.search(r"\s\+\s|;|\s\+$", statement):
                    finish(statement)
                    statement = None
            else:
                if stripped.startswith("- "):
                    statement = stripped
                elif statement is not None:
                    statement += " " + stripped
                if statement is not None and stripped.endswith(";"):
                    finish(statement)
                    statement = None
    if not components or not nets:
        raise ChainError(f"{path}: no COMPONENTS or NETS read")
    return {"path": path, "components": components, "ports": ports, "nets": nets}


# ======================================================================
# Tracing
# ======================================================================

# Cells that a chain may pass through: (input, output, inverts, is a flop)
def chain_cell(master):
    if re.match(r"(BUF|HB)", master):
        return "A", "Y", False, False
    if re.match(r"(INV|CKINV)", master):
        return "A", "Y", True, False
    if master.startswith("SDFH"):
        return "SI", "QN", True, True
    if master.startswith("DFFHQN"):
        return "D", "QN", True, True
    if master.startswith("DFFHQx"):
        return "D", "Q", False, True
    return None


class Level:
    def __init__(self, name, layout, directions, partitions):
        self.name = name
        self.layout = layout
        self.directions = directions
        self.partitions = partitions
        self.pin_net = {}
        self.driver = {}
        for net, connections in layout["nets"].items():
            drivers = []
            for owner, pin in connections:
                self.pin_net[(owner, pin)] = net
                if owner == "PIN":
                    if layout["ports"].get(pin, ("", ""))[1] == "INPUT":
                        drivers.append((owner, pin))
                elif self.direction(owner, pin) == "OUTPUT":
                    drivers.append((owner, pin))
            if len(drivers) > 1:
                self.driver[net] = None
            elif drivers:
                self.driver[net] = drivers[0]
        for port, (net, direction) in layout["ports"].items():
            self.pin_net[("PIN", port)] = net
            if direction == "INPUT":
                self.driver.setdefault(net, ("PIN", port))

    def direction(self, owner, pin):
        master = self.layout["components"].get(owner)
        if master is None:
            raise ChainError(f"{self.layout['path']}: net pin of unknown component {owner}")
        if master in self.partitions:
            return self.partitions[master].layout["ports"].get(pin, ("", "?"))[1]
        return self.directions.get(master, {}).get(pin, "?")

    def scan_flops(self):
        count = sum(1 for master in self.layout["components"].values() if master.startswith("SDFH"))
        for master in self.layout["components"].values():
            if master in self.partitions:
                count += self.partitions[master].scan_flops()
        return count

    def trace(self, chain):
        """Elements of one chain from scan_in to scan_out, backwards from the output."""
        port = f"scan_out[{chain}]"
        if ("PIN", port) not in self.pin_net:
            raise ChainError(f"{self.name}: no port {port}")
        net = self.pin_net[("PIN", port)]
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"{self.name} chain {chain}: loop at net {net}")
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise ChainError(f"{self.name} chain {chain}: net {net} has no single driver")
            owner, pin = driver
            if owner == "PIN":
                if pin != f"scan_in[{chain}]":
                    raise ChainError(f"{self.name} chain {chain}: starts at port {pin}")
                break
            master = self.layout["components"][owner]
            if master in self.partitions:
                inner = self.partitions[master]
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise ChainError(f"{self.name} chain {chain}: {owner} pin {pin} drives the chain")
                inner_chain = inner.chains[int(match.group(1))]
                flops = [f"{owner}.{flop}" for flop in inner_chain["flops"]] + flops
                inversions += inner_chain["inverted"]
                net = self.pin_net.get((owner, f"scan_in[{match.group(1)}]"))
                if net is None:
                    raise ChainError(f"{self.name} chain {chain}: {owner} scan_in[{match.group(1)}] is open")
                continue
            cell = chain_cell(master)
            if cell is None or pin != cell[1]:
                raise ChainError(f"{self.name} chain {chain}: {owner} ({master}) pin {pin} drives net {net}")
            data_pin, _, inverts, is_flop = cell
            inversions += inverts
            if is_flop:
                flops.insert(0, owner)
            net = self.pin_net.get((owner, data_pin))
            if net is None:
                raise ChainError(f"{self.name} chain {chain}: {owner} pin {data_pin} is open")
        if not flops:
            raise ChainError(f"{self.name} chain {chain}: no flop between scan_in and scan_out")
        return {"chain": chain, "length": len(flops), "inverted": inversions % 2, "flops": flops}

    def trace_all(self, count):
        inputs = [port for port in self.layout["ports"] if re.fullmatch(r"scan_in\[\d+\]", port)]
        if len(inputs) != count:
            raise ChainError(f"{self.name}: {len(inputs)} scan_in ports, {count} chains expected")
        self.chains = [self.trace(chain) for chain in range(count)]
        on_chains = sum(1 for chain in self.chains for flop in chain["flops"] if self.is_scan_flop(flop))
        total = self.scan_flops()
        if on_chains != total:
            raise ChainError(f"{self.name}: {total} scan flops, {on_chains} of them on the chains")
        return self.chains

    def is_scan_flop(self, path):
        master = self.layout["components"].get(path)
        if master is not None:
            return master.startswith("SDFH")
        owner, _, rest = path.partition(".")
        inner = self.partitions.get(self.layout["components"].get(owner))
        return inner is not None and inner.is_scan_flop(rest)


# ======================================================================
# Outputs
# ======================================================================

def write_chains(level, chains, folder):
    with open(f"{folder}/chains.json", "w") as handle:
        json.dump({"level": level, "margin": MARGIN, "chains": chains}, handle)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    with open(f"{folder}/chains.svh", "w") as handle:
        handle.write(f"// Written by scripts/scan_chains.py from the layout of {level}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int MARGIN = {MARGIN};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")


def trace_command(args):
    start = time.time()
    directions = read_directions(args.lef)
    partitions = {}
    for name, path, count in args.partition:
        partition = Level(name, read_layout(path), directions, {})
        partition.trace_all(int(count))
        partitions[name] = partition
    level = Level(args.level, read_layout(args.layout), directions, partitions)
    chains = level.trace_all(args.chains)
    write_chains(args.level, chains, args.out)
    for chain in chains:
        print(f"chain {args.level} {chain['chain']:2d} length {chain['length']:5d} "
              f"inverted {chain['inverted']} first {chain['flops'][0]} last {chain['flops'][-1]}")
    print(f"trace {args.level}: {len(chains)} chains, {sum(c['length'] for c in chains)} flops, "
          f"{time.time() - start:.1f} s")
    return 0


# ======================================================================
# Cell models
# ======================================================================

# The kit's models name the RVT cells only. Each master that the
# netlists use is taken from them under its own flavor's name, and the
# kit's primitives are written once.
def models_command(args):
    primitives = {}
    kit = {}
    for path in args.kit:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            kit[match.group(1)] = match.group(0)
    used = set()
    for path in args.netlist:
        with open(path) as handle:
            used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", handle.read(), re.M))
    missing = []
    with open(args.out, "w") as handle:
        handle.write("// Written by scripts/scan_chains.py from the kit's cell models\n")
        handle.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        written = 0
        for master in sorted(used):
            function = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master).group(1)
            if function not in kit:
                missing.append(master)
                continue
            body = kit[function].replace(f"{function}_ASAP7_75t_R", master, 1)
            handle.write(f"`celldefine\n{body}\n`endcelldefine\n\n")
            written += 1
    if missing:
        raise ChainError("no model of " + " ".join(missing))
    print(f"models: {written} cells, {len(primitives)} primitives")
    return 0


# ======================================================================
# Broken copy
# ======================================================================

# The scan input of the flop after the skipped one takes the skipped
# flop's own scan input, so the chain is one flop short
def break_command(args):
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    flops = chains[args.chain]["flops"]
    if not 0 <= args.position < len(flops) - 1:
        raise ChainError(f"chain {args.chain} has no flop {args.position} with one after it")
    skipped, after = flops[args.position], flops[args.position + 1]
    with open(args.netlist) as handle:
        text = handle.read()

    def instance(name):
        pattern = re.compile(r"^\s*\S+\s+" + re.escape("\\" + name if re.search(r"[^\w]", name) else name)
                             + r"\s+\((.*?)\);", re.M | re.S)
        match = pattern.search(text)
        if not match:
            raise ChainError(f"{args.netlist}: no instance {name}")
        return match

    skipped_input = re.search(r"\.SI\(([^()]*)\)", instance(skipped).group(1))
    target = instance(after)
    target_input = re.search(r"\.SI\(([^()]*)\)", target.group(1))
    if not (skipped_input and target_input):
        raise ChainError(f"{args.netlist}: {skipped} or {after} has no SI pin")
    start = target.start(1) + target_input.start(1)
    end = target.start(1) + target_input.end(1)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + skipped_input.group(1) + text[end:])
    print(f"break: chain {args.chain} skips {skipped}, {after} SI from {target_input.group(1)} "
          f"to {skipped_input.group(1)}")
    return 0


# ======================================================================
# Verdict
# ======================================================================

def verdict_command(args):
    with open(args.chains) as handle:
        table = json.load(handle)
    level = table["level"]
    status = 0
    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"SCAN FAIL {level}: no simulation log ({error})")
        return 2
    reports = {}
    for line in lines:
        match = re.match(r"SCAN CHAIN (\d+) length (\d+) inverted (\d) compared (\d+) mismatches (\d+)$", line)
        if match:
            reports[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        if line.startswith("SCAN MISMATCH"):
            print(line)
        if line.startswith("SCAN FAIL"):
            print(line.replace("SCAN FAIL", f"SCAN FAIL {level}", 1))
            status = 1
    if args.exit_code == 124:
        print(f"SCAN FAIL {level}: the simulation timed out")
        status = status or 2
    elif args.exit_code != 0:
        print(f"SCAN FAIL {level}: the simulator exited {args.exit_code}")
        status = status or 2
    for chain in table["chains"]:
        index = chain["chain"]
        report = reports.get(index)
        if report is None:
            print(f"SCAN FAIL {level} chain {index}: no result in the log")
            status = status or 2
            continue
        length, inverted, compared, mismatches = report
        expected = chain["length"] + table["margin"]
        if length != chain["length"] or inverted != chain["inverted"]:
            print(f"SCAN FAIL {level} chain {index}: simulated length {length} inverted {inverted}, "
                  f"traced {chain['length']} inverted {chain['inverted']}")
            status = status or 2
        elif compared != expected:
            print(f"SCAN FAIL {level} chain {index}: {compared} bits compared, {expected} expected")
            status = status or 2
        elif mismatches:
            status = 1
        else:
            print(f"SCAN PASS {level} chain {index}: {length} flops, {compared} bits")
    if len(reports) != len(table["chains"]):
        print(f"SCAN FAIL {level}: {len(reports)} chain results for {len(table['chains'])} chains")
        status = status or 2
    if status == 0 and "SCAN PASS" not in lines:
        print(f"SCAN FAIL {level}: no pass line in the log")
        status = 2
    print(f"SCAN {'PASS' if status == 0 else 'FAIL'} {level}: {len(table['chains'])} chains")
    return status


# ======================================================================
# Command line
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chains of a layout and the shift verdict.")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="trace every chain of a level")
    trace.add_argument("--lef", action="append", required=True, help="LEF with cell pin directions")
    trace.add_argument("--partition", action="append", nargs=3, default=[], metavar=("NAME", "DEF", "CHAINS"))
    trace.add_argument("--chains", type=int, required=True, help="number of chains")
    trace.add_argument("--out", required=True, help="folder for chains.json and chains.svh")
    trace.add_argument("level")
    trace.add_argument("layout", help="final DEF")

    broken = commands.add_parser("break", help="write a netlist copy with one flop skipped")
    broken.add_argument("--chains", required=True, help="chains.json of the level")
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--position", type=int, required=True, help="flop to skip, counted from scan_in")
    broken.add_argument("--out", required=True)
    broken.add_argument("netlist")

    verdict = commands.add_parser("verdict", help="judge a shift simulation log")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--exit-code", type=int, required=True, help="the simulator's exit code")
    verdict.add_argument("log")

    models = commands.add_parser("models", help="write the kit's models of the cells that netlists use")
    models.add_argument("--kit", action="append", required=True, help="kit model file")
    models.add_argument("--out", required=True)
    models.add_argument("netlist", nargs="+")

    args = parser.parse_args()
    commands = {"trace": trace_command, "models": models_command, "break": break_command,
                "verdict": verdict_command}
    try:
        return commands[args.command](args)
    except (OSError, ValueError, KeyError, IndexError, ChainError) as error:
        print(f"SCAN FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
