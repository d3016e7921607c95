#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py
# Trace stitched scan chains and prepare their shift run
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

# =============================================================================
# Kit cells
# =============================================================================

# ASAP7 scan flops capture SI when SE is high and drive only QN, so every
# flop inverts what it passes on.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF\w+|DHL\w+|DLL\w+)_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)\b")

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


# =============================================================================
# Netlist reader
# =============================================================================

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<based>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=\#])
""", re.VERBOSE)


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [match.group(0) for match in TOKEN.finditer(text)]


def constant_bits(text):
    width_text, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(width_text) if width_text else 32
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return ["1'b1" if number >> bit & 1 else "1'b0" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, net):
        """Bits of a whole net, most significant first."""
        if net in self.ranges:
            msb, lsb = self.ranges[net]
            step = -1 if msb >= lsb else 1
            return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        return [net]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise SyntaxError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def range_pair(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection or an assign side, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(self.take())
        if token[0].isdigit():
            return constant_bits("32'd" + self.take())
        name = self.take()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            second = int(self.take())
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]


def read_netlists(paths):
    modules = {}
    for path in paths:
        reader = Reader(tokens_of(open(path).read()))
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            if module.name in modules:
                raise SyntaxError(f"module {module.name} is defined twice")
            modules[module.name] = module
            read_module(reader, module)
    return modules


def read_module(reader, module):
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.ports.append(token)
        reader.take(")")
    reader.take(";")

    while True:
        token = reader.take()
        if token == "endmodule":
            return
        if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            declared_range = None
            if reader.peek() == "[":
                declared_range = reader.range_pair()
            while True:
                name = reader.take()
                if declared_range:
                    module.ranges[name] = declared_range
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                if reader.take() == ";":
                    break
        elif token == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            module.assigns.append((left, right))
        elif token == "module":
            raise SyntaxError(f"module inside {module.name}")
        else:
            master = token
            if reader.peek() == "#":
                reader.take("#")
                reader.skip_group("(", ")")
            name = reader.take().lstrip("\\")
            connections = {}
            reader.take("(")
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                connections[pin] = reader.expression(module) if reader.peek() != ")" else []
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append((master, name, connections))


# =============================================================================
# Flat view
# =============================================================================

class Design:
    """The hierarchy below the top, flattened onto one set of net ids."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = []
        self.elaborate(self.top, "")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    @staticmethod
    def scoped(path, bit):
        return bit if bit.startswith("1'b") else path + bit

    def elaborate(self, module, path):
        for left, right in module.assigns:
            for left_bit, right_bit in zip(reversed(left), reversed(right)):
                self.join(self.scoped(path, left_bit), self.scoped(path, right_bit))

        for master, name, connections in module.instances:
            inner = path + name + "/"
            if master in self.modules:
                child = self.modules[master]
                for pin, bits in connections.items():
                    for port_bit, outer_bit in zip(reversed(child.bits(pin)), reversed(bits)):
                        self.join(inner + port_bit, self.scoped(path, outer_bit))
                self.elaborate(child, inner)
            else:
                pins = {}
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        pins[pin] = self.scoped(path, bits[0])
                self.cells.append((master, path + name, pins))


# =============================================================================
# Chains
# =============================================================================

class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.inversions = 0
        self.end = None
        self.fault = None


def trace_chains(design, scan_in_port, scan_out_port):
    top = design.top
    loads = defaultdict(list)
    driven = {}
    flops = []
    plain_flops = []
    for master, name, pins in design.cells:
        if SCAN_FLOP.match(master):
            flops.append(name)
            if "SI" in pins:
                loads[design.find(pins["SI"])].append(("flop", name))
            if "QN" in pins:
                driven[name] = design.find(pins["QN"])
        elif PLAIN_FLOP.match(master):
            plain_flops.append(name)
        elif BUFFER.match(master) or INVERTER.match(master):
            if "A" in pins and "Y" in pins:
                kind = "inverter" if INVERTER.match(master) else "buffer"
                loads[design.find(pins["A"])].append((kind, name))
                driven[name] = design.find(pins["Y"])

    outputs = {}
    for bit in top.bits(scan_out_port):
        outputs[design.find(bit)] = bit

    def next_links(net):
        """Scan inputs and scan output ports reached from a net through buffers
        and inverters, each with the inversions on the way."""
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inversions, depth = pending.pop()
            if current in seen or depth > 64:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", outputs[current], inversions))
            for kind, name in loads.get(current, []):
                if kind == "flop":
                    found.append(("flop", name, inversions))
                else:
                    pending.append((driven[name], inversions + (kind == "inverter"), depth + 1))
        return found

    chains = []
    on_chain = set()
    ins = top.bits(scan_in_port)[::-1]
    outs = top.bits(scan_out_port)[::-1]
    if len(ins) != len(outs):
        raise SystemExit(f"{scan_in_port} has {len(ins)} bits and {scan_out_port} {len(outs)}")
    for index, (scan_in, scan_out) in enumerate(zip(ins, outs)):
        chain = Chain(index, scan_in, scan_out)
        chains.append(chain)
        net = design.find(scan_in)
        while True:
            links = next_links(net)
            if not links:
                where = chain.flops[-1] if chain.flops else scan_in
                chain.fault = f"cut after {where}"
                break
            if len(links) > 1:
                names = ", ".join(link[1] for link in links[:4])
                where = chain.flops[-1] if chain.flops else scan_in
                chain.fault = f"forks after {where} into {names}"
                break
            kind, name, inversions = links[0]
            chain.inversions += inversions
            if kind == "port":
                chain.end = name
                if name != scan_out:
                    chain.fault = f"ends at {name}"
                break
            if name in on_chain:
                chain.fault = f"meets {name} a second time"
                break
            on_chain.add(name)
            chain.flops.append(name)
            chain.inversions += 1
            if name not in driven:
                chain.fault = f"{name} has no QN connection"
                break
            net = driven[name]

    missing = [name for name in flops if name not in on_chain]
    return chains, missing, plain_flops


# =============================================================================
# Shift run set-up
# =============================================================================

def write_setup(folder, design, chains, clocks, scan_in_port, scan_out_port, enables, netlists, macros, kit_dir):
    os.makedirs(folder, exist_ok=True)

    normalised = []
    for path in netlists:
        target = os.path.join(folder, "netlist_" + os.path.basename(path))
        with open(path) as source, open(target, "w") as copy:
            copy.write(VT_SUFFIX.sub("_ASAP7_75t_R", source.read()))
        normalised.append(target)

    # The kit's models are written for RVT alone. Every flavour has the same
    # function, so the netlist copies above name every cell by its RVT twin.
    with open(os.path.join(folder, "files.f"), "w") as listing:
        for name in KIT_MODELS:
            listing.write(os.path.join(kit_dir, name) + "\n")
        for path in macros + normalised:
            listing.write(os.path.abspath(path) + "\n")
        listing.write(os.path.abspath(os.path.join(os.path.dirname(__file__), "scan_harness.sv")) + "\n")
        listing.write("+incdir+" + os.path.abspath(folder) + "\n")

    top = design.top
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverted = ", ".join(f"1'b{chain.inversions % 2}" for chain in chains)
    connections = []
    for port in top.ports:
        if top.directions.get(port) != "input":
            if port == scan_out_port:
                connections.append(f"    .{port:<20} (scan_out)")
            continue
        if port in clocks:
            value = "shift_clock"
        elif port == scan_in_port:
            value = "scan_in"
        elif port in enables:
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{port:<20} ({value})")

    with open(os.path.join(folder, "scan_chains.svh"), "w") as setup:
        setup.write(f"localparam int CHAINS = {len(chains)};\n")
        setup.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        setup.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")

    with open(os.path.join(folder, "scan_dut.svh"), "w") as setup:
        setup.write(f"{top.name} dut (\n")
        setup.write(",\n".join(connections) + "\n);\n")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write the shift run's set-up.")
    parser.add_argument("netlists", nargs="+", help="stitched netlists, the top first")
    parser.add_argument("--top", help="top module (default: the first module of the first netlist)")
    parser.add_argument("--clock", action="append", default=[], help="clock port, run at the shift clock")
    parser.add_argument("--enable", action="append", default=[], help="input held high (scan_en, scan_mode)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True, help="folder of the shift run")
    args = parser.parse_args()

    for path in args.netlists:
        if not os.path.isfile(path):
            print(f"FAIL: no netlist at {path}")
            return 1
    modules = read_netlists(args.netlists)
    top = args.top or next(iter(modules))
    if top not in modules:
        print(f"FAIL: no module {top} in the netlists")
        return 1
    design = Design(modules, top)
    for port in [args.scan_in, args.scan_out] + args.clock + args.enable:
        if port not in design.top.directions:
            print(f"FAIL: {top} has no port {port}")
            return 1

    chains, missing, plain_flops = trace_chains(design, args.scan_in, args.scan_out)

    print(f"{'chain':<6} {'scan in':<14} {'scan out':<14} {'flops':>6} {'inversions':>11}  result")
    failed = False
    for chain in chains:
        result = chain.fault or "intact"
        failed |= chain.fault is not None
        print(f"{chain.index:<6} {chain.scan_in:<14} {chain.scan_out:<14} {len(chain.flops):>6} "
              f"{chain.inversions:>11}  {result}")
    print(f"scan flops: {sum(len(chain.flops) for chain in chains)} on chains, {len(missing)} on none")
    print(f"flops without scan: {len(plain_flops)}")
    if missing:
        failed = True
        print("  off every chain: " + ", ".join(missing[:8]) + (" ..." if len(missing) > 8 else ""))
    if plain_flops:
        failed = True
        print("  not scan flops: " + ", ".join(plain_flops[:8]) + (" ..." if len(plain_flops) > 8 else ""))
    if not any(chain.flops for chain in chains):
        failed = True
        print("no chain holds a flop")
    if failed:
        print("FAIL: the chains are not intact, so no shift run was prepared")
        return 1

    write_setup(args.out, design, chains, args.clock, args.scan_in, args.scan_out, args.enable,
                args.netlists, args.macro_model, args.kit_models)
    print(f"shift run prepared in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
