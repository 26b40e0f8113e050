#!/usr/bin/env python3
"""Scan chains of a final netlist, traced from each scan_out back to its scan_in."""

import argparse
import glob
import os
import re
import sys
import traceback

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
CONSTANT = re.compile(r"\d+'[sS]?[bBoOdDhH]")
VARIANT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class TraceError(Exception):
    pass


# Netlist reading

class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError(f"{self.path}: expected {expected or 'a token'}, found {token}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if CONSTANT.match(token):
            return [f"'const:{token}"] * int(token.split("'")[0])
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                names = [self.take()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.take())
                self.take(";")
                for name in names:
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.ports[name] = token
                continue
            # The netlist writer joins a port to a net of another name by an
            # assign, which the tracer follows as a wire.
            if token == "assign":
                nets = self.expression(module)
                self.take("=")
                sources = self.expression(module)
                self.take(";")
                if len(nets) != len(sources):
                    raise TraceError(f"{self.path}: assign of {len(sources)} bits to {len(nets)} in {module.name}")
                for net, source in zip(nets, sources):
                    if net in module.aliases:
                        raise TraceError(f"{self.path}: {net} is assigned twice in {module.name}")
                    module.aliases[net] = source
                continue
            if token in ("supply0", "supply1", "tri"):
                raise TraceError(f"{self.path}: module {module.name} has a statement '{token}' the tracer does not read")
            name = self.take()
            if name == "#":
                raise TraceError(f"{self.path}: parameterized instance of {token} in {module.name}")
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
            self.take(")")
            self.take(";")
            if name in module.instances:
                raise TraceError(f"{self.path}: instance {name} appears twice in {module.name}")
            module.instances[name] = Instance(token, name, pins)


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


# Pin directions of cells and macros

def kit_directions(stdcell_dir):
    directions = {}
    files = sorted(glob.glob(os.path.join(stdcell_dir, "asap7sc7p5t_*.v")))
    if not files:
        raise TraceError(f"no cell models in {stdcell_dir}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(2), re.M):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1)
            directions[VARIANT.sub("", match.group(1))] = pins
    return directions


def model_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
            pins = {}
            for port in re.finditer(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2)):
                pins[port.group(2)] = port.group(1)
            directions[match.group(1)] = pins
    return directions


# Cell kinds

def base_name(cell):
    return VARIANT.sub("", cell)


def cell_kind(cell):
    base = base_name(cell)
    if re.match(r"(BUF|HB[1-4])", base):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if re.match(r"SDF[HL]x", base):
        return "scan_flop"
    if re.match(r"D[HL]Lx", base):
        return "latch"
    if base.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(DFF|ASYNC_DFF)", base):
        return "flop"
    return "logic"


# Tracing

class Design:
    """One level of the hierarchy with its drivers indexed by net."""

    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.inputs = {bit for port, direction in module.ports.items() if direction == "input"
                       for bit in module.bits(port)}
        for instance in module.instances.values():
            if not instance.pins:
                continue
            pins = blocks[instance.cell].pin_directions if instance.cell in blocks \
                else directions.get(base_name(instance.cell)) or directions.get(instance.cell)
            if pins is None:
                raise TraceError(f"no pin directions for cell {instance.cell} ({instance.name})")
            for pin, nets in instance.pins.items():
                if pin not in pins:
                    raise TraceError(f"{instance.cell} has no pin {pin} ({instance.name})")
                if pins[pin] != "output":
                    continue
                if instance.cell in blocks:
                    names = blocks[instance.cell].module.bits(pin)
                else:
                    names = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for net, name in zip(nets, names):
                    if net in self.drivers or net in self.inputs:
                        raise TraceError(f"net {net} has more than one driver")
                    self.drivers[net] = (instance, name)
        for net in module.aliases:
            if net in self.drivers or net in self.inputs:
                raise TraceError(f"net {net} has more than one driver")

    @property
    def pin_directions(self):
        return self.module.ports

    def pin_net(self, instance, pin):
        """Net on one bit of an instance pin, such as scan_in[2]."""
        name = pin.split("[")[0]
        nets = instance.pins.get(name)
        if not nets:
            raise TraceError(f"{instance.name}.{name} is not connected")
        if instance.cell in self.blocks:
            bits = self.blocks[instance.cell].module.bits(name)
            if len(bits) != len(nets):
                raise TraceError(f"{instance.name}.{name} has {len(nets)} bits connected of {len(bits)}")
            return nets[bits.index(pin)]
        return nets[0]

    def walk_back(self, net):
        """Follows a net back through buffers, inverters and transparent latches.
        Returns the source, the inversion and buffer counts and the latches passed."""
        inversions = 0
        buffers = 0
        latches = []
        seen = set()
        while True:
            if net.startswith("'const:"):
                return ("constant", net[7:]), inversions, buffers, latches
            if net in self.inputs:
                return ("port", net), inversions, buffers, latches
            if net in seen:
                raise TraceError(f"combinational loop at net {net}")
            seen.add(net)
            if net in self.module.aliases:
                net = self.module.aliases[net]
                continue
            if net not in self.drivers:
                raise TraceError(f"net {net} has no driver")
            instance, pin = self.drivers[net]
            kind = cell_kind(instance.cell)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                buffers += kind == "buffer"
                net = self.pin_net(instance, "A")
            elif kind == "latch" and pin == "Q":
                latches.append(instance.name)
                net = self.pin_net(instance, "D")
            else:
                return ("pin", instance, pin), inversions, buffers, latches

    def clock_source(self, net, cache):
        """Port and inversion count of the clock on a net, through buffers and clock gates."""
        if net in cache:
            return cache[net]
        source, inversions, _, _ = self.walk_back(net)
        if source[0] == "port":
            result = (source[1], inversions % 2)
        elif source[0] == "pin" and cell_kind(source[1].cell) == "clock_gate" and source[2] == "GCLK":
            port, parity = self.clock_source(self.pin_net(source[1], "CLK"), cache)
            result = (port, (parity + inversions) % 2)
        else:
            what = source[1] if source[0] == "constant" else f"{source[1].cell} {source[1].name}.{source[2]}"
            raise TraceError(f"clock net {net} is driven by {what}")
        cache[net] = result
        return result


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.invert = 0
        self.inverters = 0
        self.buffers = 0
        self.clock = None
        self.falling = 0
        self.latches = []
        self.error = None


def trace_level(design, chain_count, block_chains):
    """Chains of one level. block_chains maps a block instance to the chains of its module."""
    module = design.module
    clock_cache = {}
    chains = []
    used = {}

    def flop_clock(instance):
        port, parity = design.clock_source(design.pin_net(instance, "CLK"), clock_cache)
        falling = base_name(instance.cell).startswith("SDFL")
        return port, falling ^ parity

    for index in range(chain_count):
        chain = Chain(index)
        chains.append(chain)
        try:
            net = f"scan_out[{index}]"
            clocks = set()
            reversed_flops = []
            while True:
                source, inversions, buffers, latches = design.walk_back(net)
                chain.invert ^= inversions % 2
                chain.inverters += inversions
                chain.buffers += buffers
                chain.latches += latches
                if source[0] == "constant":
                    raise TraceError(f"the path from scan_out[{index}] ends at the constant {source[1]}")
                if source[0] == "port":
                    if source[1] != f"scan_in[{index}]":
                        raise TraceError(f"scan_out[{index}] traces back to port {source[1]}, not scan_in[{index}]")
                    break
                instance, pin = source[1], source[2]
                kind = cell_kind(instance.cell)
                if kind == "scan_flop" and pin == "QN":
                    if instance.name in used:
                        raise TraceError(f"flop {instance.name} is reached a second time (from chain {used[instance.name]})")
                    used[instance.name] = index
                    reversed_flops.append(instance.name)
                    chain.invert ^= 1
                    clocks.add(flop_clock(instance))
                    net = design.pin_net(instance, "SI")
                elif kind == "flop" and pin == "QN":
                    # A plain flop on the chain's wire, such as the 1.1 GHz
                    # grade's slice_scan_in, is a stage in both modes.
                    if instance.name in used:
                        raise TraceError(f"flop {instance.name} is reached a second time (from chain {used[instance.name]})")
                    used[instance.name] = index
                    reversed_flops.append(instance.name)
                    chain.invert ^= 1
                    clocks.add(flop_clock(instance))
                    net = design.pin_net(instance, "D")
                elif instance.name in block_chains and pin.startswith("scan_out["):
                    inner = block_chains[instance.name][int(pin[9:-1])]
                    if inner.error:
                        raise TraceError(f"passes {instance.name}.{pin}, whose chain is not traced")
                    if instance.name in used and pin in used[instance.name]:
                        raise TraceError(f"{instance.name}.{pin} is reached a second time")
                    used.setdefault(instance.name, set()).add(pin)
                    reversed_flops += [f"{instance.name}.{flop}" for flop in reversed(inner.flops)]
                    chain.invert ^= inner.invert
                    chain.inverters += inner.inverters
                    chain.buffers += inner.buffers
                    chain.latches += [f"{instance.name}.{latch}" for latch in inner.latches]
                    port, parity = design.clock_source(design.pin_net(instance, inner.clock), clock_cache)
                    clocks.add((port, inner.falling ^ parity))
                    net = design.pin_net(instance, f"scan_in[{inner.index}]")
                else:
                    raise TraceError(f"the path from scan_out[{index}] reaches {instance.cell} {instance.name}.{pin}")
            if not reversed_flops:
                raise TraceError(f"scan_out[{index}] is wired straight to scan_in[{index}]")
            if len(clocks) != 1:
                names = ", ".join(f"{port} {'falling' if falling else 'rising'}" for port, falling in sorted(clocks))
                raise TraceError(f"flops on more than one clock edge ({names})")
            chain.clock, chain.falling = clocks.pop()
            chain.flops = list(reversed(reversed_flops))
        except TraceError as error:
            chain.error = str(error)
            chain.flops = []

    orphans = [name for name, instance in module.instances.items()
               if cell_kind(instance.cell) == "scan_flop" and name not in used]
    for name, instance in module.instances.items():
        if name in block_chains:
            for inner in block_chains[name]:
                if not inner.error and f"scan_out[{inner.index}]" not in used.get(name, set()):
                    orphans += [f"{name}.{flop}" for flop in inner.flops]
    plain = sorted(name for name, instance in module.instances.items() if cell_kind(instance.cell) == "flop")
    return chains, orphans, plain


def chain_count(module):
    if "scan_out" not in module.ranges or "scan_in" not in module.ranges:
        raise TraceError(f"module {module.name} has no scan_in and scan_out buses")
    count = len(module.bits("scan_out"))
    if count != len(module.bits("scan_in")):
        raise TraceError(f"module {module.name} has {len(module.bits('scan_in'))} scan inputs and {count} scan outputs")
    return count


# Output

def write_outputs(out_dir, level, chains, orphans, plain):
    os.makedirs(out_dir, exist_ok=True)
    clocks = sorted({chain.clock for chain in chains if not chain.error})

    with open(os.path.join(out_dir, "chains.svh"), "w") as handle:
        handle.write(f"// Chains of {level}, traced from its final netlist\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        for name, values in (
            ("CHAIN_TRACED", [int(not chain.error) for chain in chains]),
            ("CHAIN_LENGTH", [len(chain.flops) for chain in chains]),
            ("CHAIN_INVERT", [chain.invert for chain in chains]),
            ("CHAIN_FALLING", [chain.falling for chain in chains]),
            ("CHAIN_RING", [int(chain.clock == "ring_clk") for chain in chains]),
        ):
            handle.write(f"localparam int {name} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};\n")

    with open(os.path.join(out_dir, "chains.txt"), "w") as handle:
        handle.write(f"{'chain':>5} {'clock':<9} {'edge':<7} {'flops':>6} {'polarity':<10} "
                     f"{'inverters':>9} {'buffers':>7} {'latches':>7}  first flop, last flop\n")
        for chain in chains:
            if chain.error:
                handle.write(f"{chain.index:>5} not traced: {chain.error}\n")
                continue
            polarity = "inverting" if chain.invert else "true"
            handle.write(f"{chain.index:>5} {chain.clock:<9} {'falling' if chain.falling else 'rising':<7} "
                         f"{len(chain.flops):>6} {polarity:<10} {chain.inverters:>9} {chain.buffers:>7} "
                         f"{len(chain.latches):>7}  "
                         f"{chain.flops[0]}, {chain.flops[-1]}\n")
        handle.write(f"scan flops in no chain: {len(orphans)}\n")
        for name in orphans:
            handle.write(f"  {name}\n")
        handle.write(f"flops without scan: {len(plain)}\n")
        for name in plain:
            handle.write(f"  {name}\n")
        handle.write(f"clocks: {' '.join(clocks)}\n")

    with open(os.path.join(out_dir, "flops.txt"), "w") as handle:
        for chain in chains:
            for position, flop in enumerate(chain.flops):
                handle.write(f"{chain.index} {position} {flop}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("ffx_slice", "ffx_top"))
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        directions = kit_directions(arguments.cells)
        directions.update(model_directions(arguments.models))

        slice_modules = read_netlist(arguments.slice_netlist)
        if "ffx_slice" not in slice_modules:
            raise TraceError(f"{arguments.slice_netlist} has no module ffx_slice")
        slice_design = Design(slice_modules["ffx_slice"], directions, {})
        slice_chains, orphans, plain = trace_level(slice_design, chain_count(slice_design.module), {})

        if arguments.level == "ffx_top":
            if not arguments.top_netlist:
                raise TraceError("the top needs --top-netlist")
            top_modules = read_netlist(arguments.top_netlist)
            if "ffx_top" not in top_modules:
                raise TraceError(f"{arguments.top_netlist} has no module ffx_top")
            top = top_modules["ffx_top"]
            blocks = {"ffx_slice": slice_design}
            top_design = Design(top, directions, blocks)
            block_chains = {name: slice_chains for name, instance in top.instances.items()
                            if instance.cell == "ffx_slice"}
            if not block_chains:
                raise TraceError("the top holds no ffx_slice")
            slice_orphans = orphans
            chains, orphans, top_plain = trace_level(top_design, chain_count(top), block_chains)
            for name in block_chains:
                orphans += [f"{name}.{flop}" for flop in slice_orphans]
                top_plain += [f"{name}.{flop}" for flop in plain]
            plain = top_plain
        else:
            chains = slice_chains
    except (TraceError, OSError) as error:
        print(f"scan_shift: FAIL {arguments.level} netlist not read: {error}")
        return 2

    # The testbenches drive clk, and ring_clk at the top.
    driven = {"ffx_slice": ("clk",), "ffx_top": ("clk", "ring_clk")}[arguments.level]
    for chain in chains:
        if not chain.error and chain.clock not in driven:
            chain.error = f"shifts on {chain.clock}, which the testbench does not drive"
            chain.flops = []

    write_outputs(arguments.out, arguments.level, chains, orphans, plain)

    for chain in chains:
        if chain.error:
            print(f"scan_shift: chain {chain.index} FAIL not traced: {chain.error}")
        else:
            polarity = "inverting" if chain.invert else "true"
            latches = f", {len(chain.latches)} lockup latches" if chain.latches else ""
            print(f"trace: chain {chain.index} {chain.clock} {'falling' if chain.falling else 'rising'}, "
                  f"{len(chain.flops)} flops, {chain.inverters} inverters, {chain.buffers} buffers, "
                  f"{polarity}{latches}")
    if orphans:
        shown = ", ".join(orphans[:3]) + (", ..." if len(orphans) > 3 else "")
        print(f"scan_shift: FAIL {len(orphans)} scan flops in no chain: {shown}")
    print(f"trace: {len(plain)} flops without scan")
    return 1 if orphans or any(chain.error for chain in chains) else 0


if __name__ == "__main__":
    # Any crash exits 2, so that it never reads as a list of failed chains.
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
