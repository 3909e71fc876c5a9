#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import re
import sys

# The scan swap leaves out the synchronizer stages, which keep the names stage1 and stage2.
SYNCHRONIZER = re.compile(r"[./]stage[12](\$|$)")
# Spare flops stay off the chains. One counts as a spare only while its clock is tied.
SPARE_FLOP = re.compile(r"(^|[./])spare_[gn][0-9_]+_flop_[a-z]$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b(?:\s+(?:wire|logic|reg))?\s*(?:\[(\d+):(\d+)\])?\s*([^;]*)")
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)")


class TraceError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def read_models(paths):
    """Port directions of every cell and macro model, by module name."""
    models = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.group(1), match.group(3), match.group(4)
            directions = {}
            for port in ANSI_PORT.finditer(header):
                for bit in bits(port.group(4), port.group(2), port.group(3)):
                    directions[bit] = port.group(1)
            for statement in body.split(";"):
                declaration = PORT_DECLARATION.match(statement.strip())
                if declaration:
                    for port in declaration.group(4).split(","):
                        port = port.strip()
                        if port:
                            for bit in bits(port, declaration.group(2), declaration.group(3)):
                                directions[bit] = declaration.group(1)
            models[name] = directions
    return models


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = {}

    def expand(self, tokens):
        """Bit nets of one connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            nets = []
            for token in tokens[1:-1]:
                if token != ",":
                    nets.extend(self.expand([token]))
            return nets
        if len(tokens) != 1:
            raise TraceError(f"module {self.name}: cannot read connection {' '.join(tokens)}")
        token = tokens[0]
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            return [f"constant {token}"] * len(token.split("'")[1][1:].replace("_", ""))
        if token.startswith("\\"):
            return [token[1:]]
        if token in self.buses:
            return self.buses[token]
        return [token]


def read_netlist(path):
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        modules[module.name] = module
        tokens = TOKEN.findall(match.group(3))
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                msb = lsb = None
                rest = statement[1:]
                if rest and rest[0] == "[":
                    msb, lsb = rest[1], rest[3]
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    expanded = bits(name, msb, lsb)
                    if msb is not None:
                        module.buses[name] = expanded
                    if head != "wire":
                        for bit in expanded:
                            module.ports[bit] = head
            elif head == "assign":
                equal = statement.index("=")
                left = module.expand(statement[1:equal])
                right = module.expand(statement[equal + 1:])
                if len(left) != len(right):
                    raise TraceError(f"module {module.name}: assign of unequal widths")
                for net, source in zip(left, right):
                    module.assigns[net] = source
            else:
                master = head
                name = statement[1].lstrip("\\")
                if statement[2] != "(" or statement[-1] != ")":
                    raise TraceError(f"module {module.name}: cannot read instance {name}")
                connections = {}
                body = statement[3:-1]
                index = 0
                while index < len(body):
                    if body[index] == ",":
                        index += 1
                        continue
                    if body[index] != "." or body[index + 2] != "(":
                        raise TraceError(f"module {module.name}: instance {name} has positional connections")
                    pin = body[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        if body[end] == "(":
                            depth += 1
                        elif body[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    connections[pin] = body[index + 3:end]
                    index = end + 1
                module.instances[name] = (master, connections)
    return modules


class Design:
    def __init__(self, modules, models, top):
        self.modules = modules
        self.models = models
        self.top = top
        self.drivers = {}
        self.pins = {}
        for module in modules.values():
            self.index(module)
        self.chain_cache = {}
        self.clock_cache = {}

    def master_ports(self, master):
        if master in self.modules:
            return self.modules[master].ports
        rvt = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)
        if rvt in self.models:
            return self.models[rvt]
        raise TraceError(f"no model of cell {master}")

    def index(self, module):
        drivers = {}
        pins = {}
        for port, direction in module.ports.items():
            if direction == "input":
                drivers[port] = ("port", port)
        for net, source in module.assigns.items():
            drivers[net] = ("assign", source)
        for name, (master, connections) in module.instances.items():
            directions = self.master_ports(master)
            nets = {}
            for pin, tokens in connections.items():
                expanded = module.expand(tokens)
                pin_bits = [bit for bit in directions if bit == pin or bit.startswith(pin + "[")]
                if len(pin_bits) > 1:
                    pin_bits.sort(key=lambda bit: -int(bit[len(pin) + 1:-1]))
                if expanded and len(pin_bits) != len(expanded):
                    raise TraceError(f"{module.name}/{name}: pin {pin} of {master} has {len(pin_bits)} bits, "
                                     f"connected to {len(expanded)}")
                for bit, net in zip(pin_bits, expanded):
                    nets[bit] = net
                    if directions[bit] == "output":
                        drivers[net] = ("pin", name, bit)
            pins[name] = nets
        self.drivers[module.name] = drivers
        self.pins[module.name] = pins

    def walk(self, module_name, port):
        """Trace back from an output port to the input port that feeds it."""
        key = (module_name, port)
        if key in self.chain_cache:
            return self.chain_cache[key]
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        pins = self.pins[module_name]
        flops = []
        inversions = 0
        net = port
        seen = set()
        result = None
        while result is None:
            if net in seen:
                raise TraceError(f"loop at net {net} of {module_name}")
            seen.add(net)
            if net.startswith("constant"):
                raise TraceError(f"tied to {net.split()[1]} in {module_name}")
            driver = drivers.get(net)
            if driver is None:
                raise TraceError(f"net {net} of {module_name} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                result = net
                break
            _, instance, pin = driver
            master = module.instances[instance][0]
            connections = pins[instance]
            if master in self.modules:
                inner_port, inner_flops, inner_inversions = self.walk(master, pin)
                flops.extend(((instance,) + path, flop) for path, flop in inner_flops)
                inversions += inner_inversions
                if inner_port not in connections:
                    raise TraceError(f"{instance} port {inner_port} is unconnected")
                net = connections[inner_port]
            elif re.match(r"(BUF|HB)", master):
                net = connections["A"]
            elif re.match(r"(INV|CKINV)", master):
                inversions += 1
                net = connections["A"]
            elif re.match(r"SDF", master) and pin in ("Q", "QN"):
                flops.append(((), instance))
                inversions += pin == "QN"
                if "SI" not in connections:
                    raise TraceError(f"scan input of {instance} is open in {module_name}")
                net = connections["SI"]
            else:
                raise TraceError(f"reaches {instance} ({master}) pin {pin} in {module_name}")
        self.chain_cache[key] = (result, flops, inversions)
        return self.chain_cache[key]

    def flop_census(self, module_name, path=()):
        """Every scan flop and every other flop, through the hierarchy."""
        scan = []
        plain = []
        for name, (master, connections) in self.modules[module_name].instances.items():
            if master in self.modules:
                inner_scan, inner_plain = self.flop_census(master, path + (name,))
                scan.extend(inner_scan)
                plain.extend(inner_plain)
            elif re.match(r"SDF", master):
                scan.append((path, name))
            elif re.match(r"(DFF|DH|DL)", master):
                plain.append((path, name))
        return scan, plain

    def clock_tied(self, path, flop):
        """Whether a flop's clock pin is driven by a tie cell."""
        module_name = self.module_of(path)
        driver = self.drivers[module_name].get(self.pins[module_name][flop].get("CLK"))
        if driver is None or driver[0] in ("port", "assign"):
            return False
        return self.modules[module_name].instances[driver[1]][0].startswith("TIE")

    def module_of(self, path):
        module_name = self.top
        for instance in path:
            module_name = self.modules[module_name].instances[instance][0]
        return module_name

    def clock_port(self, path, flop):
        """The top port that clocks a flop, through buffers and clock gates."""
        module_name = self.module_of(path)
        net = self.pins[module_name][flop].get("CLK")
        if net is None:
            raise TraceError(f"{flop_name(path, flop)} has no clock pin")
        path = list(path)
        while True:
            key = (module_name, net)
            if key not in self.clock_cache:
                self.clock_cache[key] = self.clock_in_module(module_name, net)
            port = self.clock_cache[key]
            if not path:
                return port
            instance = path.pop()
            module_name = self.module_of(path)
            net = self.pins[module_name][instance].get(port)
            if net is None:
                raise TraceError(f"{instance} port {port} is unconnected")

    def clock_in_module(self, module_name, net):
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        for _ in range(1000):
            driver = drivers.get(net)
            if driver is None:
                raise TraceError(f"clock net {net} of {module_name} has no driver")
            if driver[0] == "port":
                return net
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            master = module.instances[instance][0]
            connections = self.pins[module_name][instance]
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                net = connections["A"]
            elif re.match(r"ICG", master):
                net = connections["CLK"]
            else:
                raise TraceError(f"clock net {net} of {module_name} comes from {instance} ({master})")
        raise TraceError(f"clock net {net} of {module_name} does not reach a port")


def flop_name(path, flop):
    return "/".join(path + (flop,))


def trace(arguments):
    models = read_models(arguments.models)
    modules = {}
    for path in arguments.netlist:
        print(f"reading {path}")
        for name, module in read_netlist(path).items():
            if name in modules:
                raise TraceError(f"module {name} is defined twice")
            modules[name] = module
    design = Design(modules, models, arguments.top)
    top = modules[arguments.top]
    chains = len(top.buses.get("scan_in", []))
    if chains == 0 or len(top.buses.get("scan_out", [])) != chains:
        raise TraceError(f"{arguments.top} has {chains} scan inputs and "
                         f"{len(top.buses.get('scan_out', []))} scan outputs")
    core_chains = chains - arguments.ring_chains
    print(f"{arguments.top}: {chains} chains, {core_chains} on core_clk and {arguments.ring_chains} on ring_clk")

    # trace every chain back from its scan output
    results = []
    on_chain = set()
    for chain in range(chains):
        try:
            start, flops, inversions = design.walk(arguments.top, f"scan_out[{chain}]")
            if start != f"scan_in[{chain}]":
                raise TraceError(f"starts at {start}")
            if not flops:
                raise TraceError("holds no flop")
            expected_clock = "core_clk" if chain < core_chains else "ring_clk"
            for path, flop in flops:
                clock = design.clock_port(path, flop)
                if clock != expected_clock:
                    raise TraceError(f"{flop_name(path, flop)} is clocked from {clock}, not {expected_clock}")
                master = design.modules[design.module_of(path)].instances[flop][0]
                if not master.startswith("SDFH"):
                    raise TraceError(f"{flop_name(path, flop)} ({master}) is not a rising-edge scan flop")
            on_chain.update(flops)
            results.append((chain, len(flops), inversions % 2, ""))
            print(f"chain {chain}: {len(flops)} flops, {inversions} inverting stages, "
                  f"{'inverted' if inversions % 2 else 'true'} at scan_out")
        except TraceError as fault:
            results.append((chain, 0, 0, str(fault)))
            print(f"chain {chain}: not traced: {fault}")

    # count flops left off the chains
    scan, plain = design.flop_census(arguments.top)
    untraced = [str(chain) for chain, length, _, _ in results if length == 0]
    off_chain = [flop for flop in scan if flop not in on_chain]
    print(f"scan flops: {len(scan)}, on traced chains: {len(on_chain)}")
    if untraced:
        print(f"flops off the chains are not counted, because chains {', '.join(untraced)} did not trace")
        off_chain = []
    unswapped = [(path, flop) for path, flop in plain if not SYNCHRONIZER.search(flop)]
    spares = [(path, flop) for path, flop in unswapped if SPARE_FLOP.search(flop) and design.clock_tied(path, flop)]
    unswapped = [entry for entry in unswapped if entry not in spares]
    print(f"other flops: {len(plain)}, of which {len(plain) - len(unswapped) - len(spares)} synchronizer stages "
          f"and {len(spares)} spare flops with a tied clock")
    if off_chain:
        print(f"scan flops off every chain: {len(off_chain)}")
    for path, flop in off_chain[:5]:
        print(f"  off chain: {flop_name(path, flop)}")
    for path, flop in unswapped[:5]:
        print(f"  not a scan flop: {flop_name(path, flop)}")

    # Write the bench's expectations. An untraced chain is shifted for twice the mean length
    # to see where its marker comes out.
    os.makedirs(arguments.work, exist_ok=True)
    longest = max(length for _, length, _, _ in results)
    if untraced:
        longest = max(longest, 2 * len(scan) // chains)
    with open(os.path.join(arguments.work, "scan_shift_expected.sv"), "w") as package:
        package.write("// Generated by checks/scan/scan_chains.py from the netlist\n\n`timescale 1ns / 1ps\n\n")
        package.write("package scan_shift_expected;\n")
        package.write(f"  localparam int CHAINS = {chains};\n")
        package.write(f"  localparam int CORE_CHAINS = {core_chains};\n")
        package.write(f"  localparam int LONGEST = {max(longest, 1)};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(r[1]) for r in results)}}};\n")
        package.write(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(r[2]) for r in results)}}};\n")
        package.write("endpackage\n")
    with open(os.path.join(arguments.work, "trace.txt"), "w") as summary:
        for chain, length, inverted, fault in results:
            summary.write(f"{chain} {length} {inverted} {fault}\n")
        summary.write(f"off_chain {len(off_chain)}\n")
        summary.write(f"unswapped {len(unswapped)}\n")

    # map every threshold voltage onto the RVT models, which are the only behavioural ones
    simulation_netlist = os.path.join(arguments.work, "netlist.v")
    with open(simulation_netlist, "w") as output:
        for path in arguments.netlist:
            with open(path) as netlist:
                for line in netlist:
                    output.write(re.sub(r"_ASAP7_75t_(L|SL) ", "_ASAP7_75t_R ", line))
    with open(os.path.join(arguments.work, "files.f"), "w") as files:
        if arguments.top == "sxu_top":
            files.write("+define+SCAN_UNIT\n")
        files.write(os.path.join(arguments.work, "scan_shift_expected.sv") + "\n")
        for path in arguments.sources:
            files.write(path + "\n")
        files.write(simulation_netlist + "\n")
    print(f"wrote the bench's expectations and file list to {arguments.work}")


def judge(arguments):
    faults = {}
    rows = {}
    for line in open(os.path.join(arguments.work, "trace.txt")):
        words = line.split(maxsplit=3)
        if words[0] in ("off_chain", "unswapped"):
            rows[words[0]] = int(words[1])
            continue
        chain = int(words[0])
        if len(words) > 3:
            faults.setdefault(chain, []).append(f"not traced in the netlist ({words[3].strip()})")
        rows[chain] = (int(words[1]), int(words[2]))
    chains = sum(1 for key in rows if isinstance(key, int))

    # read the bench's line for every chain
    seen = set()
    finished = False
    if not os.path.exists(arguments.log):
        print(f"FAIL scan_shift: no simulation log {arguments.log}")
        return 1
    for line in open(arguments.log):
        match = re.match(r"SCAN chain\s+(\d+)\s+(pass|FAIL)\s+expected\s+(-?\d+)\s+(\w+)\s+observed\s+(-?\d+)\s+(\w+)\s+"
                         r"mismatches\s+(\d+)(.*)", line)
        if match:
            chain = int(match.group(1))
            seen.add(chain)
            if match.group(2) == "FAIL":
                faults.setdefault(chain, []).append(
                    f"expected {match.group(3)} {match.group(4)}, observed {match.group(5)} {match.group(6)}, "
                    f"{match.group(7)} mismatches{match.group(8)}")
        elif line.startswith("SCAN DONE"):
            finished = True
    if not finished:
        print("FAIL scan_shift: the simulation did not finish")
        return 1
    missing = [chain for chain in range(chains) if chain not in seen]
    if missing:
        print(f"FAIL scan_shift: no result for chains {missing}")
        return 1
    reasons = []
    if faults:
        reasons.append("chains " + ", ".join(str(chain) for chain in sorted(faults)))
    if rows.get("off_chain"):
        reasons.append(f"{rows['off_chain']} scan flops off every chain")
    if rows.get("unswapped"):
        reasons.append(f"{rows['unswapped']} flops are not scan flops")
    for chain in sorted(faults):
        for fault in faults[chain]:
            print(f"chain {chain}: {fault}")
    if reasons:
        print(f"FAIL scan_shift: {'; '.join(reasons)}")
        return 1
    lengths = [rows[chain][0] for chain in range(chains)]
    print(f"PASS scan_shift: {chains} chains, {min(lengths)} to {max(lengths)} flops")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and judge a shift run")
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("--top", required=True)
    tracer.add_argument("--netlist", action="append", required=True)
    tracer.add_argument("--models", nargs="+", required=True)
    tracer.add_argument("--sources", nargs="*", default=[])
    tracer.add_argument("--ring-chains", type=int, required=True)
    tracer.add_argument("--work", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--work", required=True)
    judging.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            trace(arguments)
            return 0
        return judge(arguments)
    except (TraceError, OSError, ValueError, KeyError, IndexError) as fault:
        print(f"FAIL scan_shift: {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
