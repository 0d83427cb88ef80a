#!/usr/bin/env python3
# ==============================================================================
# activity_map.py  Simulation activity onto netlist pins, as SAIF
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_trace import OUTPUT_PINS, TraceError, read_netlists  # noqa: E402


class MapError(Exception):
    pass


# ------------------------------------------------------------------------------
# VCD reader
# ------------------------------------------------------------------------------

def read_vcd(path, scope):
    """Toggle count and time at 1 of every bit under the scope."""
    signals = defaultdict(list)
    stack = []
    timescale = None
    with open(path) as vcd:
        header = []
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        words = " ".join(header).split()
        position = 0
        while position < len(words):
            word = words[position]
            if word == "$timescale":
                text = "".join(words[position + 1:words.index("$end", position)])
                match = re.match(r"(\d+)(s|ms|us|ns|ps|fs)$", text)
                if not match:
                    raise MapError(f"unread timescale {text}")
                timescale = int(match.group(1)) * {"s": 1e0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9,
                                                   "ps": 1e-12, "fs": 1e-15}[match.group(2)]
            elif word == "$scope":
                stack.append(words[position + 2])
            elif word == "$upscope":
                stack.pop()
            elif word == "$var":
                end = words.index("$end", position)
                width, code, name = int(words[position + 2]), words[position + 3], words[position + 4]
                bits = words[position + 5:end]
                attached = re.match(r"(.+?)(\[[-\d:]+\])$", name)
                if attached and not bits:
                    name, bits = attached.group(1), [attached.group(2)]
                if stack[:len(scope)] == scope:
                    msb = lsb = None
                    if bits:
                        found = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", bits[0])
                        if found:
                            msb = int(found.group(1))
                            lsb = int(found.group(2)) if found.group(2) is not None else msb
                    signals[code].append((tuple(stack[len(scope):]), name.lstrip("\\"), width, msb, lsb))
            position += 1
        if timescale is None:
            raise MapError("no timescale in the VCD")
        if not signals:
            raise MapError(f"no signal under {'.'.join(scope)}")

        width_of = {code: entries[0][2] for code, entries in signals.items()}
        value = {code: ["x"] * width for code, width in width_of.items()}
        high = {code: [0] * width for code, width in width_of.items()}
        toggles = {code: [0] * width for code, width in width_of.items()}
        since = {code: 0 for code in width_of}
        start = None
        now = 0

        def change(code, bits):
            old = value[code]
            width = len(old)
            if len(bits) < width:
                bits = (bits[0] if bits[0] in "xz" else "0") * (width - len(bits)) + bits
            bits = bits[-width:]
            spent = now - since[code]
            counts = toggles[code]
            ones = high[code]
            for index in range(width):
                was = old[index]
                if was == "1":
                    ones[index] += spent
                if bits[index] != was and was in "01" and bits[index] in "01":
                    counts[index] += 1
            value[code] = list(bits)
            since[code] = now

        for line in vcd:
            if not line or line[0] in "$\n":
                continue
            first = line[0]
            if first == "#":
                now = int(line[1:])
                if start is None:
                    start = now
                    since = {code: now for code in width_of}
            elif first in "01xXzZ":
                code = line[1:].strip()
                if code in value:
                    change(code, first.lower())
            elif first in "bB":
                bits, code = line[1:].split()
                if code in value:
                    change(code, bits.lower())
    if start is None or now <= start:
        raise MapError("the VCD holds no time span")
    for code in width_of:
        for index in range(width_of[code]):
            if value[code][index] == "1":
                high[code][index] += now - since[code]

    duration = now - start
    activity = {}
    for code, entries in signals.items():
        for path, name, width, msb, lsb in entries:
            for index in range(width):
                if msb is None:
                    bit = name if width == 1 else f"{name}[{width - 1 - index}]"
                else:
                    step = -1 if msb >= lsb else 1
                    bit = f"{name}[{msb + step * index}]"
                activity[(path, bit)] = (high[code][index], toggles[code][index])
    return activity, duration, timescale


# ------------------------------------------------------------------------------
# Netlist pins
# ------------------------------------------------------------------------------

def register_key(instance):
    return instance.split("$")[0]


def index_module(module, modules):
    flops, leaves, hierarchy, net_driver = {}, {}, {}, {}
    for master, name, connections in module.instances:
        if master in modules:
            hierarchy[name] = modules[master]
            continue
        leaves[name] = set(connections)
        outputs = [pin for pin in connections if pin in OUTPUT_PINS and len(connections[pin]) == 1]
        for pin in outputs:
            net_driver.setdefault(connections[pin][0], (name, pin))
        if re.match(r"^(DFF|SDF)", master):
            pin = "QN" if "QN" in connections else "Q"
            flops[register_key(name)] = (name, pin, pin == "QN")
    return flops, leaves, hierarchy, net_driver


def map_pins(activity, modules, top):
    cache = {}

    def index(module):
        if module.name not in cache:
            cache[module.name] = index_module(module, modules)
        return cache[module.name]

    entries = {}
    counted = defaultdict(int)
    for (path, bit), (ones, toggles) in activity.items():
        module = top
        place = []
        rest = list(path)
        while rest and rest[0] in index(module)[2]:
            place.append(rest[0])
            module = index(module)[2][rest.pop(0)]
        flops, leaves, _, net_driver = index(module)
        joined = ".".join(rest)
        target = None
        if not rest and module is top and bit.split("[")[0] in top.direction:
            target = (tuple(place), bit, False, "port")
        elif rest and bit.split("[")[0] in leaves.get(joined, ()):
            target = (tuple(place + [joined]), bit, False, "pin")
        else:
            key = f"{joined}.{bit}" if rest else bit
            if key in flops:
                name, pin, inverted = flops[key]
                target = (tuple(place + [name]), pin, inverted, "register")
            elif not rest and bit in net_driver:
                name, pin = net_driver[bit]
                target = (tuple(place + [name]), pin, False, "net")
        if target is None or target[:2] in entries:
            continue
        entries[target[:2]] = (ones, toggles, target[2])
        counted[target[3]] += 1
    def count(module):
        flops, _, hierarchy, _ = index(module)
        return len(flops) + sum(count(child) for child in hierarchy.values())

    return entries, counted, count(top)


def write_saif(path, entries, duration, timescale, scope):
    tree = defaultdict(list)
    for (place, pin), (ones, toggles, inverted) in entries.items():
        zeros = duration - ones
        if inverted:
            ones, zeros = zeros, ones
        tree[place].append(f"({pin} (T0 {zeros}) (T1 {ones}) (TX 0) (TC {toggles}))")
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )', '(DIVIDER / )',
             f'(TIMESCALE {round(timescale * 1e12)} ps)', f'(DURATION {duration})']
    for name in scope:
        lines.append(f"(INSTANCE {name}")
    for place in sorted(tree):
        for name in place:
            lines.append(f"(INSTANCE {name}")
        lines.append("(NET")
        lines += tree[place]
        lines.append(")")
        lines += [")"] * len(place)
    lines += [")"] * len(scope)
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="map simulation activity onto netlist pins")
    parser.add_argument("vcd")
    parser.add_argument("saif")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--scope", required=True, help="bench path of the design, such as dtx_lane_tb.dut")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise MapError(f"no module {args.top} in the netlists")
        scope = args.scope.split(".")
        activity, duration, timescale = read_vcd(args.vcd, scope)
        entries, counted, registers = map_pins(activity, modules, modules[args.top])
    except (MapError, TraceError, OSError, ValueError) as error:
        print(f"activity_map: {error}", file=sys.stderr)
        return 1
    if counted["register"] + counted["net"] == 0:
        print("activity_map: no register or net of the netlist found in the VCD", file=sys.stderr)
        return 1
    write_saif(args.saif, entries, duration, timescale, scope)
    print(f"activity_map: {duration * timescale * 1e9:.1f} ns, {counted['register']} of {registers} registers, "
          f"{counted['net']} nets, {counted['pin']} cell pins and {counted['port']} ports annotated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
