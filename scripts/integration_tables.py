#!/usr/bin/env python3
# ==============================================================================
# integration_tables.py  Outline, pin and scan tables of the routed top
# ==============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_trace import BUFFER, INVERTER, OUTPUT_PINS, SCAN_FLOP, TraceError  # noqa: E402
from scan_trace import connection_in_parent, drivers, read_netlists  # noqa: E402

LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORT = re.compile(r"^(lclk\d+|bbclk|pclk)$")
LANE_MASTER = "dtx_lane"
CLUSTER_GAP = 20.0

TOP_GROUPS = (
    [(f"dac{lane}_*", rf"dac{lane}_\w+(\[\d+\])?") for lane in range(4)]
    + [(f"lclk{lane}", rf"lclk{lane}") for lane in range(4)]
    + [(f"lrst{lane}_n", rf"lrst{lane}_n") for lane in range(4)]
    + [("bbclk", r"bbclk"),
       ("bbrst_n", r"bbrst_n"),
       ("pclk", r"pclk"),
       ("presetn", r"presetn"),
       ("apb_*", r"apb_\w+(\[\d+\])?")]
    + [(f"bbin{lane}_tdata, bbin{lane}_tvalid", rf"bbin{lane}_t(data\[\d+\]|valid)")
       for lane in range(4)]
    + [("fbin_tdata, fbin_tvalid", r"fbin_t(data\[\d+\]|valid)"),
       ("bbin0_tready to bbin3_tready, fbin_tready", r"(bbin\d|fbin)_tready"),
       ("scan_in", r"scan_in\[\d+\]"),
       ("scan_out", r"scan_out\[\d+\]"),
       ("scan_en, test_mode", r"scan_en|test_mode")])

LANE_GROUPS = [
    ("dac_*", r"dac_\w+\[\d+\]"),
    ("lclk", r"lclk"),
    ("lrst_n", r"lrst_n"),
    ("bbclk", r"bbclk"),
    ("bbrst_n", r"bbrst_n"),
    ("bb_tdata, bb_tvalid", r"bb_t(data\[\d+\]|valid)"),
    ("bb_tready", r"bb_tready"),
    ("tw_*", r"tw_\w+(\[\d+\])?"),
    ("cfg_*", r"cfg_\w+(\[\d+\])?"),
    ("sts_*", r"sts_\w+"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
    ("scan_en, test_mode", r"scan_en|test_mode"),
]


class TableError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_text(path):
    if not path.is_file():
        raise TableError(f"no file {path}")
    return path.read_text()


def read_lef(path, macro):
    text = read_text(path)
    block = re.search(rf"^MACRO\s+{macro}\s*$(.*?)^END\s+{macro}\s*$", text, re.S | re.M)
    if block is None:
        raise TableError(f"{path}: no MACRO {macro}")
    body = block.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if size is None:
        raise TableError(f"{path}: {macro} has no SIZE")

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.S | re.M):
        name, pin_body, end_name = match.groups()
        if end_name != name:
            raise TableError(f"{path}: PIN {name} ends as {end_name}")
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        if use is None:
            raise TableError(f"{path}: PIN {name} has no USE")
        if use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                continue
            if words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and layer is not None:
                shapes.append((layer, *map(float, words[1:5])))
            else:
                raise TableError(f"{path}: unread line in PIN {name}: {line.strip()}")
        if not shapes:
            raise TableError(f"{path}: PIN {name} has no shape")
        pins[name] = shapes
    if not pins:
        raise TableError(f"{path}: {macro} has no signal pins")
    return float(size.group(1)), float(size.group(2)), pins


def read_def(path):
    if not path.is_file():
        raise TableError(f"no file {path}")
    units = None
    die = None
    lanes = {}
    statement = ""
    in_components = False
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise TableError(f"{path}: DIEAREA is no rectangle: {line.strip()}")
                die = [tuple(map(int, point)) for point in points]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif in_components:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                if len(parts) > 2 and parts[0] == "-" and parts[2] == LANE_MASTER:
                    placed = re.search(r"\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                       " ".join(parts))
                    if placed is None:
                        raise TableError(f"{path}: {parts[1]} is not placed")
                    lanes[parts[1]] = (int(placed.group(2)), int(placed.group(3)), placed.group(4),
                                       placed.group(1))
    if units is None or die is None:
        raise TableError(f"{path}: no UNITS or DIEAREA")
    if not lanes:
        raise TableError(f"{path}: no {LANE_MASTER} component")
    return units, die, lanes


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def output_pin(connections, bit):
    for pin in OUTPUT_PINS:
        if connections.get(pin) == [bit]:
            return pin
    raise TableError(f"no output pin drives {bit}")


def walk_chain(modules, top, index, limit):
    module = modules[top]
    stack = []
    bit = f"scan_out[{index}]"
    flops = []
    latches = 0
    inverted = 0
    lane_chain = None
    for _ in range(limit):
        driver = drivers(module, modules).get(bit)
        where = "/".join(name for _, name in stack) or top
        if driver is None:
            raise TableError(f"chain {index}: {where}/{bit} has no driver")
        kind = driver[0]
        if kind == "assign":
            bit = driver[1]
        elif kind == "port":
            if not stack:
                return bit, flops, latches, inverted, lane_chain
            leaving_lane = lane_chain is not None and lane_chain[0] == stack[-1][1]
            if leaving_lane and bit != f"scan_in[{lane_chain[1]}]":
                raise TableError(f"chain {index}: leaves {where} at {bit}, "
                                 f"entered at scan_out[{lane_chain[1]}]")
            bit = connection_in_parent(stack, modules, bit)
            module = modules[stack.pop()[0]]
        elif kind == "down":
            instance = driver[1]
            child = [master for master, name, _ in module.instances if name == instance][0]
            if child == LANE_MASTER:
                found = re.fullmatch(r"scan_out\[(\d+)\]", driver[2])
                if found is None or lane_chain is not None:
                    raise TableError(f"chain {index}: enters {instance} at {driver[2]}")
                lane_chain = (instance, int(found.group(1)))
            stack.append((module.name, instance))
            module = modules[child]
            bit = driver[2]
        else:
            _, master, name, connections = driver
            pin = output_pin(connections, bit)
            if pin == "QN" or INVERTER.match(master):
                inverted ^= 1
            if SCAN_FLOP.match(master):
                flops.append((tuple(stack), module.name, name, connections))
                bit = connections["SI"][0]
            elif LATCH.match(master):
                latches += 1
                bit = connections["D"][0]
            elif BUFFER.match(master) or INVERTER.match(master):
                bit = connections["A"][0]
            else:
                raise TableError(f"chain {index}: passes through {master} {where}/{name}")
        if bit.startswith("const"):
            raise TableError(f"chain {index}: tied to {bit[-1]} at {where}")
    raise TableError(f"chain {index}: no scan_in within {limit} steps")


def clock_port(modules, stack, module_name, bit, cache):
    stack = list(stack)
    module = modules[module_name]
    visited = []
    for _ in range(256):
        key = (tuple(stack), module.name, bit)
        if key in cache:
            result = cache[key]
            break
        visited.append(key)
        driver = drivers(module, modules).get(bit)
        if driver is None:
            raise TableError(f"{module.name}: clock net {bit} has no driver")
        kind = driver[0]
        if kind == "assign":
            bit = driver[1]
        elif kind == "port":
            if not stack:
                if not CLOCK_PORT.match(bit):
                    raise TableError(f"clock comes from port {bit}, which is no clock port")
                result = bit
                break
            bit = connection_in_parent(stack, modules, bit)
            module = modules[stack.pop()[0]]
        elif kind == "down":
            instance = driver[1]
            stack.append((module.name, instance))
            module = modules[[m for m, n, _ in module.instances if n == instance][0]]
            bit = driver[2]
        else:
            _, master, name, connections = driver
            if BUFFER.match(master) or INVERTER.match(master):
                bit = connections["A"][0]
            elif CLOCK_GATE.match(master):
                bit = connections["CLK"][0]
            else:
                raise TableError(f"clock comes from {master} {name}, not from a clock port")
        if bit.startswith("const"):
            raise TableError(f"clock is tied to {bit[-1]}")
    else:
        raise TableError(f"clock net {bit} reaches no port within 256 steps")
    for key in visited:
        cache[key] = result
    return result


def count_flops(modules, name):
    module = modules[name]
    count = 0
    for master, _, _ in module.instances:
        if SCAN_FLOP.match(master):
            count += 1
        elif master in modules:
            count += count_flops(modules, master)
    return count


def scan_chains(top_netlist, lane_netlist):
    for path in (top_netlist, lane_netlist):
        if not path.is_file():
            raise TableError(f"no file {path}")
    modules = read_netlists([top_netlist, lane_netlist])
    for name in ("dtx_top", LANE_MASTER):
        if name not in modules:
            raise TableError(f"no module {name} in the netlists")
    top = modules["dtx_top"]
    count = len(top.bits("scan_out"))
    if len(top.bits("scan_in")) != count:
        raise TableError("dtx_top has unequal scan_in and scan_out widths")

    limit = 4 * sum(len(module.instances) for module in modules.values()) + 100
    cache = {}
    chains = []
    owner = {}
    for index in range(count):
        start, flops, latches, inverted, lane_chain = walk_chain(modules, "dtx_top", index, limit)
        if start != f"scan_in[{index}]":
            raise TableError(f"scan_out[{index}] starts at {start}")
        if not flops:
            raise TableError(f"scan_out[{index}] holds no scan flop")

        clocks = set()
        for stack, module_name, name, connections in flops:
            path = "/".join([instance for _, instance in stack] + [name])
            if path in owner:
                raise TableError(f"{path} lies on chains {owner[path]} and {index}")
            owner[path] = index
            try:
                clocks.add(clock_port(modules, stack, module_name, connections["CLK"][0], cache))
            except TableError as error:
                raise TableError(f"chain {index}, flop {path}: {error}") from None

        inside = {stack[0][1] if stack else None for stack, _, _, _ in flops}
        if len(inside) > 1:
            levels = sorted(name or "top" for name in inside)
            raise TableError(f"chain {index} has flops in more than one level: {levels}")
        if lane_chain is None and inside != {None}:
            raise TableError(f"chain {index} reaches flops inside a block other than a lane")
        chains.append((index, lane_chain, sorted(clocks), len(flops), latches, inverted))

    expected = count_flops(modules, "dtx_top")
    if len(owner) != expected:
        raise TableError(f"{expected - len(owner)} of {expected} scan flops lie on no chain "
                         "that ends on a scan_out")
    lane_flops = count_flops(modules, LANE_MASTER)
    return chains, expected, lane_flops


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def pin_edges(width, height, shapes, name):
    found = set()
    for layer, x_low, y_low, x_high, y_high in shapes:
        edge = None
        if y_low <= 0.0005:
            edge = "south"
        elif y_high >= height - 0.0005:
            edge = "north"
        elif x_low <= 0.0005:
            edge = "west"
        elif x_high >= width - 0.0005:
            edge = "east"
        if edge is None:
            raise TableError(f"pin {name} touches no edge")
        along = (x_low, x_high) if edge in ("south", "north") else (y_low, y_high)
        found.add((edge, layer, along))
    return found


def short_names(names, label):
    buses = {}
    for name in names:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in sorted(buses.items()):
        if bits == [None]:
            parts.append(base)
            continue
        bits.sort()
        first = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{base}[{previous}:{first}]" if previous != first else f"{base}[{first}]")
            if bit is not None:
                first = previous = bit
    return ", ".join(parts) if len(parts) <= 3 else f"{label} (part)"


def pin_groups(level, width, height, pins, groups):
    rows = []
    taken = {}
    for label, pattern in groups:
        members = [name for name in pins if re.fullmatch(pattern, name)]
        if not members:
            raise TableError(f"{level}: pin group {label} matches no port")
        places = {}
        for name in members:
            if name in taken:
                raise TableError(f"{level}: {name} is in groups {taken[name]} and {label}")
            taken[name] = label
            for edge, layer, along in pin_edges(width, height, pins[name], name):
                places.setdefault((edge, layer), []).append((*along, name))

        # Pins further apart than CLUSTER_GAP get rows of their own
        for (edge, layer), spans in sorted(places.items()):
            spans.sort()
            cluster = [spans[0]]
            for span in spans[1:] + [None]:
                if span is not None and span[0] - max(high for _, high, _ in cluster) <= CLUSTER_GAP:
                    cluster.append(span)
                    continue
                names = {name for _, _, name in cluster}
                part = label if len(names) == len(members) else short_names(names, label)
                rows.append((level, part, len(names), edge, layer,
                             min(low for low, _, _ in cluster), max(high for _, high, _ in cluster)))
                cluster = [span]
    missing = sorted(set(pins) - set(taken))
    if missing:
        raise TableError(f"{level}: ports in no pin group: {', '.join(missing[:5])}")
    return rows


def dac_offset(top_pins, lane_pins, lanes, units):
    worst = 0.0
    for instance, (x, y, orientation, _) in lanes.items():
        if orientation != "N":
            raise TableError(f"{instance} is placed {orientation}, only N is handled")
        lane = int(re.fullmatch(r"u_lane(\d+)", instance).group(1))
        for name, shapes in lane_pins.items():
            if not name.startswith("dac_"):
                continue
            top_name = f"dac{lane}_{name[4:]}"
            if top_name not in top_pins:
                raise TableError(f"no top pin {top_name} for {instance}/{name}")
            lane_x = (shapes[0][1] + shapes[0][3]) / 2 + x / units
            top_x = (top_pins[top_name][0][1] + top_pins[top_name][0][3]) / 2
            worst = max(worst, abs(top_x - lane_x))
    return worst


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def table(header, rows, right):
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        text = [cell.rjust(width) if column in right else cell.ljust(width)
                for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(text).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def span_text(low, high, edge):
    axis = "x" if edge in ("south", "north") else "y"
    if high - low < 0.1:
        return f"{axis} = {(low + high) / 2:.2f}"
    return f"{axis} = {low:.2f} to {high:.2f}"


def heading(text):
    return f"{text}\n{'-' * len(text)}"


def document(args, inputs, die, units, lanes, lane_size, pin_rows, offset, chains, top_flops,
             lane_flops):
    lane_commit = args.lane_commit or args.commit
    section = args.section
    parts = [
        ".. " + "=" * 76,
        f".. {Path(args.out).name}",
        ".. Outline, pins and scan chains of dtx_top",
        ".. " + "=" * 76,
        f".. Generated by scripts/integration_tables.py from the databases of commit {args.commit}",
        f".. (lanes of commit {lane_commit}); edit the generator, not this file. Inputs:",
    ] + [f"..   {path}" for path in inputs] + [""]

    (x0, y0), (x1, y1) = die
    width = (x1 - x0) / units
    height = (y1 - y0) / units
    order = sorted(lanes, key=lambda name: lanes[name][0])
    gaps = [(lanes[right][0] - lanes[left][0]) / units - lane_size[0]
            for left, right in zip(order, order[1:])]
    gap_text = ", ".join(f"{gap:.2f}" for gap in gaps)
    parts += [
        heading(f"{section}.1 Outline and Lanes"),
        "",
        f"The routed block is {width:.3f} x {height:.3f} um, a ratio of {width / height:.2f} to 1. "
        "Each lane origin below is the lower-left corner of its outline, in um from the block's "
        "lower-left corner.",
        "",
        table(("Instance", "Cell", "x (um)", "y (um)", "Width (um)", "Height (um)", "Orientation"),
              [("dtx_top", "dtx_top", f"{x0 / units:.3f}", f"{y0 / units:.3f}", f"{width:.3f}",
                f"{height:.3f}", "")]
              + [(name, LANE_MASTER, f"{lanes[name][0] / units:.3f}", f"{lanes[name][1] / units:.3f}",
                  f"{lane_size[0]:.3f}", f"{lane_size[1]:.3f}",
                  lanes[name][2]) for name in order],
              right={2, 3, 4, 5}),
        "",
        f"The channels between neighbouring lanes, from west to east, are {gap_text} um wide.",
        "",
        heading(f"{section}.2 Pin Groups"),
        "",
        "The pin positions below are taken from the abstracts of both levels, in um from each "
        "level's lower-left corner. A position on the north or south edge is given in x, and one on "
        "the east or west edge in y. A lane's positions add to its origin above.",
        "",
        table(("Level", "Pins", "Count", "Edge", "Layer", "Position (um)"),
              [(level, label, count, edge, layer, span_text(low, high, edge))
               for level, label, count, edge, layer, low, high in pin_rows],
              right={2}),
        "",
        f"Every ``dacN_`` pin of the top lies within {offset:.3f} um in x of the matching "
        "``dac_`` pin of lane N.",
        "",
        heading(f"{section}.3 Scan Chains"),
        "",
        "Each chain below is traced in the routed netlists from its ``scan_out`` bit back to the "
        "``scan_in`` bit of the same index. Its shift clock is the clock port that every one of its "
        "flops reaches through the clock tree and the clock gates, so a lane's divided clocks count "
        "as its lclkN. A chain inverts when it holds an odd number of inversions.",
        "",
    ]

    rows = []
    for index, lane_chain, clocks, flops, latches, inverted in chains:
        if lane_chain is None:
            level, chain = "top", f"top {index}"
        else:
            level = "lane " + lane_chain[0].replace("u_lane", "")
            chain = f"lane {lane_chain[1]}"
        rows.append((index, level, chain, ", ".join(clocks), flops, latches,
                     "yes" if inverted else "no"))
    total = sum(row[4] for row in rows)
    latch_count = sum(row[5] for row in rows)
    latch_text = f"{latch_count} lockup latches" if latch_count else "no lockup latches"
    parts += [
        table(("scan_in, scan_out bit", "Level", "Chain", "Shift clock", "Flops", "Latches",
               "Inverts"), rows, right={0, 4, 5}),
        "",
        f"The chains hold {total:,} scan flops and {latch_text}. The top holds "
        f"{top_flops - len(lanes) * lane_flops:,} of the flops and each lane {lane_flops:,}, and "
        "every scan flop lies on exactly one chain.",
        "",
    ]
    prose = [part and part[0].isalpha() and "\n" not in part for part in parts]
    return "\n".join(textwrap.fill(part, 100, break_on_hyphens=False) if wrap else part
                     for part, wrap in zip(parts, prose))


def main():
    parser = argparse.ArgumentParser(description="write the outline, pin and scan tables of dtx_top")
    parser.add_argument("commit", help="commit of the databases read")
    parser.add_argument("--lane-commit", help="commit of the lane database, if not the same")
    parser.add_argument("--build", default="build", help="folder of the routed levels")
    parser.add_argument("--top", help="results folder of the top, with final and views (default: dtx_top "
                                      "in the build folder)")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    parser.add_argument("--section", type=int, default=10, help="number of the integration notes' section")
    args = parser.parse_args()

    build = Path(args.build)
    top = Path(args.top) if args.top else build / "dtx_top"
    top_netlist = top / "final/dtx_top.v"
    lane_netlist = build / "dtx_lane/final/dtx_lane.v"
    top_def = top / "final/dtx_top.def"
    top_lef = top / "views/dtx_top.lef"
    lane_lef = build / "dtx_lane/views/dtx_lane.lef"
    inputs = [top_netlist, lane_netlist, top_def, top_lef, lane_lef]

    try:
        for commit in filter(None, (args.commit, args.lane_commit)):
            if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
                raise TableError(f"'{commit}' is no commit")
        for path in inputs:
            if not path.is_file():
                raise TableError(f"no file {path}")

        units, die, lanes = read_def(top_def)
        top_width, top_height, top_pins = read_lef(top_lef, "dtx_top")
        lane_width, lane_height, lane_pins = read_lef(lane_lef, LANE_MASTER)
        die_width = (die[1][0] - die[0][0]) / units
        die_height = (die[1][1] - die[0][1]) / units
        if abs(die_width - top_width) > 0.001 or abs(die_height - top_height) > 0.001:
            raise TableError(f"DEF outline {die_width} x {die_height} differs from the LEF's "
                             f"{top_width} x {top_height}")
        expected = {f"u_lane{lane}" for lane in range(4)}
        if set(lanes) != expected:
            raise TableError(f"lanes in the DEF are {sorted(lanes)}, not {sorted(expected)}")

        pin_rows = (pin_groups("top", top_width, top_height, top_pins, TOP_GROUPS)
                    + pin_groups("lane", lane_width, lane_height, lane_pins, LANE_GROUPS))
        offset = dac_offset(top_pins, lane_pins, lanes, units)
        chains, top_flops, lane_flops = scan_chains(top_netlist, lane_netlist)
    except (TableError, TraceError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1

    text = document(args, inputs, die, units, lanes, (lane_width, lane_height), pin_rows, offset,
                    chains, top_flops, lane_flops)
    out = Path(args.out)
    partial = out.with_name(out.name + ".part")
    partial.write_text(text)
    partial.replace(out)
    print(f"integration_tables: {len(chains)} chains, {len(pin_rows)} pin rows, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
