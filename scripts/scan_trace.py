#!/usr/bin/env python3
# ==============================================================================
# scan_trace.py  Scan chains of a netlist, traced for the flush bench
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self._drivers = None

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(d, 16), "04b") for d in digits)
    else:
        text = format(int(digits, 8 if base == "o" else 10), "b")
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"const{bit}" for bit in text]


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = strip_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", Path(path).read_text(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(strip_name(tokens[position + 1]))
            position = read_module(tokens, position + 2, module)
            modules[module.name] = module
    return modules


def read_module(tokens, position, module):
    if tokens[position] == "(":
        while tokens[position] != ")":
            if tokens[position] not in "(,":
                module.ports.append(strip_name(tokens[position]))
            position += 1
    position = tokens.index(";", position) + 1

    while tokens[position] != "endmodule":
        end = tokens.index(";", position)
        statement = tokens[position:end]
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            words = [w for w in statement[1:] if w not in ("wire", "reg", "logic", "signed")]
            declared = None
            if words and words[0] == "[":
                declared = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word != ",":
                    name = strip_name(word)
                    module.ranges[name] = declared
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
        elif keyword == "assign":
            equal = statement.index("=")
            left, _ = parse_expression(statement, 1, module)
            right, _ = parse_expression(statement, equal + 1, module)
            module.assigns.append((left, right))
        elif keyword not in ("timescale", "`timescale", "parameter", "localparam", "specify"):
            read_instance(statement, module)
        position = end + 1
    return position + 1


def read_instance(statement, module):
    master = strip_name(statement[0])
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            position += 1
            if depth == 0 and statement[position - 1] == ")":
                break
    name = strip_name(statement[position])
    position += 2
    connections = {}
    while position < len(statement) and statement[position] == ".":
        pin = strip_name(statement[position + 1])
        position += 3
        if statement[position] == ")":
            connections[pin] = []
        else:
            connections[pin], position = parse_expression(statement, position, module)
        position += 1
        if statement[position] == ",":
            position += 1
    if position < len(statement) - 1:
        raise TraceError(f"{module.name}: unread connection of {name} ({master})")
    module.instances.append((master, name, connections))


# ------------------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------------------

def drivers(module, modules):
    if module._drivers is not None:
        return module._drivers
    found = {}

    def claim(bit, driver):
        if bit in found:
            raise TraceError(f"{module.name}: {bit} has two drivers")
        found[bit] = driver

    for name, direction in module.direction.items():
        if direction == "input":
            for bit in module.bits(name):
                claim(bit, ("port", bit))
    for master, name, connections in module.instances:
        child = modules.get(master)
        for pin, bits in connections.items():
            if child is not None:
                if child.direction.get(pin) == "output":
                    for bit, child_bit in zip(bits, child.bits(pin)):
                        claim(bit, ("down", name, child_bit))
            elif pin in OUTPUT_PINS and len(bits) == 1:
                claim(bits[0], ("cell", master, name, connections))
    for left, right in module.assigns:
        for bit, source in zip(left, right):
            claim(bit, ("assign", source))
    module._drivers = found
    return found


def connection_in_parent(stack, modules, port_bit):
    parent_name, instance_name = stack[-1]
    parent = modules[parent_name]
    for master, name, connections in parent.instances:
        if name == instance_name:
            child = modules[master]
            pin = port_bit.split("[")[0]
            return connections[pin][child.bits(pin).index(port_bit)]
    raise TraceError(f"no instance {instance_name} in {parent_name}")


def trace(modules, top, out_bit, limit):
    stack = []
    module = modules[top]
    bit = out_bit
    flops = []
    parity = 0
    for _ in range(limit):
        driver = drivers(module, modules).get(bit)
        where = "/".join(name for _, name in stack) or top
        if driver is None:
            raise TraceError(f"{out_bit}: {where}/{bit} has no driver")
        kind = driver[0]
        if kind == "assign":
            bit = driver[1]
            if bit.startswith("const"):
                raise TraceError(f"{out_bit}: tied to {bit[-1]} at {where}")
        elif kind == "port":
            if not stack:
                return bit, flops, parity
            bit = connection_in_parent(stack, modules, bit)
            module = modules[stack.pop()[0]]
            if bit.startswith("const"):
                raise TraceError(f"{out_bit}: tied to {bit[-1]} at {where}")
        elif kind == "down":
            stack.append((module.name, driver[1]))
            module = modules[[m for m, n, _ in module.instances if n == driver[1]][0]]
            bit = driver[2]
        else:
            _, master, name, connections = driver
            if SCAN_FLOP.match(master):
                flops.append("/".join([n for _, n in stack] + [name]))
                parity ^= 1
                bit = connections["SI"][0]
            elif INVERTER.match(master):
                parity ^= 1
                bit = connections["A"][0]
            elif BUFFER.match(master):
                bit = connections["A"][0]
            else:
                raise TraceError(f"{out_bit}: passes through {master} {where}/{name}")
            if bit.startswith("const"):
                raise TraceError(f"{out_bit}: tied to {bit[-1]} at {where}/{name}")
    raise TraceError(f"{out_bit}: no scan input within {limit} steps")


# ------------------------------------------------------------------------------
# Bench setup
# ------------------------------------------------------------------------------

def write_setup(path, chains):
    lengths = ", ".join(str(len(flops)) for _, flops, _ in chains)
    inverts = ", ".join(str(parity) for _, _, parity in chains)
    path.write_text(
        "package scan_flush_setup;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LONGEST = {max(len(flops) for _, flops, _ in chains)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};\n"
        "endpackage\n")


def write_wrapper(path, top, chain_count, clock_pattern):
    connections = []
    for port in top.ports:
        direction = top.direction[port]
        width = len(top.bits(port))
        if port == "scan_in":
            value = f"{{{{{width - chain_count}{{1'b0}}}}, scan_in}}" if width > chain_count else "scan_in"
        elif port == "scan_out":
            value = "out_bits" if width > chain_count else "scan_out"
        elif direction != "input":
            value = ""
        elif re.search(clock_pattern, port):
            value = "shift_clock"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port} ({value})")
    spare = ""
    tail = ""
    out_width = len(top.bits("scan_out"))
    if out_width > chain_count:
        spare = f"  wire [{out_width - 1}:0] out_bits;\n"
        tail = f"  assign scan_out = out_bits[{chain_count - 1}:0];\n"
    path.write_text(
        "module scan_flush_dut (\n"
        "  input  logic shift_clock,\n"
        f"  input  logic [{chain_count - 1}:0] scan_in,\n"
        f"  output logic [{chain_count - 1}:0] scan_out\n"
        ");\n"
        f"{spare}"
        f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n"
        f"{tail}"
        "endmodule\n")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("chains", type=int)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True, help="folder for the bench setup")
    parser.add_argument("--clocks", default=r"clk\d*$", help="pattern of clock port names")
    args = parser.parse_args()

    try:
        for path in args.netlists:
            if not Path(path).is_file():
                raise TraceError(f"no file {path}")
        modules = read_netlists(args.netlists)
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [args.top] if args.top else [name for name in modules if name not in used]
        if len(tops) != 1 or tops[0] not in modules:
            raise TraceError(f"top module unclear among {tops}")
        top = modules[tops[0]]
        for port in ("scan_in", "scan_out"):
            if len(top.bits(port)) < args.chains:
                raise TraceError(f"{top.name} has fewer than {args.chains} {port} bits")

        limit = 4 * sum(len(module.instances) for module in modules.values()) + 100
        chains = []
        owner = {}
        for index in range(args.chains):
            try:
                start, flops, parity = trace(modules, top.name, f"scan_out[{index}]", limit)
                if start != f"scan_in[{index}]":
                    raise TraceError(f"scan_out[{index}] starts at {start}")
                if not flops:
                    raise TraceError(f"scan_out[{index}] holds no scan flop")
                for flop in flops:
                    if flop in owner:
                        raise TraceError(f"{flop} lies on chains {owner[flop]} and {index}")
                    owner[flop] = index
            except TraceError as error:
                print(f"scan_trace: chain {index} broken: {error}")
                chains.append((None, [], 0))
                continue
            chains.append((start, flops, parity))
            print(f"scan_trace: chain {index} {len(flops)} flops, "
                  f"{'inverting' if parity else 'not inverting'}, from {flops[-1]} to {flops[0]}")
    except (TraceError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan_trace: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_setup(out / "scan_flush_setup.sv", chains)
    write_wrapper(out / "scan_flush_dut.sv", top, args.chains, args.clocks)
    return 0


if __name__ == "__main__":
    sys.exit(main())
